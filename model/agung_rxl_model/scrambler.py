"""Lane scrambler and descrambler, x^15 + x^14 + 1."""

STATE_MASK = 0x7FFF


def sequence_bits(state, count):
    """Next count sequence bits after state, bitwise by s[n] = s[n-14] ^ s[n-15].

    State bit k holds s[n-15+k], so bit 14 is the latest bit.
    """
    history = state
    for index in range(count):
        bit = ((history >> (index + 1)) ^ (history >> index)) & 1
        history |= bit << (15 + index)
    return history >> 15


def advance(state):
    """Sixteen steps at once: returns (sequence word, next state)."""
    # Bits 15 to 28 follow from the held state alone
    history = state | ((((state >> 1) ^ state) & 0x3FFF) << 15)
    history |= (((history >> 15) ^ (history >> 14)) & 1) << 29
    history |= (((history >> 16) ^ (history >> 15)) & 1) << 30
    return (history >> 15) & 0xFFFF, (history >> 16) & STATE_MASK


class Scrambler:
    """Transmit side of one lane."""

    def __init__(self, seed):
        if not seed & STATE_MASK:
            raise ValueError("an all-zero scrambler state sends only zeros")
        self.state = seed & STATE_MASK

    def scramble(self, word):
        sequence, self.state = advance(self.state)
        return word ^ sequence


SEED, CHECK, RUN = "seed", "check", "run"
CHECK_WORDS = 4


class Descrambler:
    """Receive side of one lane with polynomial synchronization."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.mode = SEED
        self.state = 0
        self.zero_words = 0

    def step(self, word):
        """Take one received word: returns (descrambled word, check failure).

        The word is passed on only in run and is 0 otherwise. A failing check
        word returns to seed and is not used as the seed.
        """
        if self.mode == SEED:
            # Take the 15 latest bits as the state, never all zeros
            latest = word >> 1
            if latest:
                self.state = latest
                self.mode = CHECK
                self.zero_words = 0
            return 0, False

        sequence, self.state = advance(self.state)
        plain = word ^ sequence
        if self.mode == RUN:
            return plain, False

        # Count a failure only after a good word, since a seed taken from
        # flits or TS1 symbols fails on its first word
        if plain:
            self.mode = SEED
            return 0, self.zero_words > 0
        self.zero_words += 1
        if self.zero_words == CHECK_WORDS:
            self.mode = RUN
        return 0, False
