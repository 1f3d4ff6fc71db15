diff -ruN a/model/aligner.py b/model/aligner.py
--- a/model/aligner.py	2026-12-21 07:19:29.628364270 +0000
+++ b/model/aligner.py	2026-12-21 07:32:03.057900777 +0000
@@ -6,6 +6,7 @@
 from collections import deque
 
 LINKS = 4
+ALL_LINKS = (1 << LINKS) - 1
 CHANNELS_PER_LINK = 16
 FRAME_BITS = 192
 
@@ -24,11 +25,14 @@
     return 0 if (blanking and error) else data
 
 
-def sample_data(frames, blanking):
-    """768-bit sample word from one frame per link, link 0 in bits 191:0."""
+def sample_data(frames, blanking, excluded=0):
+    """768-bit sample word from one frame per link, link 0 in bits 191:0.
+    A link whose bit is set in excluded gives zero channels, its frame may
+    be None."""
     value = 0
     for link, frame in enumerate(frames):
-        value |= blank(frame, blanking) << (FRAME_BITS * link)
+        if not excluded >> link & 1:
+            value |= blank(frame, blanking) << (FRAME_BITS * link)
     return value
 
 
@@ -36,21 +40,28 @@
     return (sample >> (12 * index)) & 0xFFF
 
 
-def expected_sample_sets(link_frames, blanking=False):
+def expected_sample_sets(link_frames, blanking=False, excluded=0):
     """Sample sets after one event with steady links: each link's stream
     from its first event frame, zipped. link_frames: per link, a list of
-    (data, event, error). Returns [(sample_data, first)]."""
+    (data, event, error). Links set in excluded are left out and give zero
+    channels. Returns [(sample_data, first)]."""
     starts = []
-    for frames in link_frames:
+    for link, frames in enumerate(link_frames):
+        if excluded >> link & 1:
+            starts.append(None)
+            continue
         start = next((i for i, frame in enumerate(frames) if frame[1]), None)
         if start is None:
             return []
         starts.append(start)
-    count = min(len(frames) - start for frames, start in zip(link_frames, starts))
+    inside = [link for link, start in enumerate(starts) if start is not None]
+    if not inside:
+        return []
+    count = min(len(link_frames[link]) - starts[link] for link in inside)
     sets = []
     for k in range(count):
-        heads = [frames[start + k] for frames, start in zip(link_frames, starts)]
-        sets.append((sample_data(heads, blanking), k == 0))
+        heads = [None if start is None else frames[start + k] for frames, start in zip(link_frames, starts)]
+        sets.append((sample_data(heads, blanking, excluded), k == 0))
     return sets
 
 
@@ -60,12 +71,28 @@
     Frames arrive in per-link FIFOs. Within a cycle the order is: link
     faults, tx_event, arrivals, then the state's action. The cycle timing of
     the RTL may differ, the sequence of sample sets and the counters do not.
+    A step's tx_event arms the aligner in that step: the pin's sampling
+    register, the two slice stages and the aligner's input register are
+    left out.
+
+    link_disable is CONTROL bits 7:4 as the aligner sees it, bit L for link
+    L. A value set between steps applies from the next step. excluded is
+    the active-link mask register read as ALIGN_STATUS bits 11:8, and
+    mask_active its flag that the mask holds a link. The mask loads from
+    link_disable at the end of each step whose action runs in idle, and at
+    each arming, in time for the armed action of that step. A link outside
+    the mask drops every frame without counting it, is never waited for and
+    gives zero channels. Construction is the core reset; the model has no
+    BIST hold.
     """
 
-    def __init__(self, fifo_depth=4, event_timeout=160, blanking=False):
+    def __init__(self, fifo_depth=4, event_timeout=160, blanking=False, link_disable=0):
         self.fifo_depth = fifo_depth
         self.event_timeout = event_timeout
         self.blanking = blanking
+        self.link_disable = link_disable
+        self.excluded = 0
+        self.mask_active = True
         self.fifos = [deque() for _ in range(LINKS)]
         self.state = IDLE
         self.holding = [False] * LINKS
