"""Bit aligner of one lane."""

import random

import pytest

from agung_rxl_model.receiver import Lane
from agung_rxl_model.scrambler import Scrambler
from agung_rxl_model.symbols import EOT, ts1


def lane_words(data_words, shift, errors=None):
    """Scramble data words and regroup them shift bits late, with data errors."""
    errors = errors or {}
    scrambler = Scrambler(0x3A71)
    # Start with one word of scrambled zeros, of which the last shift bits are kept
    stream = scrambler.scramble(0)
    for index, data in enumerate(data_words):
        stream |= scrambler.scramble(data ^ errors.get(index, 0)) << (16 * index + 16)
    stream >>= 16 - shift
    return [(stream >> (16 * index)) & 0xFFFF for index in range(len(data_words))]


def training_words(ts1_count=60, noise=20):
    rng = random.Random(5)
    return [0] * 12 + [ts1(index) for index in range(ts1_count)] + [EOT] * 8 + [
        rng.getrandbits(16) for _ in range(noise)]


def run_lane(words):
    lane = Lane()
    errors, symbols = [], []
    for word in words:
        errors.append(lane.step(word))
        symbols.append(lane.symbol if lane.locked else None)
    return lane, errors, symbols


@pytest.mark.parametrize("shift", range(16))
def test_locks_on_fourth_ts1_at_every_shift(shift):
    lane, errors, symbols = run_lane(lane_words(training_words(), shift))
    assert lane.locked
    assert lane.offset == shift
    locked = [symbol for symbol in symbols if symbol is not None]
    assert locked[0] == ts1(3)
    assert locked[1:57] == [ts1(index) for index in range(4, 60)]
    assert locked[57:65] == [EOT] * 8
    assert not any(errors)


def test_ts1_mismatches_counted_until_first_eot():
    # Word 12 is TS1 0: TS1 1 is spoiled before lock, TS1 20 and 40 after it,
    # TS1 30 gets sequence 28 and TS1 44, 45 are both spoiled
    flips = {13: 0x0400, 32: 0x0400, 42: 0x0002, 52: 0x8000, 56: 0x0400, 57: 0x0001}
    words = training_words()
    lane, errors, _ = run_lane(lane_words(words, 7, flips))
    assert sum(errors) == 5
    assert lane.eot_seen


def test_nothing_checked_after_eot():
    words = training_words(ts1_count=40, noise=200)
    lane, errors, _ = run_lane(lane_words(words, 3))
    assert lane.locked and lane.eot_seen
    assert not any(errors)
