diff -ru -x __pycache__ a/model/link.py b/model/link.py
--- a/model/link.py
+++ b/model/link.py
@@ -136,8 +136,9 @@
 
     def __init__(self, link_id=0, seed=1, lead_blocks=200, lane_delay_blocks=(0, 0),
                  lane_bit_offset=(0, 0), first_marker_count=0, errors_per_codeword=0,
-                 uncorrectable_every=0, uncorrectable_errors=12):
+                 uncorrectable_every=0, uncorrectable_errors=12, correction_limit=False):
         self.link_id = link_id
+        self.correction_limit = correction_limit
         self.random = random.Random(seed)
         self.errors_per_codeword = errors_per_codeword
         self.uncorrectable_every = uncorrectable_every
@@ -424,7 +425,7 @@
         for b in range(BLOCKS_PER_CODEWORD):
             received.extend(symbols_of(self.payload[b]))
         received = [s ^ e for s, e in zip(received, self.error_pattern)]
-        result = rs.decode(received)
+        result = rs.decode(received, self.correction_limit)
         blocks = [block_of(result.symbols[8 * b:8 * b + 8]) for b in range(PAYLOAD_BLOCKS)]
         self.codeword_results[self.codeword_id] = (blocks, result.failed)
         self.codewords_sent += 1
diff -ru -x __pycache__ a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -84,7 +84,8 @@
 class CodewordStream:
     """Merged blocks to codewords, decode and frame assembly."""
 
-    def __init__(self):
+    def __init__(self, correction_limit=False):
+        self.correction_limit = correction_limit
         self.frames = []
         self.codewords = 0
         self.uncorrectable = 0
@@ -107,7 +108,7 @@
         symbols = []
         for payload, _, _ in blocks:
             symbols.extend(link.symbols_of(payload))
-        result = rs.decode(symbols)
+        result = rs.decode(symbols, self.correction_limit)
         self.codewords += 1
         if result.failed:
             self.uncorrectable += 1
@@ -142,13 +143,13 @@
             self.event_deferred = True
 
 
-def merge(lane_items):
+def merge(lane_items, correction_limit=False):
     """Pairs markers of equal count and merges the two lanes into codewords.
 
     Returns the CodewordStream and the number of restarts. Timing (AM age,
     SRAM depth) is not modelled: the first marker pair of equal count is used.
     """
-    stream = CodewordStream()
+    stream = CodewordStream(correction_limit)
     queues = [[item for item in items if item[0] in (link.DATA, link.AM, link.EVENT, link.PAD, "lost")]
               for items in lane_items]
     pointers = [0, 0]
@@ -230,12 +231,12 @@
             pointers = [pointers[0] + 1, pointers[1] + 1]
 
 
-def receive(words):
+def receive(words, correction_limit=False):
     """words: list of (lane0, lane1) per cycle. Returns (frames, lanes, stream)."""
     lanes = [LaneReceiver(), LaneReceiver()]
     for word0, word1 in words:
         lanes[0].push(word0)
         lanes[1].push(word1)
-    stream, restarts = merge([lanes[0].items, lanes[1].items])
+    stream, restarts = merge([lanes[0].items, lanes[1].items], correction_limit)
     stream.restarts = restarts
     return stream.frames, lanes, stream
diff -ru -x __pycache__ a/model/rs.py b/model/rs.py
--- a/model/rs.py
+++ b/model/rs.py
@@ -54,8 +54,9 @@
         self.errors = errors
 
 
-def decode(symbols):
-    """Returns the corrected word, or the received word with failed set."""
+def decode(symbols, limit=False):
+    """Returns the corrected word, or the received word with failed set.
+    With limit set, a locator of degree T is uncorrectable too."""
     symbols = list(symbols)
     syndrome = syndromes(symbols)
     if not any(syndrome):
@@ -78,7 +79,7 @@
     locator = [gf.mul(c, scale) for c in locator]
     evaluator = [gf.mul(c, scale) for c in evaluator]
     degree = gf.poly_degree(locator)
-    if degree > T:
+    if degree > T or (limit and degree == T):
         return DecodeResult(symbols, True, [])
 
     derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))] or [0]
