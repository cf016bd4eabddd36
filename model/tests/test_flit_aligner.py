"""Flit aligner hunt and lock machine."""

from agung_rxl_model.receiver import FlitAligner

GOOD, BAD, HALF = (True, True), (False, False), (True, False)


def drive(aligner, flags):
    return [aligner.step(flag) for flag in flags]


def test_waits_three_cycles_then_locks_after_four_good():
    aligner = FlitAligner()
    aligner.hunt(0)
    events = drive(aligner, [BAD] * 3 + [GOOD] * 3)
    assert aligner.mode == "hunt" and aligner.offset == 0
    assert events == [None] * 6
    assert aligner.step(GOOD) == "locked"
    assert aligner.offset == 0


def test_any_failing_header_moves_to_next_offset():
    aligner = FlitAligner()
    aligner.hunt(0)
    drive(aligner, [GOOD] * 3 + [GOOD, HALF])
    assert aligner.offset == 1
    drive(aligner, [BAD] * 3 + [GOOD] * 4)
    assert aligner.locked and aligner.offset == 1


def test_offset_copy_follows_one_cycle_later():
    aligner = FlitAligner()
    aligner.hunt(0)
    drive(aligner, [BAD] * 4)
    assert (aligner.offset, aligner.offset_copy) == (1, 0)
    aligner.step(BAD)
    assert aligner.offset_copy == 1


def test_four_all_bad_cycles_unlock_at_same_offset():
    aligner = FlitAligner()
    aligner.hunt(5)
    drive(aligner, [BAD] * 3 + [GOOD] * 4)
    drive(aligner, [BAD, BAD, BAD, HALF, BAD, BAD, BAD])
    assert aligner.locked
    aligner.step(BAD)
    assert aligner.mode == "hunt" and aligner.offset == 5 and aligner.wait == 3


def test_hunt_times_out_after_512_cycles():
    aligner = FlitAligner()
    aligner.hunt(0)
    events = drive(aligner, [HALF] * 512)
    assert events[:511] == [None] * 511
    assert events[511] == "timeout"
    # 128 offsets tried, four cycles each
    assert aligner.offset == 0
