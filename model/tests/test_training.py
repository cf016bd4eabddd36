"""Training, deskew and the end of training."""

import pytest

from agung_rxl_model.link import LinkBench
from agung_rxl_model.receiver import DOWN, RUN, TRAIN, LinkConfig
from agung_rxl_model.scrambler import CHECK, SEED
from agung_rxl_model.transmitter import TS1, ZEROS, TrainingPlan

LANES = 16
DEPTH = 8


def spread_skew(skew):
    """Lane skews from 0 to skew words, both ends used."""
    return [skew * ((lane * 5) % LANES) // (LANES - 1) for lane in range(LANES)]


def two_groups(skew):
    """Half the lanes early, half skew words late, the hardest case for arming."""
    return [skew * (lane % 2) for lane in range(LANES)]


def shifts(first):
    """A different bit shift on every lane, lane 0 at first."""
    return [(first + 7 * lane) % 16 for lane in range(LANES)]


def bench(skew, shift, depth=DEPTH, **options):
    return LinkBench(deskew_depth=depth, skew=skew, shift=shift,
                     plan=TrainingPlan(opening_nulls=200), data_limit=12, **options)


def delay_lock(link, words):
    """Spoil the first TS1 words on every lane, which moves the arming point."""
    link.run_until(lambda: link.transmitter.phase == TS1, 200)
    for cycle in range(link.cycle, link.cycle + words):
        for lane in range(LANES):
            link.channel.inject_sent(cycle, lane, 0x0400)


def assert_trains_cleanly(link):
    link.run_until_up(1000)
    link.run_until(lambda: len(link.switch.received) == 12, 400)
    assert link.delivered == list(range(12))
    assert [state for _, state in link.states] == [DOWN, TRAIN, RUN]
    assert link.lane_errors == [0] * LANES
    assert link.receiver.lane_lock == 0xFFFF


def first_overflow(link):
    """Lane errors at the first exit from train."""
    link.run_until(lambda: len(link.states) > 2, 1000)
    return [index for index, count in enumerate(link.lane_errors) if count]


@pytest.mark.parametrize("skew", range(DEPTH - 1))
def test_trains_at_every_skew_and_shift(skew):
    for first in range(16):
        assert_trains_cleanly(bench(spread_skew(skew), shifts(first)))


@pytest.mark.parametrize("first", range(16))
def test_overflows_at_depth_minus_one(first):
    skew = spread_skew(DEPTH - 1)
    link = bench(skew, shifts(first))
    early = [lane for lane in range(LANES) if skew[lane] == 0]
    assert first_overflow(link) == early
    assert link.states[-1][1] == DOWN


@pytest.mark.parametrize("spoiled", range(32))
def test_every_arming_point_in_the_period(spoiled):
    good = bench(two_groups(DEPTH - 2), shifts(spoiled))
    delay_lock(good, spoiled)
    assert_trains_cleanly(good)

    late = bench(two_groups(DEPTH - 1), shifts(spoiled))
    delay_lock(late, spoiled)
    assert first_overflow(late)


@pytest.mark.parametrize("depth", [6, 10, 12])
def test_other_depths(depth):
    for spoiled in range(0, 32, 4):
        good = bench(two_groups(depth - 2), shifts(spoiled), depth)
        delay_lock(good, spoiled)
        assert_trains_cleanly(good)

        late = bench(two_groups(depth - 1), shifts(spoiled), depth)
        delay_lock(late, spoiled)
        assert first_overflow(late)


def test_training_ends_after_four_eot_words():
    link = bench(spread_skew(3), shifts(0))
    receiver = link.receiver
    eot_seen = None
    while receiver.state != RUN:
        words = receiver.deskew.read_words
        if receiver.deskew.read_valid and eot_seen is None and all(word == 0xC3A5 for word in words):
            eot_seen = link.cycle
        link.step()
    # EOT words are read in cycles e to e+3, the fifth read word ends training
    assert link.cycle == eot_seen + 5


def test_ts1_must_go_on_after_lock():
    # A late lock arms the deskew after the far end has already moved on to EOT
    # when TS1 stops as soon as phy_lock is seen
    def comes_up(words_after_lock):
        link = LinkBench(plan=TrainingPlan(opening_nulls=200, ts1_after_lock=words_after_lock),
                         data_limit=12, config=LinkConfig(train_timeout=0))
        delay_lock(link, 97)
        link.run(700)
        return [state for _, state in link.states[:3]] == [DOWN, TRAIN, RUN]

    assert not comes_up(1)
    assert comes_up(64)


def retrain_behind_flits(message_delay):
    link = LinkBench(skew=spread_skew(4), shift=shifts(5), plan=TrainingPlan(opening_nulls=200),
                     data_limit=3000, message_delay=message_delay)
    link.run_until_up(1000)
    link.run(300)
    link.step(retrain=True)
    return link


def count_quiet_failures(link, limit=1000):
    """Run until up, counting check failures on the first check word."""
    failures = 0
    deadline = link.cycle + limit
    while not (link.receiver.state == RUN and link.receiver.flit_lock):
        if link.cycle == deadline:
            raise AssertionError(f"link not up again within {limit} cycles")
        before = [lane.descrambler.mode for lane in link.receiver.lanes]
        link.step()
        after = [lane.descrambler.mode for lane in link.receiver.lanes]
        failures += sum(old == CHECK and new == SEED for old, new in zip(before, after))
    return failures


@pytest.mark.parametrize("message_delay", [20, 40])
def test_retraining_behind_flits_counts_no_lane_error(message_delay):
    # Lanes seed on flits until the far end's zeros arrive, and fail on the first check word
    link = retrain_behind_flits(message_delay)
    assert count_quiet_failures(link) > 0
    assert link.lane_errors == [0] * LANES
    assert [state for _, state in link.states] == [DOWN, TRAIN, RUN, DOWN, TRAIN, RUN]
    link.run_until(lambda: len(link.switch.received) == 3000, 3000)
    assert link.delivered == list(range(3000))


def test_bit_error_after_good_zero_word_counts_one():
    link = retrain_behind_flits(20)
    descrambler = link.receiver.lanes[6].descrambler
    link.run_until(lambda: link.transmitter.phase == ZEROS, 100)
    link.run_until(lambda: descrambler.mode == CHECK and descrambler.zero_words == 1, 100)

    # Flip a bit in the word after the next, the second check word
    link.channel.inject(link.channel.cycle, 6, 0x0010)
    link.step()
    link.step()
    assert descrambler.mode == SEED
    link.run_until_up(1000)
    assert link.lane_errors == [1 if lane == 6 else 0 for lane in range(LANES)]
    assert [state for _, state in link.states] == [DOWN, TRAIN, RUN, DOWN, TRAIN, RUN]
