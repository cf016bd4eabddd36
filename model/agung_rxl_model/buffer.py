"""Receive flit buffer at flit level."""

from collections import deque

CAPACITY = 256
SLOTS = 2


class BufferOverflow(AssertionError):
    pass


class CreditOverrun(AssertionError):
    pass


class ReceiveBuffer:
    """Flits in acceptance order, sent against switch credits.

    SRAM timing is not modelled: a flit that finds the buffer empty leaves on
    the next cycle (cut-through), and queued flits leave up to two per cycle.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.queue = deque()
        self.credits = 0
        self.credit_in = 0
        self.peak = 0

    def __len__(self):
        return len(self.queue)

    def step(self, accepted, credit_bits):
        """Take this cycle's accepted flits and vs_credit, returning the flits sent."""
        # Send the oldest flits first, cut-through included
        self.queue.extend(accepted)
        count = min(SLOTS, self.credits, len(self.queue))
        sent = [self.queue.popleft() for _ in range(count)]
        self.credits -= count

        # Check the capacity after sending, since sent flits have left
        if len(self.queue) > CAPACITY:
            raise BufferOverflow(f"{len(self.queue)} flits held")
        self.peak = max(self.peak, len(self.queue))

        # Count the credits registered at the port last cycle, usable from the next cycle
        self.credits += bin(self.credit_in & 0b11).count("1")
        self.credit_in = credit_bits & 0b11
        waiting = bin(self.credit_in).count("1")
        if self.credits + waiting > CAPACITY:
            raise CreditOverrun(f"{self.credits + waiting} credits held")
        return sent
