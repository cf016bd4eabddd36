"""Token return: accumulators, round-robin arbiter and skid buffer."""

from collections import deque
from dataclasses import dataclass

MAX_TOKENS = 256
SKID_ENTRIES = 2


@dataclass
class Message:
    link: int
    tokens: int
    rrp: int
    retry: bool
    train: bool


class Accumulator:
    def __init__(self):
        self.tokens = 0
        self.rrp = 0xFF
        self.retry = True
        self.train = True
        self.accepted = False

    @property
    def requesting(self):
        return bool(self.tokens or self.retry or self.train or self.accepted)

    def add(self, events):
        self.tokens += events.ret_tokens
        if self.tokens > MAX_TOKENS:
            raise AssertionError(f"{self.tokens} tokens accumulated")
        self.rrp = events.ret_rrp
        self.accepted |= events.ret_accept
        self.retry |= events.ret_retry
        self.train |= events.ret_train

    def take(self, link):
        message = Message(link, self.tokens, self.rrp, self.retry, self.train)
        self.tokens = 0
        self.retry = self.train = self.accepted = False
        return message


class TokenReturn:
    """All links' accumulators at the east end, driving the tk_ port.

    event_delay[l] is the number of register stages from link l's ret_
    outputs to its accumulator.
    """

    def __init__(self, links=8, event_delay=None):
        self.links = links
        self.event_delay = event_delay or [1 + (links - 1 - link) // 2 for link in range(links)]
        self.reset()

    def reset(self):
        """lrst_n: every accumulator holds a reset message."""
        self.accumulators = [Accumulator() for _ in range(self.links)]
        self.pipes = [deque([None] * delay) for delay in self.event_delay]
        self.skid = deque()
        self.last_grant = self.links - 1

    def step(self, events, ready=True):
        """One cycle with each link's partition outputs, returning the message taken, if any."""
        taken = self.skid.popleft() if ready and self.skid else None

        # Grant one link, round robin from the one after the last granted
        if len(self.skid) < SKID_ENTRIES:
            for step in range(1, self.links + 1):
                link = (self.last_grant + step) % self.links
                if self.accumulators[link].requesting:
                    self.skid.append(self.accumulators[link].take(link))
                    self.last_grant = link
                    break

        # Add events after the grant, so grant-cycle events go into the next message
        for link, pipe in enumerate(self.pipes):
            pipe.append(events[link] if link < len(events) else None)
            arriving = pipe.popleft()
            if arriving is not None:
                self.accumulators[link].add(arriving)
        return taken
