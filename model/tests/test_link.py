# ============================================================================
# test_link.py
# Transmitter format checks against the reference receiver
# ============================================================================

import random
import unittest

from model import link, receiver, rs


def run(tx, steps, actions=None):
    words = []
    for step in range(steps):
        if actions and step in actions:
            actions[step](tx)
        words.append(tx.step())
    return words


def assert_stream(test, frames, tx):
    """The received frames are the transmitter's from a marker on, without a gap."""
    keys = [f.key() for f in tx.frames]
    start = keys.index(frames[0])
    test.assertTrue(tx.frames[start].period_first)
    test.assertEqual(frames, keys[start:start + len(frames)])


def lane_blocks(words, lane, offset=0):
    """Blocks of one lane at a known boundary: (header, scrambled payload)."""
    bits = 0
    count = 0
    blocks = []
    for pair in words:
        bits |= pair[lane] << count
        count += 32
    bits >>= offset
    count -= offset
    while count >= 66:
        blocks.append(((bits & 1, (bits >> 1) & 1), (bits >> 2) & ((1 << 64) - 1)))
        bits >>= 66
        count -= 66
    return blocks


class ScramblerTest(unittest.TestCase):

    def test_descrambler_inverts(self):
        generator = random.Random(3)
        scrambler = link.Scrambler(generator.getrandbits(58))
        descrambler = link.Descrambler()
        payloads = [generator.getrandbits(64) for _ in range(50)]
        out = [descrambler.descramble(scrambler.scramble(p)) for p in payloads]
        # the first 58 bits depend on the unknown start state
        self.assertEqual(out[1:], payloads[1:])

    def test_recurrence(self):
        # s[n] = p[n] ^ s[n-39] ^ s[n-58], written out over a bit list
        generator = random.Random(4)
        payloads = [generator.getrandbits(64) for _ in range(4)]
        bits = [(p >> i) & 1 for p in payloads for i in range(64)]
        history = [0] * 58
        expected = []
        for bit in bits:
            value = bit ^ history[-39] ^ history[-58]
            history.append(value)
            expected.append(value)
        scrambler = link.Scrambler(0)
        got = []
        for p in payloads:
            s = scrambler.scramble(p)
            got.extend((s >> i) & 1 for i in range(64))
        self.assertEqual(got, expected)
        self.assertEqual(sum(expected[:39]), sum(bits[:39]))


class FormatTest(unittest.TestCase):

    def test_headers_markers_and_striping(self):
        tx = link.Transmitter(link_id=3, seed=5, lead_blocks=10, first_marker_count=254)
        words = run(tx, 3400)
        for lane in range(2):
            descrambler = link.Descrambler()
            markers = []
            data = 0
            since_marker = []
            for index, (header, scrambled) in enumerate(lane_blocks(words, lane)):
                payload = descrambler.descramble(scrambled)
                self.assertIn(header, (link.HEADER_DATA, link.HEADER_CONTROL))
                if header == link.HEADER_CONTROL and index > 0:
                    code = payload & 0xFF
                    self.assertIn(code, (link.CODE_AM, link.CODE_IDLE))
                    if code == link.CODE_AM:
                        markers.append(((payload >> 8) & 0xFF, (payload >> 16) & 0xFF))
                        self.assertEqual(payload >> 24, 0)
                        since_marker.append(data)
                        data = 0
                    else:
                        self.assertEqual(payload >> 8, 0)
                else:
                    data += 1
            self.assertEqual(markers, [(6 + lane, 254), (6 + lane, 255), (6 + lane, 0)])
            self.assertEqual(since_marker[1:], [link.LANE_DATA_BLOCKS_PER_AM] * 2)

    def test_codewords_and_frames_at_line_rate(self):
        tx = link.Transmitter(seed=9, lead_blocks=4, errors_per_codeword=3)
        words = run(tx, 3200)
        frames, lanes, stream = receiver.receive(words)
        self.assertEqual(stream.restarts, 0)
        assert_stream(self, frames, tx)
        self.assertGreater(len(frames), 464 - 20)
        # 464 frames in 745 blocks of 66 bits per lane
        period = [f for f in tx.frames if f.period_first]
        self.assertEqual(period[1].index - period[0].index, 464)
        self.assertEqual(tx.symbols_corrected, 3 * tx.codewords_sent)

    def test_parity_symbols_on_the_line(self):
        tx = link.Transmitter(seed=11, lead_blocks=0)
        words = run(tx, 80)
        payloads = []
        for lane in range(2):
            descrambler = link.Descrambler()
            lane_payloads = []
            for header, scrambled in lane_blocks(words, lane):
                payload = descrambler.descramble(scrambled)
                lane_payloads.append((header, payload))
            payloads.append(lane_payloads)
        # slot 0 is the AM, then link data blocks alternate between the lanes
        merged = []
        for slot in range(1, 17):
            merged.append(payloads[0][slot][1])
            merged.append(payloads[1][slot][1])
        symbols = []
        for block in merged[:31]:
            symbols.extend(link.symbols_of(block))
        self.assertEqual(rs.syndromes(symbols), [0] * 16)
        self.assertEqual(symbols[:rs.K], rs.encode(symbols[:rs.K])[:rs.K])

    def test_lane_skew_and_offsets(self):
        for delay in ((64, 0), (0, 64), (7, 0)):
            tx = link.Transmitter(seed=13, lead_blocks=200, lane_delay_blocks=delay,
                                  lane_bit_offset=(3, 61), errors_per_codeword=8)
            words = run(tx, 2600)
            frames, _, stream = receiver.receive(words)
            self.assertEqual(stream.restarts, 0)
            self.assertGreater(len(frames), 400)
            assert_stream(self, frames, tx)


