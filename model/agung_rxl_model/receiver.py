"""Receive link partition, cycle by cycle."""

from dataclasses import dataclass, field

from .buffer import ReceiveBuffer
from .crc16 import crc_ok
from .flit import FLIT_BITS, LANES, decode, lanes_to_columns
from .scrambler import Descrambler
from .symbols import EOT, SEQUENCE_PERIOD, candidate, is_ts1, lowest_match, sequence_of

DOWN, TRAIN, RUN = 0, 1, 2

DOWN_CYCLES = 16
LOCK_MATCHES = 4
EOT_WORDS = 4
HUNT_WAIT = 3
HUNT_GOOD = 4
LOCKED_BAD = 4
HUNT_TIMEOUT = 512
ALL_LANES = (1 << LANES) - 1
FLIT_MASK = (1 << FLIT_BITS) - 1


@dataclass
class LinkConfig:
    """LCTRL fields of one link."""

    enable: bool = True
    retry_timeout: int = 0x1F
    train_timeout: int = 0x3F

    @property
    def retry_cycles(self):
        return (self.retry_timeout + 1) * 16

    @property
    def train_cycles(self):
        return (self.train_timeout + 1) * 256


@dataclass
class Accepted:
    """An accepted flit on its way to the switch."""

    value: int
    slot: int


@dataclass
class Outputs:
    """Partition outputs after one clock edge."""

    phy_lock: int = 0
    vs_flits: list = field(default_factory=list)
    ret_tokens: int = 0
    ret_rrp: int = 0xFF
    ret_accept: bool = False
    ret_retry: bool = False
    ret_train: bool = False
    err_lane: int = 0
    err_crc: int = 0


class Lane:
    """Descrambler and bit aligner of one lane."""

    def __init__(self):
        self.descrambler = Descrambler()
        self.clear()

    def clear(self):
        self.descrambler.clear()
        self.descrambled = 0
        self.older = 0
        self.symbol = 0
        self.locked = False
        self.offset = 0
        self.match_offset = None
        self.match_count = 0
        self.expected_sequence = 0
        self.eot_seen = False

    def step(self, captured):
        """One cycle, returning True on a lane error."""
        error = False
        window = (self.descrambled << 16) | self.older

        # Select the symbol, or search for the TS1 pattern
        if self.locked:
            self.symbol = candidate(window, self.offset)
            error = self._check_symbol(self.symbol)
        else:
            match = lowest_match(window)
            if match is not None and match == self.match_offset:
                self.match_count += 1
            else:
                self.match_count = 0 if match is None else 1
            self.match_offset = match
            if self.match_count == LOCK_MATCHES:
                self.locked = True
                self.offset = match
                self.symbol = candidate(window, match)
                self.expected_sequence = (sequence_of(self.symbol) + 1) % SEQUENCE_PERIOD

        # Descramble the captured word
        self.older = self.descrambled
        self.descrambled, check_failure = self.descrambler.step(captured)
        return error or check_failure

    def _check_symbol(self, symbol):
        if self.eot_seen:
            return False
        if symbol == EOT:
            self.eot_seen = True
            return False

        # Count against the expected number, so one bad symbol is one error
        good = is_ts1(symbol) and sequence_of(symbol) == self.expected_sequence
        self.expected_sequence = (self.expected_sequence + 1) % SEQUENCE_PERIOD
        return not good


class Deskew:
    """Deskew FIFOs of all lanes and the link's read pointer."""

    def __init__(self, depth):
        if depth < 3:
            raise ValueError("deskew depth below 3")
        self.depth = depth
        self.clear()

    def clear(self):
        self.fifo = [[0] * self.depth for _ in range(LANES)]
        self.armed = False
        self.started = [False] * LANES
        self.write_pointer = [0] * LANES
        self.written_after = [0] * LANES
        self.reading = False
        self.read_pointer = 0
        self.read_valid = False
        self.read_words = [0] * LANES

    def step(self, lanes):
        """One cycle, returning the mask of lanes that overflowed."""
        # Read before write, as flops do
        all_started = all(self.started)
        if all_started:
            self.reading = True
        if self.reading:
            self.read_words = [self.fifo[lane][self.read_pointer] for lane in range(LANES)]
            self.read_pointer = (self.read_pointer + 1) % self.depth
        self.read_valid = self.reading

        # Write from the aligned symbols
        overflow = 0
        if self.armed:
            for index, lane in enumerate(lanes):
                if self.started[index]:
                    address = self.write_pointer[index]
                    self.fifo[index][address] = lane.symbol
                    self.write_pointer[index] = (address + 1) % self.depth
                    self.written_after[index] += 1
                    if self.written_after[index] == self.depth - 1 and not all_started:
                        overflow |= 1 << index
                elif is_ts1(lane.symbol) and sequence_of(lane.symbol) == 0:
                    self.fifo[index][0] = lane.symbol
                    self.write_pointer[index] = 1 % self.depth
                    self.written_after[index] = 0
                    self.started[index] = True

        # Arm in the second half of the sequence period
        elif all(lane.locked and is_ts1(lane.symbol) and sequence_of(lane.symbol) >= 16 for lane in lanes):
            self.armed = True
        return overflow


