"""Training symbols."""

TS1_PATTERN = 0x59C
TS1_BASE = TS1_PATTERN << 5
EOT = 0xC3A5
SEQUENCE_PERIOD = 32


def ts1(sequence):
    return TS1_BASE | (sequence % SEQUENCE_PERIOD)


def is_ts1(symbol):
    return symbol >> 5 == TS1_PATTERN


def sequence_of(symbol):
    return symbol & 0x1F


def candidate(window, offset):
    """Window bits offset+15 to offset, the older word in bits 15:0."""
    return (window >> offset) & 0xFFFF


def matching_offsets(window):
    """Offsets 0 to 15 at which the window holds the TS1 pattern."""
    return [offset for offset in range(16) if is_ts1(candidate(window, offset))]


def lowest_match(window):
    for offset in range(16):
        if (window >> (offset + 5)) & 0x7FF == TS1_PATTERN:
            return offset
    return None
