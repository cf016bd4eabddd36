"""Header CRC."""

import binascii
import random

import pytest

from agung_rxl_model.crc16 import crc16_bits, crc_ok, header_crc
from agung_rxl_model.flit import Flit, decode
from conftest import load_case

VECTORS = load_case("crc16_vectors.json")


def test_all_zero_flit_fails():
    assert not crc_ok(0)


def test_check_value():
    # Feed the ASCII string MSB first, as the usual check value of this CRC assumes
    text = VECTORS["check"]["ascii"].encode()
    value = int.from_bytes(text, "big")
    count = 8 * len(text)
    time_order = sum(((value >> (count - 1 - index)) & 1) << index for index in range(count))
    assert crc16_bits(time_order, count) == int(VECTORS["check"]["crc"], 16)


@pytest.mark.parametrize("vector", VECTORS["headers"], ids=lambda vector: vector["header"])
def test_header_vectors(vector):
    header = int(vector["header"], 16)
    expected = int(vector["crc"], 16)
    assert crc16_bits(header, 48) == expected
    assert header_crc(header) == expected


@pytest.mark.parametrize("vector", VECTORS["flits"], ids=lambda vector: vector["flit"])
def test_flit_vectors(vector):
    flit = Flit(frp=vector["frp"], data=bool(vector["data"]), mark=bool(vector["mark"]),
                tag=int(vector["tag"], 16), payload=int(vector["payload"], 16))
    value = int(vector["flit"], 16)
    assert flit.encode() == value
    assert decode(value) == (flit, True)


def test_table_matches_definition():
    rng = random.Random(7)
    for _ in range(300):
        header = rng.getrandbits(48)
        assert header_crc(header) == crc16_bits(header, 48)


def test_matches_standard_library():
    # binascii.crc_hqx is CRC-CCITT with an MSB-first byte order
    rng = random.Random(11)
    for _ in range(100):
        header = rng.getrandbits(48)
        data = bytes(int(f"{(header >> (8 * k)) & 0xFF:08b}"[::-1], 2) for k in range(6))
        assert header_crc(header) == binascii.crc_hqx(data, 0xFFFF)


def test_every_single_header_bit_error_fails():
    good = Flit(frp=0x42, data=True, mark=False, tag=0x123456789, payload=99).encode()
    assert crc_ok(good)
    for bit in range(64):
        assert not crc_ok(good ^ (1 << bit)), bit
    # The payload is not covered
    assert crc_ok(good ^ (1 << 100))