diff -ru -x __pycache__ a/model/tests/test_link.py b/model/tests/test_link.py
--- a/model/tests/test_link.py
+++ b/model/tests/test_link.py
@@ -183,6 +183,18 @@
             if all(r is not None for r in results):
                 self.assertEqual(frame.error, any(r[1] for r in results))
 
+    def test_correction_limit_flags_eight_errors(self):
+        tx = link.Transmitter(seed=15, lead_blocks=4, errors_per_codeword=8, correction_limit=True)
+        words = run(tx, 1800)
+        frames, _, stream = receiver.receive(words, correction_limit=True)
+        assert_stream(self, frames, tx)
+        self.assertTrue(all(error for _, _, error in frames))
+        self.assertEqual(stream.corrected, 0)
+        self.assertEqual(stream.uncorrectable, stream.codewords)
+        unlimited, _, stream = receiver.receive(words)
+        self.assertFalse(any(error for _, _, error in unlimited))
+        self.assertEqual(stream.corrected, 8 * stream.codewords)
+
     def test_lock_loss_restarts_the_receiver(self):
         tx = link.Transmitter(seed=29, lead_blocks=200, errors_per_codeword=4)
         words = run(tx, 5000, {1300: lambda t: t.lock_loss(1, 40)})
diff -ru -x __pycache__ a/model/tests/test_rs.py b/model/tests/test_rs.py
--- a/model/tests/test_rs.py
+++ b/model/tests/test_rs.py
@@ -116,5 +116,70 @@
             self.assertTrue(rs.decode(received).failed, "degree %d" % degree)
 
 
+
+class CorrectionLimitTest(unittest.TestCase):
+
+    def setUp(self):
+        self.random = random.Random(11)
+
+    def codeword(self):
+        return rs.encode([self.random.randrange(256) for _ in range(rs.K)])
+
+    def corrupt(self, word, positions):
+        received = list(word)
+        for position in positions:
+            received[position] ^= self.random.randrange(1, 256)
+        return received
+
+    def test_seven_errors_corrected(self):
+        for _ in range(20):
+            codeword = self.codeword()
+            result = rs.decode(self.corrupt(codeword, self.random.sample(range(rs.N), 7)), limit=True)
+            self.assertFalse(result.failed)
+            self.assertEqual(result.symbols, codeword)
+            self.assertEqual(len(result.errors), 7)
+
+    def test_eight_errors_flagged(self):
+        for _ in range(20):
+            codeword = self.codeword()
+            received = self.corrupt(codeword, self.random.sample(range(rs.N), 8))
+            self.assertEqual(rs.decode(received).symbols, codeword)
+            result = rs.decode(received, limit=True)
+            self.assertTrue(result.failed)
+            self.assertEqual(result.symbols, received)
+            self.assertEqual(result.errors, [])
+
+    def test_false_codeword_flagged(self):
+        # nine symbols of a weight-17 codeword: eight away from another codeword
+        for _ in range(20):
+            codeword = self.codeword()
+            message = [0] * rs.K
+            message[self.random.randrange(rs.K)] = self.random.randrange(1, 256)
+            other = rs.encode(message)
+            support = [n for n in range(rs.N) if other[n]]
+            self.assertEqual(len(support), 17)
+            kept = self.random.sample(support, 9)
+            received = list(codeword)
+            for n in kept:
+                received[n] ^= other[n]
+            wrong = [a ^ b for a, b in zip(codeword, other)]
+            result = rs.decode(received)
+            self.assertFalse(result.failed)
+            self.assertEqual(result.symbols, wrong)
+            self.assertEqual(len(result.errors), 8)
+            self.assertTrue(rs.decode(received, limit=True).failed)
+
+    def test_degree_eight_failure_counted_once(self):
+        # seven errors and an eighth beyond the shortened length fail either way
+        codeword = self.codeword()
+        received = self.corrupt(codeword, self.random.sample(range(rs.N), 7))
+        _, folded = gf.poly_divmod([0] * 250 + [0x47], rs.GENERATOR)
+        received = rs.from_poly(gf.poly_add(rs.to_poly(received), folded))
+        for limit in (False, True):
+            result = rs.decode(received, limit=limit)
+            self.assertTrue(result.failed)
+            self.assertEqual(result.symbols, received)
+
+
 if __name__ == "__main__":
     unittest.main()
