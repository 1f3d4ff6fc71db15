# ============================================================================
# test_aligner.py
# Aligner and sample-set checks
# ============================================================================

import random
import unittest

from model import aligner


def frame(value, event=False, error=False):
    return (value, event, error)


class SampleTest(unittest.TestCase):

    def test_channel_order(self):
        frames = [frame(sum((16 * link + k) << (12 * k) for k in range(16))) for link in range(4)]
        sample = aligner.sample_data(frames, False)
        for c in range(64):
            self.assertEqual(aligner.channel(sample, c), c)

    def test_blanking(self):
        frames = [frame((1 << 192) - 1, error=(link == 2)) for link in range(4)]
        sample = aligner.sample_data(frames, True)
        self.assertEqual([aligner.channel(sample, c) != 0 for c in range(64)],
                         [c // 16 != 2 for c in range(64)])
        self.assertEqual(aligner.sample_data(frames, False), (1 << 768) - 1)

    def test_expected_sets_start_at_event_frames(self):
        streams = []
        for link in range(4):
            stream = [frame(100 * link + i, event=(i == link + 1)) for i in range(10)]
            streams.append(stream)
        sets = aligner.expected_sample_sets(streams)
        self.assertEqual(len(sets), 6)
        self.assertTrue(sets[0][1])
        self.assertEqual(aligner.channel(sets[0][0], 0), 1)
        self.assertEqual((sets[0][0] >> 192) & 0xFFF, 102)


class AlignerTest(unittest.TestCase):

    def feed(self, model, streams, cycles, faults=None, event_cycle=0):
        out = []
        positions = [0] * 4
        for cycle in range(cycles):
            arrivals = []
            for link in range(4):
                if cycle % 3 == link % 3 and positions[link] < len(streams[link]) and model.ready(link):
                    arrivals.append(streams[link][positions[link]])
                    positions[link] += 1
                else:
                    arrivals.append(None)
            fault = [bool(faults and faults.get(cycle) == link) for link in range(4)]
            result = model.step(arrivals, fault, tx_event=(cycle == event_cycle))
            if result:
                out.append(result)
        return out

    def test_release_matches_expected_sets(self):
        generator = random.Random(2)
        streams = [[frame(generator.getrandbits(192), event=(i == 5 + link), error=(i % 7 == 0))
                    for i in range(40)] for link in range(4)]
        model = aligner.Aligner(blanking=True)
        out = self.feed(model, streams, 400, event_cycle=1)
        self.assertEqual(out, aligner.expected_sample_sets(streams, blanking=True))
        self.assertEqual(model.event_sets, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)

    def test_timeout(self):
        streams = [[frame(i, event=(link != 3 and i == 2)) for i in range(40)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20)
        out = self.feed(model, streams, 200, event_cycle=0)
        self.assertEqual(out, [])
        self.assertEqual(model.timeouts, 1)
        self.assertEqual(model.state, aligner.IDLE)

    def test_link_fault_ends_alignment(self):
        streams = [[frame(i, event=(i == 1)) for i in range(60)] for link in range(4)]
        model = aligner.Aligner()
        out = self.feed(model, streams, 300, faults={60: 2}, event_cycle=0)
        self.assertEqual(model.align_losses, 1)
        self.assertEqual(model.state, aligner.IDLE)
        self.assertTrue(model.irq_status & aligner.IRQ_ALIGNMENT_LOST)
        self.assertTrue(model.irq_status & aligner.IRQ_LINK_FAULT)
        self.assertGreater(len(out), 5)
        self.assertLess(len(out), 30)
        self.assertGreater(model.dropped_frames, 0)


if __name__ == "__main__":
    unittest.main()