class FlitAligner:
    """Hunt and lock on the flit boundary by header CRC."""

    OFF, HUNT, LOCKED = "off", "hunt", "locked"

    def __init__(self):
        self.clear()

    def clear(self):
        self.mode = self.OFF
        self.offset = 0
        self.offset_copy = 0
        self.wait = 0
        self.good = 0
        self.bad = 0
        self.hunt_cycles = 0

    def hunt(self, offset):
        """Start hunting at offset."""
        self.mode = self.HUNT
        self.hunt_cycles = 0
        self._try(offset)

    def _try(self, offset):
        self.offset = offset
        self.wait = HUNT_WAIT
        self.good = 0

    @property
    def locked(self):
        return self.mode == self.LOCKED

    def step(self, flags):
        """Take the registered CRC flags of both slots, returning 'locked', 'timeout' or None."""
        # Load the lane copies one cycle behind the master register
        self.offset_copy = self.offset

        if self.mode == self.LOCKED:
            self.bad = self.bad + 1 if flags == (False, False) else 0
            if self.bad == LOCKED_BAD:
                self.hunt(self.offset)
            return None
        if self.mode != self.HUNT:
            return None

        # Ignore results while the new offset passes through the pipeline
        self.hunt_cycles += 1
        if self.wait:
            self.wait -= 1
        elif flags == (True, True):
            self.good += 1
            if self.good == HUNT_GOOD:
                self.mode = self.LOCKED
                self.bad = 0
                return "locked"
        else:
            self._try((self.offset + 1) % 16)

        if self.hunt_cycles == HUNT_TIMEOUT:
            return "timeout"
        return None


class Sequence:
    """Expected FRP, retry-pending and the retry timer."""

    def __init__(self, use_mark=True):
        self.expected = 0
        self.retry_pending = False
        self.timer = 0
        # False drops the MARK condition, to show the retry chain it prevents
        self.use_mark = use_mark

    @property
    def last_accepted(self):
        return (self.expected - 1) & 0xFF

    def take(self, value, crc_pass):
        """Treat one flit by the first rule that applies: returns (accept, retry)."""
        if not crc_pass:
            return False, self._request()
        fields, _ = decode(value)
        if not fields.data:
            return False, False
        if fields.frp == self.expected and (fields.mark or not self.retry_pending or not self.use_mark):
            self.expected = (self.expected + 1) & 0xFF
            self.retry_pending = False
            return True, False
        return False, self._request()

    def _request(self):
        if self.retry_pending:
            return False
        self.retry_pending = True
        return True

    def tick(self, requested, limit):
        """Count one locked cycle, returning True when the time-out requests a retry."""
        if requested or not self.retry_pending:
            self.timer = 0
            return False
        self.timer += 1
        if self.timer == limit:
            self.timer = 0
            return True
        return False


