# ============================================================================
# receiver.py
# Reference receiver: lock, descramble, deskew, decode, frames
# ============================================================================

from . import link, rs

CONTROL_CODES = {link.CODE_AM: link.AM, link.CODE_IDLE: link.IDLE,
                 link.CODE_EVENT: link.EVENT, link.CODE_PAD: link.PAD}


class LaneReceiver:
    """Block lock, descrambler and control decode of one lane."""

    def __init__(self):
        self.bits = 0
        self.count = 0
        self.locked = False
        self.valid_run = 0
        self.window = 0
        self.invalid = 0
        self.descrambler = link.Descrambler()
        self.items = []
        self.lock_losses = 0
        self.header_errors = 0
        self.word_index = 0

    def push(self, word):
        self.bits |= word << self.count
        self.count += 32
        self.word_index += 1
        while self.count >= 66:
            self._block()

    def _consume(self, width):
        self.bits >>= width
        self.count -= width

    def _block(self):
        first = self.bits & 1
        second = (self.bits >> 1) & 1
        scrambled = (self.bits >> 2) & ((1 << 64) - 1)
        valid = first != second
        if not self.locked:
            if not valid:
                self.valid_run = 0
                self._consume(1)
                return
            self.descrambler.descramble(scrambled)
            self._consume(66)
            self.valid_run += 1
            if self.valid_run == 64:
                self.locked = True
                self.window = 0
                self.invalid = 0
                self.items.append(("lock", self.word_index))
            return

        payload = self.descrambler.descramble(scrambled)
        self._consume(66)
        self.window += 1
        kind = link.DATA
        if not valid:
            self.invalid += 1
            self.header_errors += 1
        elif (first, second) == link.HEADER_CONTROL:
            kind = CONTROL_CODES.get(payload & 0xFF, link.DATA)
        if kind == link.AM:
            self.items.append((link.AM, (payload >> 8) & 0xFF, (payload >> 16) & 0xFF, self.word_index))
        elif kind in (link.EVENT, link.PAD):
            self.items.append((kind, self.word_index))
        elif kind == link.DATA:
            self.items.append((link.DATA, payload, self.word_index))
        if self.invalid >= 16:
            self.locked = False
            self.valid_run = 0
            self.lock_losses += 1
            self.items.append(("lost", self.word_index))
        elif self.window == 64:
            self.window = 0
            self.invalid = 0


class CodewordStream:
    """Merged blocks to codewords, decode and frame assembly."""

    def __init__(self, correction_limit=False):
        self.correction_limit = correction_limit
        self.frames = []
        self.codewords = 0
        self.uncorrectable = 0
        self.corrected = 0
        self.frame_blocks = []
        self.frame_error = False
        self.frame_event = False
        self.event_waiting = False
        self.event_deferred = False

    def restart(self):
        self.frame_blocks = []
        self.frame_error = False
        self.event_waiting = False

    def codeword(self, blocks, am_first):
        """blocks: 31 tuples (payload, event_before, pad_before)."""
        if am_first:
            self.restart()
        symbols = []
        for payload, _, _ in blocks:
            symbols.extend(link.symbols_of(payload))
        result = rs.decode(symbols, self.correction_limit)
        self.codewords += 1
        if result.failed:
            self.uncorrectable += 1
        else:
            self.corrected += len(result.errors)
        padded = False
        for b in range(link.PAYLOAD_BLOCKS):
            _, event_before, pad_before = blocks[b]
            if pad_before:
                padded = True
            if event_before or self.event_deferred:
                # a new frame starts at the marked block
                self.event_waiting = True
                self.event_deferred = False
                self.frame_blocks = []
            if padded:
                continue
            if not self.frame_blocks:
                self.frame_event = self.event_waiting
                self.event_waiting = False
                self.frame_error = False
            self.frame_blocks.append(link.block_of(result.symbols[8 * b:8 * b + 8]))
            self.frame_error = self.frame_error or result.failed
            if len(self.frame_blocks) == 3:
                data = self.frame_blocks[0] | (self.frame_blocks[1] << 64) | (self.frame_blocks[2] << 128)
                self.frames.append((data, self.frame_event, self.frame_error))
                self.frame_blocks = []
        if padded:
            self.frame_blocks = []
        # a mark on a parity block moves to the next payload block
        if any(event_before for _, event_before, _ in blocks[link.PAYLOAD_BLOCKS:]):
            self.event_deferred = True


