# ============================================================================
# aligner.py
# Transmit-event aligner and sample sets of the top
# ============================================================================

from collections import deque

LINKS = 4
CHANNELS_PER_LINK = 16
FRAME_BITS = 192

IDLE = 0
ARMED = 1
ALIGNED = 2

IRQ_ALIGNED = 1 << 0
IRQ_TIMEOUT = 1 << 1
IRQ_ALIGNMENT_LOST = 1 << 2
IRQ_LINK_FAULT = 1 << 3


def blank(frame, blanking):
    data, _, error = frame
    return 0 if (blanking and error) else data


def sample_data(frames, blanking):
    """768-bit sample word from one frame per link, link 0 in bits 191:0."""
    value = 0
    for link, frame in enumerate(frames):
        value |= blank(frame, blanking) << (FRAME_BITS * link)
    return value


def channel(sample, index):
    return (sample >> (12 * index)) & 0xFFF


def expected_sample_sets(link_frames, blanking=False):
    """Sample sets after one event with steady links: each link's stream
    from its first event frame, zipped. link_frames: per link, a list of
    (data, event, error). Returns [(sample_data, first)]."""
    starts = []
    for frames in link_frames:
        start = next((i for i, frame in enumerate(frames) if frame[1]), None)
        if start is None:
            return []
        starts.append(start)
    count = min(len(frames) - start for frames, start in zip(link_frames, starts))
    sets = []
    for k in range(count):
        heads = [frames[start + k] for frames, start in zip(link_frames, starts)]
        sets.append((sample_data(heads, blanking), k == 0))
    return sets


class Aligner:
    """Frame-level model of the aligner, one call of step() per core cycle.

    Frames arrive in per-link FIFOs. Within a cycle the order is: link
    faults, tx_event, arrivals, then the state's action. The cycle timing of
    the RTL may differ, the sequence of sample sets and the counters do not.
    """

    def __init__(self, fifo_depth=4, event_timeout=160, blanking=False):
        self.fifo_depth = fifo_depth
        self.event_timeout = event_timeout
        self.blanking = blanking
        self.fifos = [deque() for _ in range(LINKS)]
        self.state = IDLE
        self.holding = [False] * LINKS
        self.timer = None
        self.event_sets = 0
        self.timeouts = 0
        self.align_losses = 0
        self.dropped_frames = 0
        self.irq_status = 0

    def ready(self, link):
        return len(self.fifos[link]) < self.fifo_depth

    def step(self, arrivals=(None,) * LINKS, link_faults=(False,) * LINKS, tx_event=False):
        """arrivals: per link a (data, event, error) frame or None.
        Returns (sample_data, first) when a sample set leaves, else None."""
        if any(link_faults):
            self.irq_status |= IRQ_LINK_FAULT
            if self.state != IDLE:
                if self.state == ALIGNED:
                    self.align_losses += 1
                self.irq_status |= IRQ_ALIGNMENT_LOST
                self.state = IDLE
        if tx_event and self.state != ARMED:
            self.state = ARMED
            self.holding = [False] * LINKS
            self.timer = None

        for link, frame in enumerate(arrivals):
            if frame is not None:
                if not self.ready(link):
                    raise RuntimeError("frame offered to a full FIFO on link %d" % link)
                self.fifos[link].append(frame)

        if self.state == IDLE:
            for fifo in self.fifos:
                self.dropped_frames += len(fifo)
                fifo.clear()
            return None

        if self.state == ARMED:
            for link, fifo in enumerate(self.fifos):
                while fifo and not self.holding[link]:
                    if fifo[0][1]:
                        self.holding[link] = True
                    else:
                        fifo.popleft()
                        self.dropped_frames += 1
            if all(self.holding):
                self.state = ALIGNED
                self.event_sets += 1
                self.irq_status |= IRQ_ALIGNED
                return self._pop(True)
            if any(self.holding):
                self.timer = 0 if self.timer is None else self.timer + 1
                if self.timer >= self.event_timeout:
                    self.state = IDLE
                    self.timeouts += 1
                    self.irq_status |= IRQ_TIMEOUT
            return None

        if all(self.fifos):
            return self._pop(False)
        return None

    def _pop(self, first):
        heads = [fifo.popleft() for fifo in self.fifos]
        return sample_data(heads, self.blanking), first
