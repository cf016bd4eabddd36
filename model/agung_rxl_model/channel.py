"""Lanes between the far transmitter and the PHY."""

from .flit import LANES


class Channel:
    """Per-lane delay in bit times, bit errors and bit slips.

    A lane's delay is 16 x skew + shift + 16 x base_words bit times.
    """

    def __init__(self, skew=None, shift=None, base_words=2):
        skew = skew or [0] * LANES
        shift = shift or [0] * LANES
        self.delay = [16 * (base_words + words) + bits for words, bits in zip(skew, shift)]
        self.sent = [[] for _ in range(LANES)]
        self.errors = {}
        self.sent_errors = {}
        self.cycle = 0

    def inject(self, cycle, lane, mask):
        """Flip bits of the word that a lane delivers in a given cycle."""
        self.errors[(cycle, lane)] = self.errors.get((cycle, lane), 0) ^ mask

    def inject_sent(self, cycle, lane, mask):
        """Flip bits of the word that the transmitter sends on a lane in a given cycle."""
        self.sent_errors[(cycle, lane)] = self.sent_errors.get((cycle, lane), 0) ^ mask

    def slip(self, lane, bits):
        """Change a lane's delay from now on."""
        self.delay[lane] += bits

    def step(self, words):
        """Take this cycle's transmitted words, returning the words at the PHY."""
        received = []
        for lane, word in enumerate(words):
            history = self.sent[lane]
            history.append(word ^ self.sent_errors.pop((self.cycle, lane), 0))
            position = 16 * self.cycle - self.delay[lane]
            index, bit = divmod(position, 16)
            low = history[index] if 0 <= index < len(history) else 0
            high = history[index + 1] if 0 <= index + 1 < len(history) else 0
            value = (((high << 16) | low) >> bit) & 0xFFFF
            received.append(value ^ self.errors.pop((self.cycle, lane), 0))
        self.cycle += 1
        return received

    def arrival_cycle(self, start_bit, bit_times):
        """Cycle in which the last lane delivers the last of bit_times bits from start_bit."""
        last = start_bit + bit_times - 1
        return max((last + delay) // 16 for delay in self.delay)
