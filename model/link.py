# ============================================================================
# link.py
# Probe transmitter: codewords, frames, lanes, line bits
# ============================================================================

import random

from . import rs

HEADER_DATA = (0, 1)
HEADER_CONTROL = (1, 0)

CODE_AM = 0x78
CODE_IDLE = 0x1E
CODE_EVENT = 0xE1
CODE_PAD = 0x87

DATA = "data"
AM = "am"
EVENT = "event"
PAD = "pad"
IDLE = "idle"

BLOCKS_PER_CODEWORD = 31
PAYLOAD_BLOCKS = 29
DATA_BLOCKS_PER_AM = 1488
LANE_DATA_BLOCKS_PER_AM = 744


class Block:
    __slots__ = ("header", "payload", "kind", "codeword", "position")

    def __init__(self, header, payload, kind, codeword=-1, position=0):
        self.header = header
        self.payload = payload
        self.kind = kind
        self.codeword = codeword
        self.position = position

    def copy(self):
        return Block(self.header, self.payload, self.kind, self.codeword, self.position)


def control(kind, code, rest=0):
    return Block(HEADER_CONTROL, code | (rest << 8), kind)


class Frame:
    """One frame as the partition must deliver it."""

    def __init__(self, index, sent, event, period, period_first):
        self.index = index
        self.sent = sent
        self.data = None
        self.event = event
        self.error = False
        self.period = period
        self.period_first = period_first
        self.codewords = []
        self.positions = []
        self.latency_codeword = -1
        self.unreliable = False

    def key(self):
        return (self.data, self.event, self.error)


# ----------------------------------------------------------------------------
# Scrambler x^58 + x^39 + 1
# ----------------------------------------------------------------------------

class Scrambler:
    def __init__(self, state):
        # bit i of state is s[n-1-i]
        self.state = state & ((1 << 58) - 1)

    def scramble(self, payload):
        out = 0
        state = self.state
        for i in range(64):
            bit = ((payload >> i) & 1) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
            state = ((state << 1) | bit) & ((1 << 58) - 1)
            out |= bit << i
        self.state = state
        return out


class Descrambler:
    def __init__(self):
        self.state = 0

    def descramble(self, scrambled):
        out = 0
        state = self.state
        for i in range(64):
            bit = (scrambled >> i) & 1
            out |= (bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)) << i
            state = ((state << 1) | bit) & ((1 << 58) - 1)
        self.state = state
        return out


# ----------------------------------------------------------------------------
# Lane line: blocks to 32-bit words
# ----------------------------------------------------------------------------

class Line:
    def __init__(self, scrambler_seed):
        self.scrambler = Scrambler(scrambler_seed)
        self.bits = 0
        self.count = 0
        self.sent = 0

    def append_bits(self, value, width):
        self.bits |= value << self.count
        self.count += width
        self.sent += width

    def append_block(self, header, payload):
        scrambled = self.scrambler.scramble(payload)
        self.append_bits(header[0] | (header[1] << 1) | (scrambled << 2), 66)

    def take_word(self):
        word = self.bits & 0xFFFFFFFF
        self.bits >>= 32
        self.count -= 32
        return word


# ----------------------------------------------------------------------------
# Transmitter, one per link
# ----------------------------------------------------------------------------

