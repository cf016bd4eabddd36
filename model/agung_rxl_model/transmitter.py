"""Far transmitter of one link."""

from collections import deque
from dataclasses import dataclass

from .flit import FLIT_BITS, LANES, Flit, columns_to_lanes
from .scrambler import Scrambler
from .symbols import EOT, ts1

TOKENS = 256
WINDOW = 255
WORD_COLUMNS = 256

IDLE, ZEROS, TS1, ENDING, FLITS = "idle", "zeros", "ts1", "eot", "flits"


def lane_seeds():
    """Scrambler seeds, different on every lane and never zero."""
    return [((0x1D3 * (lane + 7)) ^ (0x2A5 << (lane % 5))) & 0x7FFF or 1 for lane in range(LANES)]


def data_fields(index):
    """TAG and payload of the index-th data flit offered by the traffic source."""
    payload = (index * 0x9E3779B97F4A7C15 + 0x0123456789ABCDEF) & ((1 << 64) - 1)
    return index & ((1 << 38) - 1), payload


@dataclass
class Sent:
    """One flit as sent, for error injection and latency."""

    kind: str
    frp: int
    mark: bool
    replay: bool
    data_index: int
    start_bit: int
    value: int


@dataclass
class TrainingPlan:
    """Training lengths in lane words, padding in bit times, opening_nulls in flits.

    TS1 lasts at least ts1_words, and until the partner's phy_lock bits have
    been seen for ts1_after_lock words in a row.
    """

    zero_words: int = 32
    ts1_words: int = 96
    ts1_after_lock: int = 64
    eot_words: int = 8
    padding: int = 0
    opening_nulls: int = 0


class FarTransmitter:
    """Training, flits with go-back-N replay, and token accounting.

    traffic(number) says whether new data is offered for the flit with that
    running number, and corrupt(sent) returns a mask XORed into the flit on
    the line.
    """

    def __init__(self, plan=None, traffic=None, corrupt=None, data_limit=None, seeds=None):
        self.plan = plan or TrainingPlan()
        self.traffic = traffic or (lambda number: True)
        self.corrupt = corrupt or (lambda sent: 0)
        self.data_limit = data_limit
        self.scramblers = [Scrambler(seed) for seed in (seeds or lane_seeds())]
        self.cycle = 0
        self.log = []
        self.trainings = 0
        self.tokens_at_training = []
        self.offered = 0
        self.reset_window()
        self.phase = IDLE
        self.phase_words = 0

    def reset_window(self):
        """Reset message: 256 tokens, FRP 0 and an empty replay window."""
        self.tokens = TOKENS
        self.next_frp = 0
        self.last_acked = 0xFF
        self.window = deque()
        self.replay_index = 0
        self.mark_pending = True

    def restart_training(self):
        self.phase = ZEROS
        self.phase_words = 0
        self.lock_words = 0
        self.columns = 0
        self.column_bits = 0
        self.opening_nulls = 0
        self.replay_index = 0
        self.mark_pending = True
        self.trainings += 1
        self.tokens_at_training.append(self.tokens)

    # Take token return messages
    def receive(self, message):
        if message.train and message.retry:
            self.reset_window()
        self.tokens += message.tokens
        if self.tokens > TOKENS:
            raise AssertionError(f"{self.tokens} tokens held")

        # Drop acknowledged flits from the replay window
        acked = (message.rrp - self.last_acked) & 0xFF
        if acked > len(self.window):
            raise AssertionError(f"tk_rrp {message.rrp} acknowledges flits never sent")
        for _ in range(acked):
            self.window.popleft()
        self.replay_index = max(0, self.replay_index - acked)
        self.last_acked = message.rrp

        if message.train:
            self.restart_training()
        elif message.retry:
            self.replay_index = 0
            self.mark_pending = True

    def step(self, partner_locked):
        """One cycle: returns the 16 scrambled lane words."""
        if self.phase == FLITS:
            words = self._flit_words()
        else:
            words = [self._training_symbol(partner_locked)] * LANES
        self.cycle += 1
        return [scrambler.scramble(word) for scrambler, word in zip(self.scramblers, words)]

    def _training_symbol(self, partner_locked):
        plan = self.plan
        phase, count = self.phase, self.phase_words
        self.phase_words += 1
        if phase == IDLE:
            return 0
        if phase == ZEROS:
            if count + 1 == plan.zero_words:
                self._next_phase(TS1)
            return 0
        if phase == TS1:
            self.lock_words = self.lock_words + 1 if partner_locked else 0
            if count + 1 >= plan.ts1_words and self.lock_words >= plan.ts1_after_lock:
                self._next_phase(ENDING)
            return ts1(count)
        if count + 1 == plan.eot_words:
            self._next_phase(FLITS)
            self.columns = 0
            self.column_bits = 16 * plan.padding
            self.opening_nulls = plan.opening_nulls
        return EOT

    def _next_phase(self, phase):
        self.phase = phase
        self.phase_words = 0

    def _flit_words(self):
        # Fill 16 bit times, appending flits just in time
        while self.column_bits < WORD_COLUMNS:
            start_bit = 16 * self.cycle + self.column_bits // 16
            self.columns |= self._next_flit(start_bit) << self.column_bits
            self.column_bits += FLIT_BITS
        block = self.columns & ((1 << WORD_COLUMNS) - 1)
        self.columns >>= WORD_COLUMNS
        self.column_bits -= WORD_COLUMNS
        return columns_to_lanes(block)

    def _next_flit(self, start_bit):
        # Send NULL flits first, while the far flit aligner hunts
        if self.opening_nulls:
            self.opening_nulls -= 1
            return self._null(start_bit)

        replay = self.replay_index < len(self.window)
        if replay:
            frp, data_index = self.window[self.replay_index]
            self.replay_index += 1
        elif self._may_send():
            frp, data_index = self.next_frp, self.offered
            self.next_frp = (self.next_frp + 1) & 0xFF
            self.offered += 1
            self.tokens -= 1
            self.window.append((frp, data_index))
            self.replay_index = len(self.window)
        else:
            return self._null(start_bit)

        tag, payload = data_fields(data_index)
        flit = Flit(frp=frp, data=True, mark=self.mark_pending, tag=tag, payload=payload)
        self.mark_pending = False
        sent = Sent("data", frp, flit.mark, replay, data_index, start_bit, flit.encode())
        return self._send(sent)

    def _may_send(self):
        if self.data_limit is not None and self.offered >= self.data_limit:
            return False
        return self.tokens > 0 and len(self.window) < WINDOW and self.traffic(len(self.log))

    def _null(self, start_bit):
        return self._send(Sent("null", 0, False, False, -1, start_bit, Flit().encode()))

    def _send(self, sent):
        sent.value ^= self.corrupt(sent)
        self.log.append(sent)
        return sent.value