class ControlTest(unittest.TestCase):

    def test_event_marks_next_frame(self):
        tx = link.Transmitter(seed=17, lead_blocks=200)
        words = run(tx, 2600, {900: link.Transmitter.send_event})
        frames, _, _ = receiver.receive(words)
        flagged = [i for i, f in enumerate(tx.frames) if f.event]
        self.assertEqual(len(flagged), 1)
        self.assertEqual([i for i, f in enumerate(frames) if f[1]], flagged)

    def test_pause_pads_and_idles_between_codewords(self):
        tx = link.Transmitter(seed=19, lead_blocks=200, errors_per_codeword=8)
        actions = {900: link.Transmitter.pause,
                   1700: lambda t: (t.resume(), t.send_event())}
        words = run(tx, 3600, actions)
        self.assertEqual(tx.pads_sent, 1)
        frames, _, stream = receiver.receive(words)
        self.assertEqual(stream.restarts, 0)
        assert_stream(self, frames, tx)
        event = [f for f in tx.frames if f.event][0]
        self.assertEqual(event.positions[0], 0)
        # frames restart at the codeword after the padded one
        before = tx.frames[event.index - 1]
        self.assertEqual(before.codewords[2] + 1, event.codewords[0])
        self.assertLess(before.positions[2], 28)

    def test_uncorrectable_flags_every_frame_of_the_codeword(self):
        tx = link.Transmitter(seed=23, lead_blocks=0, errors_per_codeword=8,
                              uncorrectable_every=3, uncorrectable_errors=9)
        run(tx, 1500)
        self.assertGreater(tx.uncorrectable_sent, 5)
        for frame in tx.frames:
            results = [tx.codeword_results.get(c) for c in frame.codewords]
            if all(r is not None for r in results):
                self.assertEqual(frame.error, any(r[1] for r in results))

    def test_correction_limit_flags_eight_errors(self):
        tx = link.Transmitter(seed=15, lead_blocks=4, errors_per_codeword=8, correction_limit=True)
        words = run(tx, 1800)
        frames, _, stream = receiver.receive(words, correction_limit=True)
        assert_stream(self, frames, tx)
        self.assertTrue(all(error for _, _, error in frames))
        self.assertEqual(stream.corrected, 0)
        self.assertEqual(stream.uncorrectable, stream.codewords)
        unlimited, _, stream = receiver.receive(words)
        self.assertFalse(any(error for _, _, error in unlimited))
        self.assertEqual(stream.corrected, 8 * stream.codewords)

    def test_lock_loss_restarts_the_receiver(self):
        tx = link.Transmitter(seed=29, lead_blocks=200, errors_per_codeword=4)
        words = run(tx, 5000, {1300: lambda t: t.lock_loss(1, 40)})
        frames, lanes, stream = receiver.receive(words)
        self.assertEqual(lanes[1].lock_losses, 1)
        self.assertEqual(lanes[0].lock_losses, 0)
        keys = [f.key() for f in tx.frames]
        indexes = [keys.index(frame) for frame in frames]
        gaps = [b - a for a, b in zip(indexes, indexes[1:])]
        self.assertTrue(all(g > 0 for g in gaps))
        self.assertEqual(len([g for g in gaps if g > 1]), 1)
        self.assertTrue(tx.frames[indexes[gaps.index(max(gaps)) + 1]].period_first)

    def test_marker_count_error_restarts(self):
        tx = link.Transmitter(seed=37, lead_blocks=200)
        words = run(tx, 5000, {900: lambda t: t.am_count_error(1)})
        frames, _, stream = receiver.receive(words)
        self.assertEqual(stream.restarts, 1)
        keys = [f.key() for f in tx.frames]
        indexes = [keys.index(frame) for frame in frames]
        self.assertEqual(len([1 for a, b in zip(indexes, indexes[1:]) if b != a + 1]), 1)

    def test_control_header_error_becomes_data(self):
        tx = link.Transmitter(seed=31, lead_blocks=200)
        words = run(tx, 4000, {900: lambda t: (t.send_event(), t.header_error(1, True))})
        self.assertEqual(tx.header_errors_sent, 1)
        self.assertTrue(any(f.unreliable for f in tx.frames))
        frames, _, stream = receiver.receive(words)
        self.assertGreaterEqual(stream.restarts, 1)