def merge(lane_items, correction_limit=False):
    """Pairs markers of equal count and merges the two lanes into codewords.

    Returns the CodewordStream and the number of restarts. Timing (AM age,
    SRAM depth) is not modelled: the first marker pair of equal count is used.
    """
    stream = CodewordStream(correction_limit)
    queues = [[item for item in items if item[0] in (link.DATA, link.AM, link.EVENT, link.PAD, "lost")]
              for items in lane_items]
    pointers = [0, 0]
    restarts = 0

    def next_am(lane, start):
        for i in range(start, len(queues[lane])):
            if queues[lane][i][0] == link.AM:
                return i
        return None

    while True:
        # pairing
        first = [next_am(0, pointers[0]), next_am(1, pointers[1])]
        if first[0] is None or first[1] is None:
            return stream, restarts
        count = [queues[0][first[0]][2], queues[1][first[1]][2]]
        if count[0] != count[1]:
            lagging = 0 if (count[0] - count[1]) & 0x80 else 1
            pointers[lagging] = first[lagging] + 1
            continue
        pointers = [first[0] + 1, first[1] + 1]

        # aligned
        blocks = []
        am_first = True
        event_before = False
        pad_before = False
        lane_counts = [0, 0]
        turn = 0
        failed = False
        while True:
            if pointers[0] >= len(queues[0]) or pointers[1] >= len(queues[1]):
                return stream, restarts
            item = queues[turn][pointers[turn]]
            if item[0] == "lost":
                failed = True
                break
            if item[0] == link.DATA:
                blocks.append((item[1], event_before, pad_before))
                event_before = False
                pad_before = False
                lane_counts[turn] += 1
                pointers[turn] += 1
                turn ^= 1
                if len(blocks) == link.BLOCKS_PER_CODEWORD:
                    stream.codeword(blocks, am_first)
                    blocks = []
                    am_first = False
                continue
            other = queues[turn ^ 1][pointers[turn ^ 1]]
            if item[0] == link.AM:
                if turn != 0 or other[0] != link.AM or other[2] != item[2] \
                        or lane_counts != [link.LANE_DATA_BLOCKS_PER_AM] * 2:
                    failed = True
                    break
                pointers = [pointers[0] + 1, pointers[1] + 1]
                lane_counts = [0, 0]
                blocks = []
                am_first = True
                continue
            # EVENT on one lane, with IDLE (dropped) on the other: it marks the
            # next block of its own lane, and nothing is reported
            if item[0] == link.EVENT and not (turn == 0 and other[0] == link.EVENT):
                event_before = True
                pointers[turn] += 1
                continue
            # EVENT or PAD, sent on both lanes at a slot boundary
            if turn != 0 or other[0] != item[0]:
                failed = True
                break
            if item[0] == link.EVENT:
                event_before = True
            else:
                pad_before = True
            pointers = [pointers[0] + 1, pointers[1] + 1]
        if failed:
            restarts += 1
            pointers = [pointers[0] + 1, pointers[1] + 1]


def receive(words, correction_limit=False):
    """words: list of (lane0, lane1) per cycle. Returns (frames, lanes, stream)."""
    lanes = [LaneReceiver(), LaneReceiver()]
    for word0, word1 in words:
        lanes[0].push(word0)
        lanes[1].push(word1)
    stream, restarts = merge([lanes[0].items, lanes[1].items], correction_limit)
    stream.restarts = restarts
    return stream.frames, lanes, stream
