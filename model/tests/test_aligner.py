# ============================================================================
# test_aligner.py
# Aligner and sample-set checks
# ============================================================================

import random
import unittest

from model import aligner


def frame(value, event=False, error=False):
    return (value, event, error)


def field(sample, link):
    return (sample >> (aligner.FRAME_BITS * link)) & ((1 << aligner.FRAME_BITS) - 1)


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

    def test_excluded_link_zero(self):
        frames = [frame((1 << 192) - 1) for link in range(4)]
        frames[1] = None
        sample = aligner.sample_data(frames, False, excluded=0b0010)
        self.assertEqual([aligner.channel(sample, c) != 0 for c in range(64)],
                         [c // 16 != 1 for c in range(64)])

    def test_expected_sets_without_excluded_links(self):
        streams = [[frame(100 * link + i, event=(i == link + 1)) for i in range(10)] for link in range(3)]
        streams.append([])
        sets = aligner.expected_sample_sets(streams, excluded=0b1000)
        self.assertEqual(len(sets), 7)
        self.assertTrue(sets[0][1])
        self.assertEqual([field(sets[0][0], link) for link in range(4)], [1, 102, 203, 0])
        self.assertEqual(aligner.expected_sample_sets(streams), [])
        self.assertEqual(aligner.expected_sample_sets(streams, excluded=0b1111), [])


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


class LinkDisableTest(unittest.TestCase):

    def drive(self, model, streams, cycles, periods=(3, 3, 3, 3), events=(1,), writes=None,
              faults=(), irq_clears=None, ready_lead=None, ready_low=(), ready_to_offer=False, ages_at=()):
        """Steps the model from cycle 0. Link L offers a frame at each cycle
        from 2 on at which cycle + L is a multiple of its period. writes:
        LINK_DISABLE by cycle, irq_clears: IRQ_STATUS bits cleared by cycle,
        both applied before that cycle's step. faults: (cycle, link) pairs.
        ready_lead: per link, the steps by which event_ready comes ahead of
        each event frame's offer (0 for no backlog); event_ready then stays
        high until that offer, except in the steps in ready_low, in which
        every link shows 0. With ready_to_offer, event_ready stays high up to
        the step in which the event frame is offered, also when a full FIFO
        holds the offer back, as the partition keeps it up to the transfer.
        Returns the sets as (cycle, sample_data, first) and the frames
        offered per link, and keeps (state, holding, excluded) after each
        step in self.trace, the time-out counter in self.timers, the kept
        ages per link after the steps in ages_at in self.ages and the steps
        with event_ready in self.ready_steps."""
        out = []
        self.trace = []
        self.timers = []
        self.ages = {}
        self.ready_steps = []
        positions = [0] * 4
        offers = {link: {} for link in range(4)}
        ready_window = {link: [] for link in range(4)}
        for link, lead in (ready_lead or {}).items():
            due = [cycle for cycle in range(2, cycles) if (cycle + link) % periods[link] == 0]
            for index, item in enumerate(streams[link][:len(due)]):
                if item[1]:
                    last = None if ready_to_offer else due[index]
                    ready_window[link].append((due[index] - lead, last, index))
        for cycle in range(cycles):
            if writes and cycle in writes:
                model.link_disable = writes[cycle]
            if irq_clears and cycle in irq_clears:
                model.irq_status &= ~irq_clears[cycle]
            arrivals = []
            for link in range(4):
                due = cycle >= 2 and (cycle + link) % periods[link] == 0
                if due and positions[link] < len(streams[link]) and model.ready(link):
                    arrivals.append(streams[link][positions[link]])
                    offers[link][positions[link]] = cycle
                    positions[link] += 1
                else:
                    arrivals.append(None)
            fault = [(cycle, link) in faults for link in range(4)]
            ready = []
            for link in range(4):
                shown = False
                for first, last, index in ready_window[link]:
                    last = offers[link].get(index, cycle) if last is None else last
                    shown = shown or first <= cycle <= last
                ready.append(shown and cycle not in ready_low)
            if any(ready):
                self.ready_steps.append((cycle, ready))
            result = model.step(arrivals, fault, tx_event=(cycle in events), event_ready=ready)
            if result:
                out.append((cycle,) + result)
            self.trace.append((model.state, list(model.holding), model.excluded))
            self.timers.append(model.timer)
            if cycle in ages_at:
                self.ages[cycle] = [model.ages(link) for link in range(4)]
        return out, positions

    def streams(self, seed, length=60, events=(3,), late=None):
        """Nonzero random frames, event frames at events[k] + link, or at
        late[link] where given."""
        generator = random.Random(seed)
        streams = []
        for link in range(4):
            marks = [late[link]] if late and link in late else [index + link for index in events]
            streams.append([frame(generator.getrandbits(191) | 1 << 191, event=(i in marks))
                            for i in range(length)])
        return streams

    def starts(self, streams):
        return [next(i for i, item in enumerate(stream) if item[1]) for stream in streams]

    # Disabled at arming

    def test_links_disabled_at_arming(self):
        for disabled in range(1, 15):
            with self.subTest(link_disable=disabled):
                enabled = [link for link in range(4) if not disabled >> link & 1]
                periods = [9] * 4
                for rank, link in enumerate(enabled):
                    periods[link] = 3 + rank
                latest = enabled[-1]
                streams = self.streams(disabled)
                starts = self.starts(streams)
                model = aligner.Aligner(link_disable=disabled)
                out, offered = self.drive(model, streams, 300, periods=periods)

                self.assertEqual(len(out), offered[latest] - starts[latest])
                self.assertGreater(len(out), 20)
                cycles = [cycle for cycle, _, _ in out]
                self.assertEqual({b - a for a, b in zip(cycles, cycles[1:])}, {periods[latest]})
                self.assertEqual([first for _, _, first in out], [True] + [False] * (len(out) - 1))
                for k, (_, sample, _) in enumerate(out):
                    for link in range(4):
                        if link in enabled:
                            self.assertEqual(field(sample, link), streams[link][starts[link] + k][0])
                        else:
                            self.assertEqual(field(sample, link), 0)
                expected = aligner.expected_sample_sets(streams, excluded=disabled)
                self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])

                self.assertEqual(model.dropped_frames, sum(starts[link] for link in enabled))
                self.assertEqual(model.event_sets, 1)
                self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)
                self.assertEqual(model.state, aligner.ALIGNED)
                self.assertEqual(model.excluded, disabled)
                self.assertTrue(model.mask_active)

    def test_all_links_disabled_from_idle(self):
        streams = self.streams(7)
        model = aligner.Aligner(link_disable=0b1111)
        out, offered = self.drive(model, streams, 200)
        self.assertEqual(out, [])
        self.assertEqual(sum(offered), 4 * 60)
        self.assertEqual(model.state, aligner.IDLE)
        self.assertEqual(model.excluded, 0b1111)
        self.assertFalse(model.mask_active)
        self.assertEqual(model.dropped_frames, 0)
        self.assertEqual((model.event_sets, model.timeouts, model.irq_status), (0, 0, 0))

    def test_all_links_disabled_while_aligned(self):
        streams = self.streams(8, length=100)
        model = aligner.Aligner()
        out, _ = self.drive(model, streams, 300, events=(1, 100), writes={90: 0b1111})
        self.assertEqual(model.state, aligner.ALIGNED)
        self.assertEqual(model.excluded, 0)
        self.assertTrue(model.mask_active)
        self.assertEqual(model.event_sets, 1)
        later = [(sample, first) for cycle, sample, first in out if cycle > 100]
        self.assertGreater(len(later), 50)
        self.assertFalse(any(first for _, first in later))
        self.assertTrue(all(field(sample, link) for sample, _ in later for link in range(4)))
        expected = aligner.expected_sample_sets(streams)
        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])

    # Changes of LINK_DISABLE

    def test_change_while_idle(self):
        model = aligner.Aligner()
        fault = (False, False, True, False)

        model.link_disable = 0b0100
        model.step((None, None, frame(1), None))
        self.assertEqual(model.dropped_frames, 1)
        self.assertEqual(model.excluded, 0b0100)

        model.step((None, None, frame(2), None), fault)
        self.assertEqual(model.dropped_frames, 1)
        self.assertEqual(model.irq_status, 0)

        model.link_disable = 0
        model.step((None, None, frame(3), None), fault)
        self.assertEqual(model.dropped_frames, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_LINK_FAULT)
        self.assertEqual(model.excluded, 0)

        model.step((None, None, frame(4), None))
        self.assertEqual(model.dropped_frames, 2)
        self.assertEqual(model.state, aligner.IDLE)

    def test_change_while_armed(self):
        streams = self.streams(9, length=100, events=(3, 70), late={3: 20})
        model = aligner.Aligner()
        out, _ = self.drive(model, streams, 400, events=(1, 150), writes={5: 0b1000})

        self.assertEqual(self.trace[5][0], aligner.ARMED)
        self.assertTrue(all(excluded == 0 for _, _, excluded in self.trace[:150]))
        self.assertTrue(all(excluded == 0b1000 for _, _, excluded in self.trace[150:]))
        self.assertEqual(field(out[0][1], 3), streams[3][20][0])
        self.assertTrue(all(field(sample, 3) for cycle, sample, _ in out if cycle < 150))
        later = [(sample, first) for cycle, sample, first in out if cycle >= 150]
        self.assertTrue(later[0][1])
        self.assertEqual([field(later[0][0], link) for link in range(3)],
                         [streams[link][70 + link][0] for link in range(3)])
        self.assertTrue(all(field(sample, 3) == 0 for sample, _ in later))
        self.assertEqual(model.event_sets, 2)
        self.assertEqual(model.timeouts, 0)

    def test_change_while_aligned(self):
        streams = self.streams(10, length=100)
        reference = aligner.Aligner()
        reference_out, _ = self.drive(reference, streams, 120)
        model = aligner.Aligner()
        out, _ = self.drive(model, streams, 300, writes={60: 0b0100}, faults={(120, 2)})

        self.assertEqual(out, reference_out)
        self.assertTrue(all(field(sample, 2) for cycle, sample, _ in out if cycle >= 60))
        self.assertTrue(all(excluded == 0 for _, _, excluded in self.trace[:120]))
        self.assertEqual(model.align_losses, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_ALIGNMENT_LOST)
        self.assertEqual(model.state, aligner.IDLE)
        self.assertEqual(self.trace[120][2], 0b0100)

    # Faults

    def test_fault_held_on_disabled_link_from_idle(self):
        streams = self.streams(11)
        faults = {(cycle, 2) for cycle in range(300)}
        model = aligner.Aligner(link_disable=0b0100)
        out, _ = self.drive(model, streams, 300, events=(5,), faults=faults)
        expected = aligner.expected_sample_sets(streams, excluded=0b0100)
        self.assertGreater(len(out), 20)
        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
        self.assertEqual(model.state, aligner.ALIGNED)
        self.assertEqual(model.align_losses, 0)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)

    def test_fault_held_after_alignment_lost(self):
        streams = self.streams(12, length=100, events=(3, 60))
        faults = {(cycle, 2) for cycle in range(40, 400)}
        model = aligner.Aligner()
        out, _ = self.drive(model, streams, 400, events=(1, 100), faults=faults,
                            writes={80: 0b0100}, irq_clears={80: 0xF})

        self.assertTrue(all(cycle < 40 or cycle > 100 for cycle, _, _ in out))
        self.assertTrue(all(field(sample, 2) for cycle, sample, _ in out if cycle < 40))
        later = [(sample, first) for cycle, sample, first in out if cycle > 100]
        self.assertGreater(len(later), 20)
        self.assertTrue(later[0][1])
        self.assertEqual(field(later[0][0], 0), streams[0][60][0])
        self.assertTrue(all(field(sample, 2) == 0 for sample, _ in later))
        self.assertEqual(model.align_losses, 1)
        self.assertEqual(model.event_sets, 2)
        self.assertEqual(model.state, aligner.ALIGNED)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED)

    def test_fault_on_enabled_link_while_aligned(self):
        streams = self.streams(13)
        model = aligner.Aligner(link_disable=0b0010)
        out, _ = self.drive(model, streams, 300, faults={(100, 3)})
        self.assertGreater(len(out), 20)
        self.assertTrue(all(cycle < 100 and field(sample, 1) == 0 for cycle, sample, _ in out))
        self.assertEqual(model.state, aligner.IDLE)
        self.assertEqual(model.align_losses, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_ALIGNMENT_LOST
                         | aligner.IRQ_LINK_FAULT)

    def test_fault_on_enabled_link_while_armed(self):
        streams = self.streams(14, late={0: 30})
        model = aligner.Aligner(link_disable=0b0010)
        out, _ = self.drive(model, streams, 300, faults={(40, 3)})
        self.assertEqual(out, [])
        self.assertEqual(self.trace[39][0], aligner.ARMED)
        self.assertEqual(model.state, aligner.IDLE)
        self.assertEqual(model.align_losses, 0)
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNMENT_LOST | aligner.IRQ_LINK_FAULT)

    # Time-out

    def test_disabled_link_without_event_does_not_time_out(self):
        streams = [[frame(i, event=(link != 3 and i == 2)) for i in range(40)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20, link_disable=0b1000)
        out, _ = self.drive(model, streams, 200)
        self.assertEqual([(sample, first) for _, sample, first in out],
                         aligner.expected_sample_sets(streams, excluded=0b1000))
        self.assertEqual(model.timeouts, 0)
        self.assertEqual(model.state, aligner.ALIGNED)

    def timeout_steps(self):
        """First holding step, first step with event_ready inside the mask,
        and the step whose time-out ended armed."""
        holding = next(cycle for cycle, (_, links, _) in enumerate(self.trace) if any(links))
        inside = [cycle for cycle, ready in self.ready_steps
                  if any(ready[link] and not self.trace[cycle][2] >> link & 1 for link in range(4))]
        ended = next(cycle for cycle, (state, _, _) in enumerate(self.trace)
                     if cycle > 1 and state == aligner.IDLE)
        return holding, inside[0] if inside else None, ended

    def test_timeout_with_disabled_link(self):
        # Link 3 is outside the mask, so its early event_ready starts nothing.
        # It comes after the first idle step, whose mask is still the reset one.
        streams = [[frame(i + 1, event=(link != 1 and i == 12)) for i in range(60)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20, link_disable=0b1000)
        out, offered = self.drive(model, streams, 200, ready_lead={0: 0, 2: 0, 3: 30})
        self.assertEqual(out, [])
        self.assertEqual(model.timeouts, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_TIMEOUT)
        self.assertEqual(model.state, aligner.IDLE)
        holding, ready, ended = self.timeout_steps()
        self.assertEqual(ready, holding)
        self.assertEqual(ended - ready, 20)
        self.assertFalse(any(links[3] for _, links, _ in self.trace))
        self.assertEqual(model.dropped_frames, sum(offered[:3]))

    def test_timeout_counted_from_event_ready_with_backlog(self):
        # Frames waiting ahead bring event_ready 12 steps before link 1's
        # event frame, the first to be held, so the time-out comes 12 steps
        # earlier than a count from the first hold would give
        streams = [[frame(i + 1, event=(link != 3 and i == 12)) for i in range(60)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20)
        out, _ = self.drive(model, streams, 300, ready_lead={0: 0, 1: 12, 2: 0})
        self.assertEqual(out, [])
        self.assertEqual(model.timeouts, 1)
        self.assertEqual(model.irq_status, aligner.IRQ_TIMEOUT)
        holding, ready, ended = self.timeout_steps()
        self.assertEqual(holding - ready, 12)
        self.assertEqual(ended - ready, 20)

    def test_counter_past_timeout_before_first_hold(self):
        # The counter passes EVENT_TIMEOUT before any link holds, so the
        # time-out is taken in the first holding step
        streams = [[frame(i + 1, event=(link != 3 and i == 12)) for i in range(60)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20)
        out, _ = self.drive(model, streams, 300, ready_lead={1: 30})
        self.assertEqual(out, [])
        self.assertEqual(model.timeouts, 1)
        holding, ready, ended = self.timeout_steps()
        self.assertEqual(holding - ready, 30)
        self.assertEqual(ended, holding)

    def test_backlog_within_timeout_releases(self):
        # All links hold before the counter, started by the backlog's early
        # event_ready, reaches EVENT_TIMEOUT
        streams = [[frame(100 * link + i, event=(i == 12)) for i in range(60)] for link in range(4)]
        model = aligner.Aligner(event_timeout=20)
        out, _ = self.drive(model, streams, 300, ready_lead={0: 12, 1: 12, 2: 0, 3: 0})
        self.assertEqual(model.timeouts, 0)
        self.assertEqual(model.event_sets, 1)
        self.assertEqual(model.state, aligner.ALIGNED)
        self.assertEqual([(sample, first) for _, sample, first in out],
                         aligner.expected_sample_sets(streams)[:len(out)])

    # Time-out from event_ready in every state

    def late_event_streams(self, events):
        """Links 0 to 2 send event frames at the indices in events, link 3
        only at index 3, which is the first release."""
        return [[frame(100 * link + i + 1, event=(i == 3 or (link != 3 and i in events)))
                 for i in range(80)] for link in range(4)]

    def ended_after(self, step):
        return next(cycle for cycle, (state, _, _) in enumerate(self.trace)
                    if cycle > step and state == aligner.IDLE)

    def first_ready_after(self, step):
        return next(cycle for cycle, ready in self.ready_steps if cycle > step and any(ready))

    def test_arming_after_event_ready_while_aligned(self):
        # Links 0 to 2 show event_ready 30 steps ahead of their event frames,
        # and tx_event arms 15 steps after it. The time-out must come 40
        # steps after event_ready, not 40 steps after the arming.
        streams = self.late_event_streams((40,))
        model = aligner.Aligner(event_timeout=40)
        out, _ = self.drive(model, streams, 300, events=(1, 107), ready_lead={0: 30, 1: 30, 2: 30})
        ready = self.first_ready_after(50)
        self.assertEqual(ready, 92)
        self.assertEqual(self.trace[106][0], aligner.ALIGNED)
        self.assertEqual(self.trace[107][0], aligner.ARMED)
        self.assertEqual(self.ended_after(107) - ready, 40)
        self.assertEqual((model.event_sets, model.timeouts), (1, 1))
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_TIMEOUT)
        self.assertTrue(all(not first for cycle, _, first in out if cycle > 20))

    def test_arming_after_event_ready_while_idle(self):
        streams = self.late_event_streams((40,))
        for link in range(3):
            streams[link][3] = frame(streams[link][3][0])
        model = aligner.Aligner(event_timeout=40)
        out, _ = self.drive(model, streams, 300, events=(107,), ready_lead={0: 30, 1: 30, 2: 30})
        ready = self.first_ready_after(50)
        self.assertEqual(self.trace[106][0], aligner.IDLE)
        self.assertEqual(self.ended_after(107) - ready, 40)
        self.assertEqual(out, [])
        self.assertEqual((model.event_sets, model.timeouts), (0, 1))
        self.assertEqual(model.irq_status, aligner.IRQ_TIMEOUT)

    def test_count_cleared_once_event_frames_leave(self):
        # The event frames at index 25 leave in sets while aligned, and
        # their ages leave with them, so the wait armed at step 122 counts
        # from the next event_ready, 30 steps after they left
        streams = self.late_event_streams((25, 45))
        model = aligner.Aligner(event_timeout=40)
        out, _ = self.drive(model, streams, 300, events=(1, 122), ready_lead={0: 30, 1: 30, 2: 30},
                            ages_at=(77, 106))
        passed = [sample for cycle, sample, first in out if 70 < cycle < 122]
        self.assertEqual([field(sample, link) for sample in passed for link in range(3)
                          if field(sample, link) == 100 * link + 26], [26, 126, 226])
        self.assertEqual(self.ages[77][1], [30])
        self.assertEqual(self.ages[106], [[]] * 4)
        self.assertEqual(self.timers[77], 0)
        self.assertEqual(self.timers[106], 0)
        ready = self.first_ready_after(100)
        self.assertEqual(ready, 107)
        self.assertEqual(self.ended_after(122) - ready, 40)
        self.assertEqual((model.event_sets, model.timeouts), (1, 1))

    def test_event_ready_falling_while_frames_wait(self):
        # A second event frame follows each first one by six frames, and
        # event_ready is 0 for 17 steps while the first ones still wait
        # behind the backlog. The age must run on from the first rise, so
        # the time-out still comes 40 steps after it.
        streams = self.late_event_streams((40, 46))
        model = aligner.Aligner(event_timeout=40)
        out, _ = self.drive(model, streams, 300, events=(1, 107), ready_lead={0: 30, 1: 30, 2: 30},
                            ready_low=range(100, 117), ages_at=(106,))
        ready = self.first_ready_after(50)
        self.assertEqual(ready, 92)
        self.assertFalse(any(any(shown) for cycle, shown in self.ready_steps if 100 <= cycle < 117))
        self.assertEqual(self.trace[106][0], aligner.ALIGNED)
        self.assertEqual(self.ages[106][1], [106 - ready])
        self.assertEqual(self.timers[106], 0)
        self.assertEqual(self.timers[116], 116 - ready)
        self.assertEqual(self.ended_after(107) - ready, 40)
        self.assertEqual((model.event_sets, model.timeouts), (1, 1))
        self.assertEqual(model.irq_status, aligner.IRQ_ALIGNED | aligner.IRQ_TIMEOUT)

    def test_event_ready_held_until_event_frame_taken(self):
        # Link 0 shows event_ready for two steps, and its event frame leaves
        # in a set 22 steps after the rise. Its age runs up to that step and
        # leaves with the frame, and the counter stays 0 while aligned. A
        # fault of link 1 ends its pending frame in the same way.
        model = aligner.Aligner(event_timeout=160)
        events = [frame(10 + link, event=True) for link in range(4)]
        model.step(events, tx_event=True)
        ready = (True, False, False, False)
        model.step(event_ready=ready)
        model.step(event_ready=ready)
        for _ in range(20):
            model.step()
        self.assertEqual(model.ages(0), [21])
        self.assertEqual(model.timer, 0)
        self.assertEqual(model.step([frame(20 + link, event=(link == 0)) for link in range(4)]),
                         (aligner.sample_data([frame(20 + link) for link in range(4)], False), False))
        self.assertEqual(model.ages(0), [])

        model.step(event_ready=(False, True, False, False))
        model.step()
        self.assertEqual(model.ages(1), [1])
        model.step(link_faults=(False, True, False, False))
        self.assertEqual(model.state, aligner.IDLE)
        self.assertEqual(model.ages(1), [])
        self.assertEqual(model.timer, 0)

    # Time-out from the own event frames of each wait

    def run_steps(self, model, cycles, arrivals, ready, events):
        """Steps the model from cycle 0. arrivals: {cycle: {link: frame}},
        ready(cycle): event_ready per link, events: tx_event cycles.
        Returns (state, timer, ages per link) after each step."""
        trace = []
        for cycle in range(cycles):
            offered = [arrivals.get(cycle, {}).get(link) for link in range(4)]
            model.step(offered, tx_event=(cycle in events), event_ready=tuple(ready(cycle)))
            trace.append((model.state, model.timer, [model.ages(link) for link in range(4)]))
        return trace

    def idle_after(self, trace, step):
        return next(cycle for cycle in range(step + 1, len(trace)) if trace[cycle][0] == aligner.IDLE)

    def first_ready_inside_after(self, step, links):
        return next(cycle for cycle, ready in self.ready_steps
                    if cycle > step and any(ready[link] for link in links))

    def test_second_wait_after_timeout_counts_from_second_event_frames(self):
        # Links 0 to 2 send event frames at indices 30 and 38, link 3 none
        # at 30, so the wait armed at step 85 times out at step 132, 40
        # steps after the first rise. The second event frames rose from step
        # 116 and still wait behind the frames stored while the links held.
        # The wait armed at step 136 counts from those rises, so the set
        # leaves with link 3's late event frame at step 150, and without it
        # the wait ends at step 156.
        for late in (49, None):
            with self.subTest(link_3_event=late):
                streams = [[frame(100 * link + i + 1, event=(i in ((3, late) if link == 3 else (3, 30, 38))))
                            for i in range(90)] for link in range(4)]
                model = aligner.Aligner(event_timeout=40)
                out, _ = self.drive(model, streams, 250, events=(1, 85, 136),
                                    ready_lead={link: 0 for link in range(4)}, ready_to_offer=True)
                self.assertEqual(self.first_ready_after(50), 92)
                self.assertEqual(self.ended_after(85), 132)
                second = self.first_ready_after(100)
                self.assertEqual(second, 116)
                self.assertEqual(self.trace[136][0], aligner.ARMED)
                self.assertEqual(self.timers[136], 136 - second)
                released = [(cycle, sample) for cycle, sample, first in out if first and cycle > 85]
                if late:
                    self.assertEqual(len(released), 1)
                    cycle, sample = released[0]
                    self.assertEqual(cycle, 150)
                    self.assertEqual([field(sample, link) for link in range(4)],
                                     [streams[link][38][0] for link in range(3)] + [streams[3][49][0]])
                    self.assertEqual((model.event_sets, model.timeouts), (2, 1))
                    self.assertEqual(model.state, aligner.ALIGNED)
                else:
                    self.assertEqual(released, [])
                    self.assertEqual(self.ended_after(136) - second, 40)
                    self.assertEqual((model.event_sets, model.timeouts), (1, 2))

    def test_arming_leaves_out_link_outside_new_mask(self):
        # Link 3's event frame at index 30 rises 60 steps ahead, at step 33,
        # while aligned with every link inside the mask. The arming at step
        # 60 puts link 3 outside the mask, so its age stays out of the wait,
        # which counts from the rises of links 0 to 2 from step 92. The set
        # leaves at step 94, and with link 2 silent the wait ends 40 steps
        # after step 92.
        for silent in (None, 2):
            with self.subTest(silent_link=silent):
                streams = [[frame(100 * link + i + 1, event=(i == 3 or (i == 30 and link != silent)))
                            for i in range(80)] for link in range(4)]
                model = aligner.Aligner(event_timeout=40)
                out, _ = self.drive(model, streams, 250, events=(1, 60), writes={50: 0b1000},
                                    ready_lead={0: 0, 1: 0, 2: 0, 3: 60}, ages_at=(59,))
                self.assertEqual(self.trace[60][0], aligner.ARMED)
                self.assertEqual(self.trace[60][2], 0b1000)
                self.assertEqual(self.timers[60], 0)
                self.assertEqual(self.first_ready_after(20), 33)
                self.assertEqual(self.ages[59][3], [26])
                ready = self.first_ready_inside_after(60, range(3))
                self.assertEqual(ready, 92)
                released = [(cycle, sample) for cycle, sample, first in out if first and cycle > 60]
                if silent is None:
                    self.assertEqual(len(released), 1)
                    cycle, sample = released[0]
                    self.assertEqual(cycle, 94)
                    self.assertEqual([field(sample, link) for link in range(4)],
                                     [streams[link][30][0] for link in range(3)] + [0])
                    self.assertEqual((model.event_sets, model.timeouts), (2, 0))
                else:
                    self.assertEqual(released, [])
                    self.assertEqual(self.ended_after(60) - ready, 40)
                    self.assertEqual((model.event_sets, model.timeouts), (1, 1))

    def test_event_frame_dropped_in_idle_not_counted(self):
        # Link 0's event frame rises at step 0 and is dropped in idle at
        # step 10, while link 1's is pending from its rise at step 5. The
        # wait armed at step 12 is timed from link 1's rise alone, so it
        # ends at step 25, not 20.
        model = aligner.Aligner(event_timeout=20)
        arrivals = {10: {0: frame(1, event=True)}, 14: {0: frame(2, event=True)},
                    16: {1: frame(3, event=True)}}
        trace = self.run_steps(model, 40, arrivals, events=(12,),
                               ready=lambda cycle: (cycle <= 10 or cycle == 14, 5 <= cycle <= 16, False, False))
        self.assertEqual(trace[12][1], 7)
        self.assertEqual(self.idle_after(trace, 12), 25)
        self.assertEqual(model.timeouts, 1)
        self.assertEqual(trace[11][0], aligner.IDLE)
        self.assertEqual(trace[11][2][:2], [[], [6]])

    def test_third_event_frame_aged_from_take(self):
        # Link 0 shows three event frames ahead of their arrival, rising at
        # steps 0, 3 and 6. The aligner keeps the ages of only the first two
        # pending frames of a link, so the third's rise is not timed. Its
        # age starts from 0 at step 10, where the first is dropped and it
        # becomes the second. The wait armed at step 14 counts from there
        # and ends at step 30, 4 steps later than a count from the third's
        # own rise would.
        model = aligner.Aligner(event_timeout=20)
        arrivals = {10: {0: frame(1, event=True)}, 12: {0: frame(2, event=True)},
                    16: {0: frame(3, event=True)}}
        shown = {0, 1, 3, 4} | set(range(6, 17))
        trace = self.run_steps(model, 40, arrivals, events=(14,),
                               ready=lambda cycle: (cycle in shown, False, False, False))
        self.assertEqual(trace[14][1], 4)
        self.assertEqual(self.idle_after(trace, 14), 30)
        self.assertEqual(model.timeouts, 1)
        self.assertEqual([trace[cycle][2][0] for cycle in (9, 10, 11, 12, 14)],
                         [[9, 6], [7, 0], [8, 1], [2], [4]])

    def test_age_held_at_limit(self):
        # Link 0's event frame rises 700 steps before the arming. Its age
        # stops at 511, the counter starts there and counts on, so with
        # EVENT_TIMEOUT = 520 the wait ends 9 steps after the arming rather
        # than at the first hold.
        model = aligner.Aligner(event_timeout=520)
        trace = self.run_steps(model, 720, {702: {0: frame(1, event=True)}}, events=(700,),
                               ready=lambda cycle: (cycle <= 702, False, False, False))
        self.assertEqual(trace[700][1], 511)
        self.assertEqual(self.idle_after(trace, 700), 709)
        self.assertEqual(model.timeouts, 1)
        self.assertEqual([trace[cycle][2][0] for cycle in (510, 511, 699)], [[510], [511], [511]])

    # FIFO of a disabled link

    def test_disabled_link_fifo_empty_at_release(self):
        streams = self.streams(15)
        streams[3] = []
        model = aligner.Aligner(link_disable=0b1000)
        out, offered = self.drive(model, streams, 300, periods=(3, 4, 5, 3))
        self.assertEqual(offered[3], 0)
        self.assertEqual(len(out), offered[2] - 5)
        expected = aligner.expected_sample_sets(streams, excluded=0b1000)
        self.assertEqual([(sample, first) for _, sample, first in out], expected[:len(out)])
        self.assertTrue(model.ready(3))

    def test_disabled_link_fifo_full_at_release(self):
        model = aligner.Aligner()
        events = [frame(10 + link, event=True) for link in range(4)]
        self.assertEqual(model.step(events, tx_event=True), (aligner.sample_data(events, False), True))
        for index in range(4):
            self.assertIsNone(model.step((None, None, None, frame(20 + index))))
        self.assertFalse(model.ready(3))

        model.link_disable = 0b1000
        events = [frame(30 + link, event=True) for link in range(3)] + [None]
        sample, first = model.step(events, tx_event=True)
        self.assertTrue(first)
        self.assertEqual([field(sample, link) for link in range(4)], [30, 31, 32, 0])
        self.assertEqual(len(model.fifos[3]), 0)
        self.assertEqual(model.dropped_frames, 0)
        self.assertEqual(model.event_sets, 2)

    def test_link_enabled_again_with_frames_in_fifo(self):
        model = aligner.Aligner(link_disable=0b1000)
        events = [frame(10 + link, event=True) for link in range(3)] + [frame(13)]
        sample, first = model.step(events, tx_event=True)
        self.assertEqual([field(sample, link) for link in range(4)], [10, 11, 12, 0])

        model.link_disable = 0
        sample, first = model.step([frame(20 + link) for link in range(4)])
        self.assertEqual([field(sample, link) for link in range(4)], [20, 21, 22, 0])
        self.assertEqual(model.excluded, 0b1000)
        self.assertEqual(model.dropped_frames, 0)

        self.assertIsNone(model.step((None, None, None, frame(33)), tx_event=True))
        self.assertEqual(model.excluded, 0)
        self.assertEqual(model.dropped_frames, 1)
        self.assertIsNone(model.step((None, None, None, frame(43, event=True))))
        self.assertEqual(model.holding, [False, False, False, True])
        sample, first = model.step([frame(40 + link, event=True) for link in range(3)] + [None])
        self.assertTrue(first)
        self.assertEqual([field(sample, link) for link in range(4)], [40, 41, 42, 43])
        self.assertEqual(model.dropped_frames, 1)
        self.assertEqual(model.event_sets, 2)


if __name__ == "__main__":
    unittest.main()
