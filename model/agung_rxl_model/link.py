"""One link end to end: transmitter, lanes, receiver, switch and token return."""

from collections import deque

from .buffer import CAPACITY
from .channel import Channel
from .flit import LANES, FLIT_BIT_TIMES, decode
from .receiver import ALL_LANES, RUN, LinkConfig, LinkReceiver
from .token_return import TokenReturn
from .transmitter import FarTransmitter, TrainingPlan


class Switch:
    """Vault switch port: gives credits by a policy, at most window unspent, and takes flits."""

    def __init__(self, credit_policy=None, window=CAPACITY):
        self.policy = credit_policy or (lambda cycle: 2)
        self.window = window
        self.outstanding = 0
        self.received = []

    def credits(self, cycle):
        count = max(0, min(2, self.policy(cycle), self.window - self.outstanding))
        self.outstanding += count
        return (1 << count) - 1

    def take(self, cycle, flits):
        self.outstanding -= len(flits)
        self.received.extend((cycle, flit) for flit in flits)


class LinkBench:
    """A far transmitter driving one receive link, with the return path closed.

    Delays are in cycles: message_delay from the tk_ port to the transmitter,
    lock_delay from phy_lock to the transmitter, event_delay from the
    partition's ret_ outputs to the accumulator.
    """

    def __init__(self, deskew_depth=8, skew=None, shift=None, base_words=2, plan=None,
                 traffic=None, corrupt=None, data_limit=None, config=None, credit_policy=None,
                 credit_window=CAPACITY, ready_policy=None, message_delay=6, lock_delay=6,
                 event_delay=2, use_mark=True):
        if min(message_delay, lock_delay) < 1:
            raise ValueError("message and lock delays start at one cycle")
        self.transmitter = FarTransmitter(plan or TrainingPlan(), traffic, corrupt, data_limit)
        self.channel = Channel(skew, shift, base_words)
        self.receiver = LinkReceiver(deskew_depth, config or LinkConfig(), use_mark)
        self.token_return = TokenReturn(links=1, event_delay=[event_delay])
        self.switch = Switch(credit_policy, credit_window)
        self.ready_policy = ready_policy or (lambda cycle: True)
        self.message_pipe = deque([None] * message_delay)
        self.lock_pipe = deque([0] * lock_delay)
        self.cycle = 0

        self.retries = []
        self.trains = []
        self.states = [(0, self.receiver.state)]
        self.lane_errors = [0] * LANES
        self.crc_errors = 0
        self.tokens_returned = 0
        self.messages = []
        self.peak_buffer = 0
        self.peak_cycle = 0

    def step(self, retrain=False):
        cycle = self.cycle

        # Transmit, with the messages and lock seen so far
        message = self.message_pipe.popleft()
        if message is not None:
            self.transmitter.receive(message)
        words = self.transmitter.step(self.lock_pipe.popleft() == ALL_LANES)
        phy_words = self.channel.step(words)

        # Receive, with outputs that hold from the next cycle
        out = self.receiver.step(phy_words, self.switch.credits(cycle), retrain)
        self.switch.take(cycle + 1, out.vs_flits)
        self.lock_pipe.append(out.phy_lock)
        taken = self.token_return.step([out], self.ready_policy(cycle))
        self.message_pipe.append(taken)
        if taken is not None:
            self.messages.append((cycle, taken))

        # Record events
        if out.ret_retry:
            self.retries.append(cycle + 1)
        if out.ret_train:
            self.trains.append(cycle + 1)
        if self.receiver.state != self.states[-1][1]:
            self.states.append((cycle + 1, self.receiver.state))
        for lane in range(LANES):
            self.lane_errors[lane] += out.err_lane >> lane & 1
        self.crc_errors += out.err_crc
        self.tokens_returned += out.ret_tokens
        if len(self.receiver.buffer) > self.peak_buffer:
            self.peak_buffer = len(self.receiver.buffer)
            self.peak_cycle = cycle + 1
        self.cycle += 1
        return out

    def reset_receiver(self):
        """lrst_n alone: the partition, the accumulators and the switch's credits restart."""
        self.receiver.reset()
        self.token_return.reset()
        self.switch.outstanding = 0

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit):
        """Step until condition() holds, failing after limit cycles."""
        for _ in range(limit):
            if condition():
                return self.cycle
            self.step()
        raise AssertionError(f"condition not met within {limit} cycles (cycle {self.cycle})")

    def run_until_up(self, limit=3000):
        return self.run_until(lambda: self.receiver.state == RUN and self.receiver.flit_lock, limit)

    @property
    def delivered(self):
        """Data index of every flit that reached the switch, in order."""
        return [decode(flit.value)[0].tag for _, flit in self.switch.received]

    def latencies(self):
        """(latency, slot, data index) of every delivered flit sent once."""
        sends = {}
        for sent in self.transmitter.log:
            if sent.kind == "data":
                sends.setdefault(sent.data_index, []).append(sent)
        records = []
        for cycle, flit in self.switch.received:
            index = decode(flit.value)[0].tag
            if len(sends[index]) == 1:
                arrival = self.channel.arrival_cycle(sends[index][0].start_bit, FLIT_BIT_TIMES)
                records.append((cycle - arrival, flit.slot, index))
        return records
