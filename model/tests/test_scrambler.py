"""Scrambler recurrence and polynomial synchronization."""

import random

import pytest

from agung_rxl_model.scrambler import (CHECK, RUN, SEED, Descrambler, Scrambler, advance,
                                       sequence_bits)
from conftest import load_case

SEQUENCES = load_case("scrambler_sequences.json")["sequences"]


def bit_stream(state, words):
    bits = []
    for _ in range(words):
        word, state = advance(state)
        bits.extend((word >> index) & 1 for index in range(16))
    return bits


@pytest.mark.parametrize("state", [0x7FFF, 0x0001, 0x5555, 0x2B6D])
def test_recurrence(state):
    history = [(state >> index) & 1 for index in range(15)] + bit_stream(state, 40)
    for index in range(15, len(history)):
        assert history[index] == history[index - 14] ^ history[index - 15], index


def test_word_step_matches_bit_steps():
    rng = random.Random(3)
    for _ in range(200):
        state = rng.randrange(1, 1 << 15)
        word, following = advance(state)
        assert word == sequence_bits(state, 16)
        assert following == ((state | sequence_bits(state, 16) << 15) >> 16) & 0x7FFF


@pytest.mark.parametrize("entry", SEQUENCES, ids=lambda entry: entry["state"])
def test_stored_sequences(entry):
    state = int(entry["state"], 16)
    for expected in entry["words"]:
        word, state = advance(state)
        assert word == int(expected, 16)


def test_period_is_maximal():
    # 16 is prime to 2^15 - 1, so the word step has the full period too
    state = start = 0x7FFF
    for step in range(1, 1 << 15):
        _, state = advance(state)
        if state == start:
            break
    assert step == (1 << 15) - 1


def test_zero_state_rejected():
    with pytest.raises(ValueError):
        Scrambler(0)


def line_bits(scrambler, data_words):
    bits = []
    for data in data_words:
        word = scrambler.scramble(data)
        bits.extend((word >> index) & 1 for index in range(16))
    return bits


def words_at(bits, offset):
    """Regroup a bit stream into words starting offset bits in."""
    return [sum(bits[start + index] << index for index in range(16))
            for start in range(offset, len(bits) - 15, 16)]


@pytest.mark.parametrize("offset", range(16))
def test_synchronizes_on_zeros_at_any_bit_offset(offset):
    rng = random.Random(offset)
    data = [rng.getrandbits(16) for _ in range(20)]
    line = line_bits(Scrambler(0x1234 + offset), [0] * 12 + data)
    descrambler = Descrambler()
    words = words_at(line, offset)

    # Seed on one word, check four, then run
    modes = []
    for word in words[:5]:
        output, failure = descrambler.step(word)
        assert output == 0 and not failure
        modes.append(descrambler.mode)
    assert modes == [CHECK, CHECK, CHECK, CHECK, RUN]

    # Descramble everything after the zeros exactly
    received = [descrambler.step(word)[0] for word in words[5:]]
    plain_bits = [0] * 16 * 12 + [(word >> index) & 1 for word in data for index in range(16)]
    assert received == words_at(plain_bits, offset)[5:len(words)]


def test_all_zero_line_never_seeds():
    descrambler = Descrambler()
    for word in [0] * 50 + [1] * 3:
        assert descrambler.step(word) == (0, False)
        assert descrambler.mode == SEED


def test_check_failure_reseeds():
    line = line_bits(Scrambler(0x0ACE), [0] * 30)
    words = words_at(line, 5)
    words[2] ^= 0x0100
    descrambler = Descrambler()
    results = [descrambler.step(word) for word in words]
    assert [failure for _, failure in results].count(True) == 1
    assert results[2] == (0, True)
    assert descrambler.mode == RUN


def test_failure_on_first_check_word_not_counted():
    # Seed on a data word, then fail at once, then seed on zeros
    scrambler = Scrambler(0x4C21)
    words = [scrambler.scramble(data) for data in [0x1357, 0x9BDF, 0x2468] + [0] * 8]
    descrambler = Descrambler()
    failures, modes = [], []
    for word in words:
        failures.append(descrambler.step(word)[1])
        modes.append(descrambler.mode)
    assert modes[:5] == [CHECK, SEED, CHECK, SEED, CHECK]
    assert modes[8] == RUN
    assert not any(failures)


def test_failing_word_not_used_as_seed():
    # Only bit 0 of word 2 is wrong, so its 15 latest bits would make a good seed
    scrambler = Scrambler(0x0ACE)
    words = [scrambler.scramble(data) for data in [0, 0, 0x0001] + [0] * 6]
    descrambler = Descrambler()
    results = [descrambler.step(word) for word in words]
    assert [failure for _, failure in results] == [False, False, True] + [False] * 6
    assert descrambler.mode == RUN

    # Seed again on word 3 and check words 4 to 7
    descrambler = Descrambler()
    modes = []
    for word in words[:8]:
        descrambler.step(word)
        modes.append(descrambler.mode)
    assert modes == [CHECK, CHECK, SEED, CHECK, CHECK, CHECK, CHECK, RUN]