class LinkReceiver:
    """One rxl_link partition: lanes, deskew, flit aligner, sequence and buffer."""

    def __init__(self, deskew_depth=8, config=None, use_mark=True):
        self.config = config or LinkConfig()
        self.use_mark = use_mark
        self.lanes = [Lane() for _ in range(LANES)]
        self.deskew = Deskew(deskew_depth)
        self.aligner = FlitAligner()
        self.reset()

    def reset(self):
        """Synchronous reset: down, empty buffer, no credits."""
        self.cycle = 0
        self.state = DOWN
        self.after_reset = True
        self.state_cycles = 0
        self.captured = [0] * LANES
        for lane in self.lanes:
            lane.clear()
        self.deskew.clear()
        self.aligner.clear()
        self.eot_run = 0
        self.read_older = [0] * LANES
        self.pair = 0
        self.flags = (False, False)
        self.accepted = []
        self.sequence = Sequence(self.use_mark)
        self.buffer = ReceiveBuffer()
        self.outputs = Outputs()

    # Report status as in LSTATUS
    @property
    def lane_lock(self):
        return sum(1 << index for index, lane in enumerate(self.lanes) if lane.locked)

    @property
    def flit_lock(self):
        return self.aligner.locked

    @property
    def flit_offset(self):
        return self.aligner.offset

    @property
    def retry_pending(self):
        return self.sequence.retry_pending

    def lstatus(self):
        return (self.state | int(self.flit_lock) << 2 | int(self.retry_pending) << 3
                | self.flit_offset << 4 | self.lane_lock << 16)

    def step(self, phy_words, credit_bits=0, retrain=False):
        """One lclk cycle with this cycle's phy_rxd, returning the outputs after the edge."""
        out = Outputs()
        run = self.state == RUN

        # Send to the switch against credits, cut-through when empty
        sent = self.buffer.step(self.accepted, credit_bits)
        out.vs_flits = sent
        out.ret_tokens = len(sent)

        # Check both headers and apply the sequence rules, slot 0 first
        accepted = []
        flags = (crc_ok(self.pair & FLIT_MASK), crc_ok(self.pair >> FLIT_BITS))
        if run and self.aligner.locked:
            retry = False
            for slot in (0, 1):
                value = (self.pair >> (FLIT_BITS * slot)) & FLIT_MASK
                if not flags[slot]:
                    out.err_crc += 1
                accept, request = self.sequence.take(value, flags[slot])
                retry |= request
                if accept:
                    accepted.append(Accepted(value, slot))
            retry |= self.sequence.tick(retry, self.config.retry_cycles)
            out.ret_retry = retry
        self.accepted = accepted
        out.ret_accept = bool(accepted)
        out.ret_rrp = self.sequence.last_accepted

        # Clear retry-pending in down, so run starts with it clear
        if self.state == DOWN:
            self.sequence.retry_pending = False
            self.sequence.timer = 0

        # Select the flit pair from the read words at the copied offset
        read_words = self.deskew.read_words
        if self.deskew.read_valid:
            offset = self.aligner.offset_copy
            selected = [(((new << 16) | old) >> offset) & 0xFFFF
                        for new, old in zip(read_words, self.read_older)]
            self.pair = lanes_to_columns(selected)
            self.read_older = list(read_words)

        # Step the hunt and lock machine on last cycle's flags
        aligner_event = self.aligner.step(self.flags)
        self.flags = flags
        if aligner_event == "locked":
            self.sequence.timer = 0

        # Watch the read words for the end of training
        training_done = False
        if self.state == TRAIN and self.deskew.read_valid:
            training_done = self.eot_run >= EOT_WORDS
            self.eot_run = self.eot_run + 1 if all(word == EOT for word in read_words) else 0

        # Step the deskew, then the lanes
        overflow = 0
        if self.state != DOWN:
            overflow = self.deskew.step(self.lanes)
            for index, lane in enumerate(self.lanes):
                if lane.step(self.captured[index]):
                    out.err_lane |= 1 << index
        out.err_lane |= overflow
        self.captured = list(phy_words)

        # Move between down, train and run
        self.state_cycles += 1
        next_state = self.state
        if self.state == DOWN:
            if self.state_cycles >= DOWN_CYCLES and self.config.enable:
                next_state = TRAIN
        elif retrain or not self.config.enable or overflow:
            next_state = DOWN
        elif self.state == TRAIN:
            if training_done:
                next_state = RUN
            elif self.state_cycles >= self.config.train_cycles:
                next_state = DOWN
        elif aligner_event == "timeout":
            next_state = DOWN
        self._enter(next_state, out)

        out.phy_lock = self.lane_lock
        self.outputs = out
        self.cycle += 1
        return out

    def _enter(self, state, out):
        if state == self.state:
            return
        if self.state == DOWN:
            # The top's reset message stands for the first train message
            out.ret_train = not self.after_reset
            self.after_reset = False
        if state == DOWN:
            for lane in self.lanes:
                lane.clear()
            self.deskew.clear()
            self.aligner.clear()
            self.eot_run = 0
        elif state == RUN:
            self.aligner.hunt(0)
        self.state = state
        self.state_cycles = 0