class LaneEventTest(unittest.TestCase):
    """EVENT on one lane only, with IDLE on the other lane of its slot."""

    @staticmethod
    def blocks_and_items(codewords, event_lane, event_block):
        """Two lanes of merged items after a marker pair, with one EVENT in
        front of link data block event_block on event_lane alone."""
        generator = random.Random(43)
        blocks = []
        for _ in range(codewords):
            message = [generator.randrange(256) for _ in range(rs.K)]
            symbols = rs.encode(message)
            blocks.extend(link.block_of(symbols[8 * b:8 * b + 8]) for b in range(link.BLOCKS_PER_CODEWORD))
        items = [[(link.AM, lane, 7, 0)] for lane in range(2)]
        for index, payload in enumerate(blocks):
            lane = index % 2
            if lane == event_lane and index == event_block:
                items[lane].append((link.EVENT, 0))
            items[lane].append((link.DATA, payload, 0))
        # merge stops when a lane runs dry, so one spare block each ends the last codeword
        for lane in range(2):
            items[lane].append((link.DATA, 0, 0))
        payload_blocks = [blocks[b] for b in range(len(blocks)) if b % link.BLOCKS_PER_CODEWORD < link.PAYLOAD_BLOCKS]
        return payload_blocks, items

    @staticmethod
    def frame(payload_blocks, first, event):
        data = payload_blocks[first] | (payload_blocks[first + 1] << 64) | (payload_blocks[first + 2] << 128)
        return (data, event, False)

    def expect(self, event_lane, event_block, first_event_frame, unflagged_frames):
        payload_blocks, items = self.blocks_and_items(2, event_lane, event_block)
        stream, restarts = receiver.merge(items)
        self.assertEqual(restarts, 0)
        expected = [self.frame(payload_blocks, 3 * k, False) for k in range(unflagged_frames)]
        for first in range(first_event_frame, len(payload_blocks) - 2, 3):
            expected.append(self.frame(payload_blocks, first, first == first_event_frame))
        self.assertEqual(stream.frames, expected)

    def test_lane_0_alone_marks_its_own_block(self):
        self.expect(0, 6, 6, 2)

    def test_lane_1_alone_marks_the_next_block(self):
        # one block ahead of a frame boundary: the framing is kept
        self.expect(1, 9, 9, 3)
        # inside a frame: the frame in progress is dropped and the framing moves
        self.expect(1, 7, 7, 2)

    def test_mark_on_a_parity_block_moves_to_the_next_codeword(self):
        # link block 29 is parity, so payload block 29 (block 0 of codeword 1) is marked
        self.expect(1, 29, 29, 9)

    def test_transmitter_lane_faults_end_to_end(self):
        for lane in (0, 1):
            tx = link.Transmitter(seed=41, lead_blocks=200, errors_per_codeword=4)
            words = run(tx, 2600, {900: lambda t: t.send_event(lane)})
            frames, _, stream = receiver.receive(words)
            self.assertEqual(stream.restarts, 0)
            assert_stream(self, frames, tx)
            flagged = [f.key() for f in tx.frames if f.event]
            self.assertEqual(len(flagged), 1)
            self.assertEqual([f for f in frames if f[1]], flagged)


if __name__ == "__main__":
    unittest.main()