class Transmitter:
    """Cycle-by-cycle transmitter, same placement rules as the bench's."""

    def __init__(self, link_id=0, seed=1, lead_blocks=200, lane_delay_blocks=(0, 0),
                 lane_bit_offset=(0, 0), first_marker_count=0, errors_per_codeword=0,
                 uncorrectable_every=0, uncorrectable_errors=12, correction_limit=False):
        self.link_id = link_id
        self.correction_limit = correction_limit
        self.random = random.Random(seed)
        self.errors_per_codeword = errors_per_codeword
        self.uncorrectable_every = uncorrectable_every
        self.uncorrectable_errors = uncorrectable_errors
        self.codeword_errors = []

        self.frames = []
        self.codeword_ready_step = {}
        self.codeword_results = {}
        self.step_count = 0
        self.codewords_sent = 0
        self.uncorrectable_sent = 0
        self.symbols_corrected = 0
        self.events_sent = 0
        self.pads_sent = 0
        self.ams_sent = 0
        self.header_errors_sent = 0

        self.lines = [Line(self.random.getrandbits(58)) for _ in range(2)]
        self.queues = [[], []]
        self.lead_left = lead_blocks
        self.data_blocks = DATA_BLOCKS_PER_AM
        self.marker_count = (first_marker_count - 1) & 0xFF
        self.period = -1
        self.codeword_in_period = 0
        self.codeword_id = 0
        self.block_in_codeword = 0
        self.payload_since_restart = 0
        self.event_pending = False
        self.event_lane = None
        self.event_armed = False
        self.pause_pending = False
        self.paused = False
        self.padding = False
        self.disturbed = False

        self.payload = [0] * BLOCKS_PER_CODEWORD
        self.error_pattern = [0] * rs.N
        self.open_frames = []
        self.building = None
        self.frame_index = 0

        self.lock_loss_left = [0, 0]
        self.data_header_errors = [0, 0]
        self.control_header_errors = [0, 0]
        self.dropped_blocks = [0, 0]
        self.am_lane_errors = [0, 0]
        self.am_count_errors = [0, 0]

        for lane in range(2):
            for _ in range(lane_bit_offset[lane]):
                self.lines[lane].append_bits(self.random.getrandbits(1), 1)
            for _ in range(lane_delay_blocks[lane]):
                self.queues[lane].append(control(IDLE, CODE_IDLE))

    # requests
    def send_event(self, lane=None):
        """lane 0 or 1 sends the EVENT on that lane alone, with IDLE on the
        other lane of its slot (a lane fault)."""
        self.event_pending = True
        self.event_lane = lane

    def pause(self):
        self.pause_pending = True

    def resume(self):
        self.pause_pending = False
        self.paused = False

    def lock_loss(self, lane, blocks=40):
        self.lock_loss_left[lane] += blocks

    def header_error(self, lane, control_block=False):
        if control_block:
            self.control_header_errors[lane] += 1
        else:
            self.data_header_errors[lane] += 1

    def drop_data_block(self, lane):
        self.dropped_blocks[lane] += 1

    def am_lane_error(self, lane):
        self.am_lane_errors[lane] += 1

    def am_count_error(self, lane):
        self.am_count_errors[lane] += 1

    def queue_codeword_errors(self, count):
        self.codeword_errors.append(count)

    # one core cycle
    def step(self):
        for lane in range(2):
            line = self.lines[lane]
            while line.count < 32:
                if not self.queues[lane]:
                    self._next_slot()
                else:
                    self._send_block(lane, self.queues[lane].pop(0))
        words = (self.lines[0].take_word(), self.lines[1].take_word())
        self.step_count += 1
        return words

    def run(self, steps):
        return [self.step() for _ in range(steps)]

    # line side
    def _send_block(self, lane, block):
        header = block.header
        if block.kind == DATA and self.data_header_errors[lane] > 0:
            header = (1, header[1])
            self.data_header_errors[lane] -= 1
            self.header_errors_sent += 1
        if self.lock_loss_left[lane] > 0:
            header = (0, 0)
            self.lock_loss_left[lane] -= 1
        line = self.lines[lane]
        line.append_block(header, block.payload)
        if block.kind == DATA and block.position >= PAYLOAD_BLOCKS:
            ready = (line.sent - 1) // 32
            previous = self.codeword_ready_step.get(block.codeword, -1)
            self.codeword_ready_step[block.codeword] = max(previous, ready)

    # link side
    def _push_both(self, block):
        self.queues[0].append(block)
        self.queues[1].append(block.copy())

    def _next_slot(self):
        if self.lead_left > 0:
            self.lead_left -= 1
            self._push_both(control(IDLE, CODE_IDLE))
            return
        if self.data_blocks == DATA_BLOCKS_PER_AM:
            self._send_am()
            return
        if self.paused:
            self._push_both(control(IDLE, CODE_IDLE))
            return

        # controls only between frames at a slot boundary, never before parity
        if (self.block_in_codeword < PAYLOAD_BLOCKS and self.payload_since_restart % 3 == 0
                and not self.padding):
            if self.event_pending and self.event_lane != 1:
                self._send_event()
                return
            if self.pause_pending and self.block_in_codeword > 0 and self.codeword_in_period % 6 == 5:
                self.padding = True
                self.pads_sent += 1
                self._send_control(PAD, CODE_PAD)
                return

        # EVENT on lane 1 alone: the receiver marks lane 1's next block, so the
        # slot goes one block ahead of a frame boundary and both blocks of the
        # next slot must be payload
        if (self.event_pending and self.event_lane == 1 and self.block_in_codeword < PAYLOAD_BLOCKS - 1
                and self.payload_since_restart % 3 == 2 and not self.padding):
            self._send_event()
            return

        for lane in range(2):
            block = self._next_data_block()
            if self.dropped_blocks[lane] > 0:
                self.dropped_blocks[lane] -= 1
                self._mark_disturbed(block.codeword)
                continue
            self.queues[lane].append(block)

    def _send_event(self):
        self.event_pending = False
        self.event_armed = True
        self.events_sent += 1
        if self.event_lane is None:
            self._send_control(EVENT, CODE_EVENT)
        else:
            self.queues[self.event_lane].append(control(EVENT, CODE_EVENT))
            self.queues[1 - self.event_lane].append(control(IDLE, CODE_IDLE))
        self.event_lane = None

    def _send_control(self, kind, code, rest=(0, 0)):
        for lane in range(2):
            block = control(kind, code, rest[lane])
            if self.control_header_errors[lane] > 0:
                self.control_header_errors[lane] -= 1
                self.header_errors_sent += 1
                block.header = (1, 1)
                self._mark_disturbed(self.codeword_id)
            self.queues[lane].append(block)

    def _send_am(self):
        self.data_blocks = 0
        self.marker_count = (self.marker_count + 1) & 0xFF
        self.period += 1
        self.ams_sent += 1
        self.codeword_in_period = 0
        self.block_in_codeword = 0
        self.payload_since_restart = 0
        self.disturbed = False
        rest = []
        for lane in range(2):
            lane_number = 2 * self.link_id + lane
            count = self.marker_count
            if self.am_lane_errors[lane] > 0:
                self.am_lane_errors[lane] -= 1
                lane_number ^= 0x40
            if self.am_count_errors[lane] > 0:
                self.am_count_errors[lane] -= 1
                count ^= 0x80
            rest.append(lane_number | (count << 8))
        self._send_control(AM, CODE_AM, rest)

    def _mark_disturbed(self, codeword):
        self.disturbed = True
        for frame in self.open_frames:
            if any(c >= codeword for c in frame.codewords):
                frame.unreliable = True
        if self.building is not None:
            self.building.unreliable = True

    def _begin_codeword(self):
        if self.codeword_errors:
            count = self.codeword_errors.pop(0)
        elif self.uncorrectable_every and self.codeword_id % self.uncorrectable_every == self.uncorrectable_every - 1:
            count = self.uncorrectable_errors
        else:
            count = self.errors_per_codeword
        count = min(count, rs.N)
        self.error_pattern = [0] * rs.N
        for position in self.random.sample(range(rs.N), count):
            self.error_pattern[position] = self.random.randrange(1, 256)

    def _next_data_block(self):
        if self.block_in_codeword == 0:
            self._begin_codeword()
        position = self.block_in_codeword
        if position < PAYLOAD_BLOCKS:
            if self.padding:
                value = 0
            else:
                value = self._frame_block(position)
                self.payload_since_restart += 1
            self.payload[position] = value
        elif position == PAYLOAD_BLOCKS:
            self._encode()
        value = self.payload[position]
        errors = 0
        for k in range(8):
            errors |= self.error_pattern[8 * position + k] << (8 * k)
        block = Block(HEADER_DATA, value ^ errors, DATA, self.codeword_id, position)
        self.data_blocks += 1
        self.block_in_codeword += 1
        if self.block_in_codeword == BLOCKS_PER_CODEWORD:
            self._end_codeword()
        return block

    def _frame_block(self, position):
        if self.building is None:
            self.building = Frame(self.frame_index, self.random.getrandbits(192), self.event_armed,
                                  self.period, self.codeword_in_period == 0 and position == 0)
            self.building.unreliable = self.disturbed
            self.frame_index += 1
            self.event_armed = False
        frame = self.building
        k = len(frame.codewords)
        frame.codewords.append(self.codeword_id)
        frame.positions.append(position)
        if position == 0:
            frame.latency_codeword = self.codeword_id
        if len(frame.codewords) == 3:
            self.open_frames.append(frame)
            self.building = None
        return (frame.sent >> (64 * k)) & ((1 << 64) - 1)

    def _encode(self):
        message = []
        for b in range(PAYLOAD_BLOCKS):
            message.extend(symbols_of(self.payload[b]))
        codeword = rs.encode(message)
        for b in range(PAYLOAD_BLOCKS, BLOCKS_PER_CODEWORD):
            self.payload[b] = block_of(codeword[8 * b:8 * b + 8])

    def _end_codeword(self):
        received = []
        for b in range(BLOCKS_PER_CODEWORD):
            received.extend(symbols_of(self.payload[b]))
        received = [s ^ e for s, e in zip(received, self.error_pattern)]
        result = rs.decode(received, self.correction_limit)
        blocks = [block_of(result.symbols[8 * b:8 * b + 8]) for b in range(PAYLOAD_BLOCKS)]
        self.codeword_results[self.codeword_id] = (blocks, result.failed)
        self.codewords_sent += 1
        if result.failed:
            self.uncorrectable_sent += 1
        else:
            self.symbols_corrected += len(result.errors)

        while self.open_frames and self.open_frames[0].codewords[2] <= self.codeword_id:
            self._finish_frame(self.open_frames.pop(0))

        if self.padding:
            self.padding = False
            self.payload_since_restart = 0
        if self.pause_pending and self.codeword_in_period % 6 == 5:
            self.paused = True
            self.pause_pending = False
        self.codeword_results.pop(self.codeword_id - 4, None)
        self.codeword_id += 1
        self.codeword_in_period += 1
        self.block_in_codeword = 0

    def _finish_frame(self, frame):
        data = 0
        for k, (codeword, position) in enumerate(zip(frame.codewords, frame.positions)):
            blocks, failed = self.codeword_results[codeword]
            data |= blocks[position] << (64 * k)
            frame.error = frame.error or failed
        frame.data = data
        self.frames.append(frame)


def symbols_of(block):
    return [(block >> (8 * k)) & 0xFF for k in range(8)]


def block_of(symbols):
    value = 0
    for k, symbol in enumerate(symbols):
        value |= symbol << (8 * k)
    return value