@@ -79,20 +106,27 @@
     def ready(self, link):
         return len(self.fifos[link]) < self.fifo_depth
 
+    def inside(self):
+        """Links in the active-link mask."""
+        return [link for link in range(LINKS) if not self.excluded >> link & 1]
+
     def step(self, arrivals=(None,) * LINKS, link_faults=(False,) * LINKS, tx_event=False):
         """arrivals: per link a (data, event, error) frame or None.
         Returns (sample_data, first) when a sample set leaves, else None."""
-        if any(link_faults):
+        faults = sum(1 << link for link, fault in enumerate(link_faults) if fault)
+        if faults & ~self.link_disable:
             self.irq_status |= IRQ_LINK_FAULT
+        if faults & ~self.excluded:
             if self.state != IDLE:
                 if self.state == ALIGNED:
                     self.align_losses += 1
                 self.irq_status |= IRQ_ALIGNMENT_LOST
                 self.state = IDLE
-        if tx_event and self.state != ARMED:
+        if tx_event and self.state != ARMED and self.link_disable != ALL_LINKS:
             self.state = ARMED
             self.holding = [False] * LINKS
             self.timer = None
+            self._load_mask()
 
         for link, frame in enumerate(arrivals):
             if frame is not None:
@@ -100,12 +134,20 @@
                     raise RuntimeError("frame offered to a full FIFO on link %d" % link)
                 self.fifos[link].append(frame)
 
+        # Drops outside the mask
+        for link, fifo in enumerate(self.fifos):
+            if self.excluded >> link & 1:
+                fifo.clear()
+
         if self.state == IDLE:
             for fifo in self.fifos:
                 self.dropped_frames += len(fifo)
                 fifo.clear()
+            self._load_mask()
             return None
 
+        links = self.inside()
+
         if self.state == ARMED:
             for link, fifo in enumerate(self.fifos):
                 while fifo and not self.holding[link]:
@@ -114,7 +156,7 @@
                     else:
                         fifo.popleft()
                         self.dropped_frames += 1
-            if all(self.holding):
+            if self.mask_active and all(self.holding[link] for link in links):
                 self.state = ALIGNED
                 self.event_sets += 1
                 self.irq_status |= IRQ_ALIGNED
@@ -127,10 +169,15 @@
                     self.irq_status |= IRQ_TIMEOUT
             return None
 
-        if all(self.fifos):
+        if self.mask_active and all(self.fifos[link] for link in links):
             return self._pop(False)
         return None
 
+    def _load_mask(self):
+        self.excluded = self.link_disable
+        self.mask_active = self.link_disable != ALL_LINKS
+
     def _pop(self, first):
-        heads = [fifo.popleft() for fifo in self.fifos]
-        return sample_data(heads, self.blanking), first
+        heads = [None if self.excluded >> link & 1 else fifo.popleft()
+                 for link, fifo in enumerate(self.fifos)]
+        return sample_data(heads, self.blanking, self.excluded), first
diff -ruN a/model/tests/test_aligner.py b/model/tests/test_aligner.py
--- a/model/tests/test_aligner.py	2026-12-21 07:19:29.630202572 +0000
+++ b/model/tests/test_aligner.py	2026-12-21 07:33:31.226108373 +0000
@@ -13,6 +13,10 @@
     return (value, event, error)
 
 
+def field(sample, link):
+    return (sample >> (aligner.FRAME_BITS * link)) & ((1 << aligner.FRAME_BITS) - 1)
+
+
 class SampleTest(unittest.TestCase):
 
     def test_channel_order(self):
@@ -39,6 +43,23 @@
         self.assertEqual(aligner.channel(sets[0][0], 0), 1)
         self.assertEqual((sets[0][0] >> 192) & 0xFFF, 102)
 
