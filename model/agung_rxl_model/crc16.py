"""Header CRC-16."""

POLY = 0x1021
SEED = 0xFFFF
HEADER_BITS = 48


def crc16_bits(value, count, register=SEED):
    """Shift bits 0 to count-1 of value into the register, bit 0 first."""
    for index in range(count):
        feedback = ((register >> 15) ^ (value >> index)) & 1
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= POLY
    return register


def _reverse8(byte):
    return int(f"{byte:08b}"[::-1], 2)


def _byte_table():
    table = []
    for byte in range(256):
        register = byte << 8
        for _ in range(8):
            register = ((register << 1) ^ POLY) if register & 0x8000 else register << 1
            register &= 0xFFFF
        table.append(register)
    return table


_REVERSE8 = [_reverse8(byte) for byte in range(256)]
_TABLE = _byte_table()


def header_crc(header):
    """CRC of flit bits 47:0, eight bits per step."""
    register = SEED
    for shift in range(0, HEADER_BITS, 8):
        # Flit bit order is time order, so the earliest bit becomes the byte's MSB
        byte = _REVERSE8[(header >> shift) & 0xFF]
        register = ((register << 8) & 0xFFFF) ^ _TABLE[((register >> 8) ^ byte) & 0xFF]
    return register


def crc_ok(flit):
    """True when the CRC field (bits 63:48) matches bits 47:0."""
    header = flit & ((1 << HEADER_BITS) - 1)
    return header_crc(header) == (flit >> HEADER_BITS) & 0xFFFF
