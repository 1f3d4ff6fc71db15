# ============================================================================
# aligner.py
# Transmit-event aligner and sample sets of the top
# ============================================================================

from collections import deque

LINKS = 4
ALL_LINKS = (1 << LINKS) - 1
CHANNELS_PER_LINK = 16
FRAME_BITS = 192
AGE_LIMIT = 511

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


def sample_data(frames, blanking, excluded=0):
    """768-bit sample word from one frame per link, link 0 in bits 191:0.
    A link whose bit is set in excluded gives zero channels, its frame may
    be None."""
    value = 0
    for link, frame in enumerate(frames):
        if not excluded >> link & 1:
            value |= blank(frame, blanking) << (FRAME_BITS * link)
    return value


def channel(sample, index):
    return (sample >> (12 * index)) & 0xFFF


def expected_sample_sets(link_frames, blanking=False, excluded=0):
    """Sample sets after one event with steady links: each link's stream
    from its first event frame, zipped. link_frames: per link, a list of
    (data, event, error). Links set in excluded are left out and give zero
    channels. Returns [(sample_data, first)]."""
    starts = []
    for link, frames in enumerate(link_frames):
        if excluded >> link & 1:
            starts.append(None)
            continue
        start = next((i for i, frame in enumerate(frames) if frame[1]), None)
        if start is None:
            return []
        starts.append(start)
    inside = [link for link, start in enumerate(starts) if start is not None]
    if not inside:
        return []
    count = min(len(link_frames[link]) - starts[link] for link in inside)
    sets = []
    for k in range(count):
        heads = [None if start is None else frames[start + k] for frames, start in zip(link_frames, starts)]
        sets.append((sample_data(heads, blanking, excluded), k == 0))
    return sets


