"""TS1 and EOT symbols."""

import pytest

from agung_rxl_model.symbols import EOT, SEQUENCE_PERIOD, TS1_PATTERN, matching_offsets, ts1


def window(older, newer):
    return (newer << 16) | older


def test_values():
    assert TS1_PATTERN == 0x59C
    assert ts1(0) == 0xB380
    assert ts1(31) == 0xB39F
    assert EOT == 0xC3A5


@pytest.mark.parametrize("sequence", range(SEQUENCE_PERIOD))
def test_consecutive_ts1_match_only_at_own_offset(sequence):
    assert matching_offsets(window(ts1(sequence), ts1(sequence + 1))) == [0]


@pytest.mark.parametrize("sequence", range(SEQUENCE_PERIOD))
def test_ts1_then_eot_matches_only_at_own_offset(sequence):
    assert matching_offsets(window(ts1(sequence), EOT)) == [0]


def test_eot_then_eot_never_matches():
    assert matching_offsets(window(EOT, EOT)) == []