+    def test_excluded_link_zero(self):
+        frames = [frame((1 << 192) - 1) for link in range(4)]
+        frames[1] = None
+        sample = aligner.sample_data(frames, False, excluded=0b0010)
+        self.assertEqual([aligner.channel(sample, c) != 0 for c in range(64)],
+                         [c // 16 != 1 for c in range(64)])
+
+    def test_expected_sets_without_excluded_links(self):
+        streams = [[frame(100 * link + i, event=(i == link + 1)) for i in range(10)] for link in range(3)]
+        streams.append([])
+        sets = aligner.expected_sample_sets(streams, excluded=0b1000)
+        self.assertEqual(len(sets), 7)
+        self.assertTrue(sets[0][1])
+        self.assertEqual([field(sets[0][0], link) for link in range(4)], [1, 102, 203, 0])
+        self.assertEqual(aligner.expected_sample_sets(streams), [])
+        self.assertEqual(aligner.expected_sample_sets(streams, excluded=0b1111), [])
+
 
 class AlignerTest(unittest.TestCase):
 
@@ -90,5 +111,308 @@
         self.assertGreater(model.dropped_frames, 0)
 
 
+class LinkDisableTest(unittest.TestCase):
+
+    def drive(self, model, streams, cycles, periods=(3, 3, 3, 3), events=(1,), writes=None,
+              faults=(), irq_clears=None):
+        """Steps the model from cycle 0. Link L offers a frame at each cycle
+        from 2 on at which cycle + L is a multiple of its period. writes:
+        LINK_DISABLE by cycle, irq_clears: IRQ_STATUS bits cleared by cycle,
+        both applied before that cycle's step. faults: (cycle, link) pairs.
+        Returns the sets as (cycle, sample_data, first) and the frames
+        offered per link, and keeps (state, holding, excluded) after each
+        step in self.trace."""
+        out = []
+        self.trace = []
+        positions = [0] * 4
+        for cycle in range(cycles):
+            if writes and cycle in writes:
+                model.link_disable = writes[cycle]
+            if irq_clears and cycle in irq_clears:
+                model.irq_status &= ~irq_clears[cycle]
+            arrivals = []
+            for link in range(4):
+                due = cycle >= 2 and (cycle + link) % periods[link] == 0
+                if due and positions[link] < len(streams[link]) and model.ready(link):
+                    arrivals.append(streams[link][positions[link]])
+                    positions[link] += 1
+                else:
+                    arrivals.append(None)
+            fault = [(cycle, link) in faults for link in range(4)]
+            result = model.step(arrivals, fault, tx_event=(cycle in events))
+            if result:
+                out.append((cycle,) + result)
+            self.trace.append((model.state, list(model.holding), model.excluded))
+        return out, positions
+
+    def streams(self, seed, length=60, events=(3,), late=None):
+        """Nonzero random frames, event frames at events[k] + link, or at
+        late[link] where given."""
+        generator = random.Random(seed)
+        streams = []
+        for link in range(4):
+            marks = [late[link]] if late and link in late else [index + link for index in events]
+            streams.append([frame(generator.getrandbits(191) | 1 << 191, event=(i in marks))
+                            for i in range(length)])
+        return streams
+
+    def starts(self, streams):
+        return [next(i for i, item in enumerate(stream) if item[1]) for stream in streams]
+
+    # Disabled at arming
+
+    def test_links_disabled_at_arming(self):
+        for disabled in range(1, 15):
+            with self.subTest(link_disable=disabled):
+                enabled = [link for link in range(4) if not disabled >> link & 1]
+                periods = [9] * 4
+                for rank, link in enumerate(enabled):
+                    periods[link] = 3 + rank
+                latest = enabled[-1]
+                streams = self.streams(disabled)
+                starts = self.starts(streams)
+                model = aligner.Aligner(link_disable=disabled)
+                out, offered = self.drive(model, streams, 300, periods=periods)
+
+                self.assertEqual(len(out), offered[latest] - starts[latest])
+                self.assertGreater(len(out), 20)
+                cycles = [cycle for cycle, _, _ in out]
+                self.assertEqual({b - a for a, b in zip(cycles, cycles[1:])}, {periods[latest]})
+                self.assertEqual([first for _, _, first in out], [True] + [False] * (len(out) - 1))
+                for k, (_, sample, _) in enumerate(out):
+                    for link in range(4):
+                        if link in enabled:
+                            self.assertEqual(field(sample, link), streams[link][starts[link] + k][0])
+                        else:
+                            self.assertEqual(field(sample, link), 0)
+                expected = aligner.expected_sample_sets(streams, excluded=disabled)
+                self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
+
+                self.assertEqual(model.dropped_frames, sum(starts[link] for link in enabled))
+                self.assertEqual(model.event_sets, 1)
+                self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)
+                self.assertEqual(model.state, aligner.ALIGNED)
+                self.assertEqual(model.excluded, disabled)
+                self.assertTrue(model.mask_active)
+
+    def test_all_links_disabled_from_idle(self):
+        streams = self.streams(7)
+        model = aligner.Aligner(link_disable=0b1111)
+        out, offered = self.drive(model, streams, 200)
+        self.assertEqual(out, [])
+        self.assertEqual(sum(offered), 4 * 60)
+        self.assertEqual(model.state, aligner.IDLE)
+        self.assertEqual(model.excluded, 0b1111)
+        self.assertFalse(model.mask_active)
+        self.assertEqual(model.dropped_frames, 0)
+        self.assertEqual((model.event_sets, model.timeouts, model.irq_status), (0, 0, 0))
+
+    def test_all_links_disabled_while_aligned(self):
+        streams = self.streams(8, length=100)
+        model = aligner.Aligner()
+        out, _ = self.drive(model, streams, 300, events=(1, 100), writes={90: 0b1111})
+        self.assertEqual(model.state, aligner.ALIGNED)
+        self.assertEqual(model.excluded, 0)
+        self.assertTrue(model.mask_active)
+        self.assertEqual(model.event_sets, 1)
+        later = [(sample, first) for cycle, sample, first in out if cycle > 100]
+        self.assertGreater(len(later), 50)
+        self.assertFalse(any(first for _, first in later))
+        self.assertTrue(all(field(sample, link) for sample, _ in later for link in range(4)))
+        expected = aligner.expected_sample_sets(streams)
+        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
+
+    # Changes of LINK_DISABLE
+
+    def test_change_while_idle(self):
+        model = aligner.Aligner()
+        fault = (False, False, True, False)
+
+        model.link_disable = 0b0100
+        model.step((None, None, frame(1), None))
+        self.assertEqual(model.dropped_frames, 1)
+        self.assertEqual(model.excluded, 0b0100)
+
+        model.step((None, None, frame(2), None), fault)
+        self.assertEqual(model.dropped_frames, 1)
+        self.assertEqual(model.irq_status, 0)
+
+        model.link_disable = 0
+        model.step((None, None, frame(3), None), fault)
+        self.assertEqual(model.dropped_frames, 1)
+        self.assertEqual(model.irq_status, aligner.IRQ_LINK_FAULT)
+        self.assertEqual(model.excluded, 0)
+
+        model.step((None, None, frame(4), None))
+        self.assertEqual(model.dropped_frames, 2)
+        self.assertEqual(model.state, aligner.IDLE)
+
+    def test_change_while_armed(self):
+        streams = self.streams(9, length=100, events=(3, 70), late={3: 20})
+        model = aligner.Aligner()
+        out, _ = self.drive(model, streams, 400, events=(1, 150), writes={5: 0b1000})
+
+        self.assertEqual(self.trace[5][0], aligner.ARMED)
+        self.assertTrue(all(excluded == 0 for _, _, excluded in self.trace[:150]))
+        self.assertTrue(all(excluded == 0b1000 for _, _, excluded in self.trace[150:]))
+        self.assertEqual(field(out[0][1], 3), streams[3][20][0])
+        self.assertTrue(all(field(sample, 3) for cycle, sample, _ in out if cycle < 150))
+        later = [(sample, first) for cycle, sample, first in out if cycle >= 150]
+        self.assertTrue(later[0][1])
+        self.assertEqual([field(later[0][0], link) for link in range(3)],
+                         [streams[link][70 + link][0] for link in range(3)])
+        self.assertTrue(all(field(sample, 3) == 0 for sample, _ in later))
+        self.assertEqual(model.event_sets, 2)
+        self.assertEqual(model.timeouts, 0)
+
+    def test_change_while_aligned(self):
+        streams = self.streams(10, length=100)
+        reference = aligner.Aligner()
+        reference_out, _ = self.drive(reference, streams, 120)
+        model = aligner.Aligner()
+        out, _ = self.drive(model, streams, 300, writes={60: 0b0100}, faults={(120, 2)})
+
+        self.assertEqual(out, reference_out)
+        self.assertTrue(all(field(sample, 2) for cycle, sample, _ in out if cycle >= 60))
+        self.assertTrue(all(excluded == 0 for _, _, excluded in self.trace[:120]))
+        self.assertEqual(model.align_losses, 1)
+        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_ALIGNMENT_LOST)
+        self.assertEqual(model.state, aligner.IDLE)
+        self.assertEqual(self.trace[120][2], 0b0100)
+
+    # Faults
+
+    def test_fault_held_on_disabled_link_from_idle(self):
+        streams = self.streams(11)
+        faults = {(cycle, 2) for cycle in range(300)}
+        model = aligner.Aligner(link_disable=0b0100)
+        out, _ = self.drive(model, streams, 300, events=(5,), faults=faults)
+        expected = aligner.expected_sample_sets(streams, excluded=0b0100)
+        self.assertGreater(len(out), 20)
+        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
+        self.assertEqual(model.state, aligner.ALIGNED)
+        self.assertEqual(model.align_losses, 0)
+        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)
+
+    def test_fault_held_after_alignment_lost(self):
+        streams = self.streams(12, length=100, events=(3, 60))
+        faults = {(cycle, 2) for cycle in range(40, 400)}
+        model = aligner.Aligner()
+        out, _ = self.drive(model, streams, 400, events=(1, 100), faults=faults,
+                            writes={80: 0b0100}, irq_clears={80: 0xF})
+
+        self.assertTrue(all(cycle < 40 or cycle > 100 for cycle, _, _ in out))
+        self.assertTrue(all(field(sample, 2) for cycle, sample, _ in out if cycle < 40))
+        later = [(sample, first) for cycle, sample, first in out if cycle > 100]
+        self.assertGreater(len(later), 20)
+        self.assertTrue(later[0][1])
+        self.assertEqual(field(later[0][0], 0), streams[0][60][0])
+        self.assertTrue(all(field(sample, 2) == 0 for sample, _ in later))
+        self.assertEqual(model.align_losses, 1)
+        self.assertEqual(model.event_sets, 2)
+        self.assertEqual(model.state, aligner.ALIGNED)
+        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)
+
+    def test_fault_on_enabled_link_while_aligned(self):
+        streams = self.streams(13)
+        model = aligner.Aligner(link_disable=0b0010)
+        out, _ = self.drive(model, streams, 300, faults={(100, 3)})
+        self.assertGreater(len(out), 20)
+        self.assertTrue(all(cycle < 100 and field(sample, 1) == 0 for cycle, sample, _ in out))
+        self.assertEqual(model.state, aligner.IDLE)
+        self.assertEqual(model.align_losses, 1)
+        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_ALIGNMENT_LOST
+                         | aligner.IRQ_LINK_FAULT)
+
+    def test_fault_on_enabled_link_while_armed(self):
+        streams = self.streams(14, late={0: 30})
+        model = aligner.Aligner(link_disable=0b0010)
+        out, _ = self.drive(model, streams, 300, faults={(40, 3)})
+        self.assertEqual(out, [])
+        self.assertEqual(self.trace[39][0], aligner.ARMED)
+        self.assertEqual(model.state, aligner.IDLE)
+        self.assertEqual(model.align_losses, 0)
+        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNMENT_LOST | aligner.IRQ_LINK_FAULT)
+
+    # Time-out
+
+    def test_disabled_link_without_event_does_not_time_out(self):
+        streams = [[frame(i, event=(link != 3 and i == 2)) for i in range(40)] for link in range(4)]
+        model = aligner.Aligner(event_timeout=20, link_disable=0b1000)
+        out, _ = self.drive(model, streams, 200)
+        self.assertEqual([(sample, first) for _, sample, first in out],
+                         aligner.expected_sample_sets(streams, excluded=0b1000))
+        self.assertEqual(model.timeouts, 0)
+        self.assertEqual(model.state, aligner.ALIGNED)
+
+    def test_timeout_with_disabled_link(self):
+        streams = [[frame(i + 1, event=(link != 1 and i == 2)) for i in range(40)] for link in range(4)]
+        model = aligner.Aligner(event_timeout=20, link_disable=0b1000)
+        out, offered = self.drive(model, streams, 200)
+        self.assertEqual(out, [])
+        self.assertEqual(model.timeouts, 1)
+        self.assertEqual(model.irq_status, aligner.IRQ_TIMEOUT)
+        self.assertEqual(model.state, aligner.IDLE)
+        holding = [cycle for cycle, (_, links, _) in enumerate(self.trace) if any(links)]
+        ended = next(cycle for cycle, (state, _, _) in enumerate(self.trace)
+                     if cycle > 1 and state == aligner.IDLE)
+        self.assertEqual(ended - holding[0], 20)
+        self.assertFalse(any(links[3] for _, links, _ in self.trace))
+        self.assertEqual(model.dropped_frames, sum(offered[:3]))
+
+    # FIFO of a disabled link
+
+    def test_disabled_link_fifo_empty_at_release(self):
+        streams = self.streams(15)
+        streams[3] = []
+        model = aligner.Aligner(link_disable=0b1000)
+        out, offered = self.drive(model, streams, 300, periods=(3, 4, 5, 3))
+        self.assertEqual(offered[3], 0)
+        self.assertEqual(len(out), offered[2] - 5)
+        expected = aligner.expected_sample_sets(streams, excluded=0b1000)
+        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
+        self.assertTrue(model.ready(3))
+
+    def test_disabled_link_fifo_full_at_release(self):
+        model = aligner.Aligner()
+        events = [frame(10 + link, event=True) for link in range(4)]
+        self.assertEqual(model.step(events, tx_event=True), (aligner.sample_data(events, False), True))
+        for index in range(4):
+            self.assertIsNone(model.step((None, None, None, frame(20 + index))))
+        self.assertFalse(model.ready(3))
+
+        model.link_disable = 0b1000
+        events = [frame(30 + link, event=True) for link in range(3)] + [None]
+        sample, first = model.step(events, tx_event=True)
+        self.assertTrue(first)
+        self.assertEqual([field(sample, link) for link in range(4)], [30, 31, 32, 0])
+        self.assertEqual(len(model.fifos[3]), 0)
+        self.assertEqual(model.dropped_frames, 0)
+        self.assertEqual(model.event_sets, 2)
+
+    def test_link_enabled_again_with_frames_in_fifo(self):
+        model = aligner.Aligner(link_disable=0b1000)
+        events = [frame(10 + link, event=True) for link in range(3)] + [frame(13)]
+        sample, first = model.step(events, tx_event=True)
+        self.assertEqual([field(sample, link) for link in range(4)], [10, 11, 12, 0])
+
+        model.link_disable = 0
+        sample, first = model.step([frame(20 + link) for link in range(4)])
+        self.assertEqual([field(sample, link) for link in range(4)], [20, 21, 22, 0])
+        self.assertEqual(model.excluded, 0b1000)
+        self.assertEqual(model.dropped_frames, 0)
+
+        self.assertIsNone(model.step((None, None, None, frame(33)), tx_event=True))
+        self.assertEqual(model.excluded, 0)
+        self.assertEqual(model.dropped_frames, 1)
+        self.assertIsNone(model.step((None, None, None, frame(43, event=True))))
+        self.assertEqual(model.holding, [False, False, False, True])
+        sample, first = model.step([frame(40 + link, event=True) for link in range(3)] + [None])
+        self.assertTrue(first)
+        self.assertEqual([field(sample, link) for link in range(4)], [40, 41, 42, 43])
+        self.assertEqual(model.dropped_frames, 1)
+        self.assertEqual(model.event_sets, 2)
+
+
 if __name__ == "__main__":
     unittest.main()