class Aligner:
    """Frame-level model of the aligner, one call of step() per core cycle.

    Frames arrive in per-link FIFOs. Within a cycle the order is: link
    faults, tx_event, arrivals, then the state's action. The cycle timing of
    the RTL may differ, the sequence of sample sets and the counters do not.
    A step's tx_event arms the aligner in that step: the pin's sampling
    register, the two slice stages and the aligner's input register are
    left out.

    link_disable is CONTROL bits 7:4 as the aligner sees it, bit L for link
    L. A value set between steps applies from the next step. excluded is
    the active-link mask register read as ALIGN_STATUS bits 11:8, and
    mask_active its flag that the mask holds a link. The mask loads from
    link_disable at the end of each step whose action runs in idle, and at
    each arming, in time for the armed action of that step. A link outside
    the mask drops every frame without counting it, is never waited for and
    gives zero channels. Construction is the core reset; the model has no
    BIST hold.

    event_ready is each partition's event_ready as the aligner sees it,
    after its two registers. With no frames waiting ahead, a link shows it
    in the step in which its event frame arrives, and a backlog makes it
    earlier. Each rise is one event frame of the link, and the link's event
    frames are taken from its FIFO head in the order of their rises. An
    event frame is pending from its rise up to the step that takes an event
    frame of the link, dropped or in a set, or that sees a fault of the
    link, which clears all the aligner keeps for that link. event_ready
    falling in between does not end it, because the partition drops it for
    some cycles when a further event codeword is decoded while the first
    event frame waits. An event frame in the FIFO without a rise of its own
    (one whose rise the partition merged into a later one, or one offered
    with event_ready left at 0) is pending until it is taken.

    A pending event frame's age is 0 in the step of its rise and counts up
    to 511. Only the first two pending event frames of a link keep their
    ages. When the first is taken, the second's age passes on. A third
    pending frame with a rise starts from 0 at the take that makes it the
    second, and one without a rise starts from 0 when it becomes the first.
    The time-out counter is 0 outside armed. An arming loads it with the
    largest age of the first pending event frames of the links inside the
    new mask, or 0 if none is pending, and it counts each further armed
    step once one of them is pending or the count is not 0. The counter is
    not held at 511, so EVENT_TIMEOUT above 511 still times out. The
    time-out needs a holding link inside the mask.
    """

    def __init__(self, fifo_depth=4, event_timeout=160, blanking=False, link_disable=0):
        self.fifo_depth = fifo_depth
        self.event_timeout = event_timeout
        self.blanking = blanking
        self.link_disable = link_disable
        self.excluded = 0
        self.mask_active = True
        self.fifos = [deque() for _ in range(LINKS)]
        self.state = IDLE
        self.holding = [False] * LINKS
        self.timer = 0
        self.counting = False

        # Pending event frames per link as [rise seen, age], age None where
        # it is not kept
        self.event_frames = [[] for _ in range(LINKS)]
        self.last_ready = [False] * LINKS
        self.taken = [0] * LINKS
        self.event_sets = 0
        self.timeouts = 0
        self.align_losses = 0
        self.dropped_frames = 0
        self.irq_status = 0

    def ready(self, link):
        return len(self.fifos[link]) < self.fifo_depth

    def inside(self):
        """Links in the active-link mask."""
        return [link for link in range(LINKS) if not self.excluded >> link & 1]

    def ages(self, link):
        """Kept ages of the link's first two pending event frames."""
        return [age for _, age in self.event_frames[link][:2] if age is not None]

    def step(self, arrivals=(None,) * LINKS, link_faults=(False,) * LINKS, tx_event=False,
             event_ready=(False,) * LINKS):
        """arrivals: per link a (data, event, error) frame or None.
        Returns (sample_data, first) when a sample set leaves, else None."""
        self.taken = [0] * LINKS

        # Ages and rises
        for link, frames in enumerate(self.event_frames):
            for entry in frames[:2]:
                if entry[1] is not None:
                    entry[1] = min(entry[1] + 1, AGE_LIMIT)
            if event_ready[link] and not self.last_ready[link]:
                frames.append([True, 0 if len(frames) < 2 else None])
        self.last_ready = list(event_ready)

        result = self._decide(arrivals, link_faults, tx_event)

        # Takes and faults
        for link, frames in enumerate(self.event_frames):
            if link_faults[link]:
                frames.clear()
                self._fifo_event_frames(link)
            else:
                del frames[:self.taken[link]]
            if frames and frames[0][1] is None:
                frames[0][1] = 0
            if len(frames) > 1 and frames[1][0] and frames[1][1] is None:
                frames[1][1] = 0
        return result

    def _decide(self, arrivals, link_faults, tx_event):
        faults = sum(1 << link for link, fault in enumerate(link_faults) if fault)
        if faults & ~self.link_disable:
            self.irq_status |= IRQ_LINK_FAULT
        if faults & ~self.excluded:
            if self.state != IDLE:
                if self.state == ALIGNED:
                    self.align_losses += 1
                self.irq_status |= IRQ_ALIGNMENT_LOST
                self.state = IDLE
        arming = tx_event and self.state != ARMED and self.link_disable != ALL_LINKS
        if arming:
            self.state = ARMED
            self.holding = [False] * LINKS
            self._load_mask()

        for link, frame in enumerate(arrivals):
            if frame is not None:
                if not self.ready(link):
                    raise RuntimeError("frame offered to a full FIFO on link %d" % link)
                self.fifos[link].append(frame)
                self._fifo_event_frames(link)

        # Drops outside the mask
        for link in range(LINKS):
            if self.excluded >> link & 1:
                self._drop(link)

        if self.state == IDLE:
            for link in range(LINKS):
                self.dropped_frames += self._drop(link)
            self.timer = 0
            self._load_mask()
            return None

        links = self.inside()
        result = None

        if self.state == ARMED:
            for link, fifo in enumerate(self.fifos):
                while fifo and not self.holding[link]:
                    if fifo[0][1]:
                        self.holding[link] = True
                    else:
                        fifo.popleft()
                        self.dropped_frames += 1
            if self.mask_active and all(self.holding[link] for link in links):
                self.state = ALIGNED
                self.event_sets += 1
                self.irq_status |= IRQ_ALIGNED
                result = self._pop(True)
            else:
                self._count(arming)
                if any(self.holding[link] for link in links) and self.timer >= self.event_timeout:
                    self.state = IDLE
                    self.timeouts += 1
                    self.irq_status |= IRQ_TIMEOUT
                return None
        elif self.mask_active and all(self.fifos[link] for link in links):
            result = self._pop(False)

        self.timer = 0
        return result

    def pending(self):
        """Links inside the mask with a pending event frame."""
        return [link for link in self.inside() if self.event_frames[link]]

    def _count(self, arming):
        ages = [self.event_frames[link][0][1] for link in self.pending()]
        if arming:
            self.timer = max(ages, default=0)
            self.counting = False
        elif self.counting or self.timer:
            self.timer += 1
        self.counting = self.counting or bool(ages)

    def _fifo_event_frames(self, link):
        frames = self.event_frames[link]
        waiting = sum(frame[1] for frame in self.fifos[link])
        while len(frames) < waiting:
            frames.append([False, None if frames else 0])

    def _load_mask(self):
        self.excluded = self.link_disable
        self.mask_active = self.link_disable != ALL_LINKS

    def _drop(self, link):
        fifo = self.fifos[link]
        count = len(fifo)
        self.taken[link] += sum(frame[1] for frame in fifo)
        fifo.clear()
        return count

    def _pop(self, first):
        heads = [None if self.excluded >> link & 1 else fifo.popleft()
                 for link, fifo in enumerate(self.fifos)]
        for link, head in enumerate(heads):
            if head is not None and head[1]:
                self.taken[link] += 1
        return sample_data(heads, self.blanking, self.excluded), first
