"""Flit fields and lane striping."""

from dataclasses import dataclass

from .crc16 import crc_ok, header_crc

LANES = 16
FLIT_BITS = 128
FLIT_BIT_TIMES = FLIT_BITS // LANES
TAG_BITS = 38
PAYLOAD_BITS = 64


@dataclass(frozen=True)
class Flit:
    frp: int = 0
    data: bool = False
    mark: bool = False
    tag: int = 0
    payload: int = 0

    def encode(self):
        """128-bit flit with its CRC."""
        header = (self.frp & 0xFF) | (int(self.data) << 8) | (int(self.mark) << 9)
        header |= (self.tag & ((1 << TAG_BITS) - 1)) << 10
        return header | (header_crc(header) << 48) | ((self.payload & ((1 << PAYLOAD_BITS) - 1)) << 64)


def decode(value):
    """Fields of a 128-bit flit and whether its CRC passes."""
    fields = Flit(
        frp=value & 0xFF,
        data=bool(value >> 8 & 1),
        mark=bool(value >> 9 & 1),
        tag=(value >> 10) & ((1 << TAG_BITS) - 1),
        payload=value >> 64,
    )
    return fields, crc_ok(value)


def _transpose_masks():
    masks = {}
    for block in (8, 4, 2, 1):
        mask = 0
        for row in range(16):
            for column in range(16):
                if not row & block and column & block:
                    mask |= 1 << (16 * row + column)
        masks[block] = mask
    return masks


_MASKS = _transpose_masks()


def transpose16(matrix):
    """Transpose a 16 x 16 bit matrix held row by row in a 256-bit integer."""
    for block in (8, 4, 2, 1):
        distance = 15 * block
        swap = (matrix ^ (matrix >> distance)) & _MASKS[block]
        matrix ^= swap | (swap << distance)
    return matrix


def pack_words(words):
    """Sixteen 16-bit words as rows of one 256-bit matrix."""
    matrix = 0
    for index, word in enumerate(words):
        matrix |= word << (16 * index)
    return matrix


def unpack_words(matrix):
    return [(matrix >> (16 * index)) & 0xFFFF for index in range(16)]


def columns_to_lanes(columns):
    """256 bits in bit-time order (16 bits per bit time) to 16 lane words."""
    return unpack_words(transpose16(columns))


def lanes_to_columns(words):
    """16 lane words to 256 bits in bit-time order, which is a flit pair."""
    return transpose16(pack_words(words))
