"""Sequence and replay rules."""

import pytest

from agung_rxl_model.flit import Flit
from agung_rxl_model.receiver import Sequence


def data(frp, mark=False):
    return Flit(frp=frp, data=True, mark=mark).encode()


NULL = Flit(frp=3).encode()


def checker(expected=10, pending=False):
    sequence = Sequence()
    sequence.expected = expected
    sequence.retry_pending = pending
    return sequence


@pytest.mark.parametrize("value, crc, pending, accept, retry, pending_after", [
    (data(10), False, False, False, True, True),
    (data(10, True), False, True, False, False, True),
    (NULL, True, False, False, False, False),
    (NULL, True, True, False, False, True),
    (data(10), True, False, True, False, False),
    (data(10, True), True, False, True, False, False),
    (data(10, True), True, True, True, False, False),
    (data(10), True, True, False, False, True),
    (data(11), True, False, False, True, True),
    (data(9, True), True, False, False, True, True),
    (data(11, True), True, True, False, False, True),
], ids=["crc", "crc-pending", "null", "null-pending", "expected", "expected-mark",
        "expected-mark-pending", "expected-pending", "ahead", "behind", "other-pending"])
def test_rules(value, crc, pending, accept, retry, pending_after):
    sequence = checker(pending=pending)
    assert sequence.take(value, crc) == (accept, retry)
    assert sequence.retry_pending == pending_after
    assert sequence.expected == (11 if accept else 10)


def test_last_accepted_wraps():
    sequence = checker(expected=0)
    assert sequence.last_accepted == 0xFF
    sequence.expected = 0xFF
    assert sequence.take(data(0xFF), True) == (True, False)
    assert sequence.expected == 0 and sequence.last_accepted == 0xFF


def test_timer_requests_after_time_out_and_restarts():
    sequence = checker(pending=True)
    requests = [cycle for cycle in range(1, 1100) if sequence.tick(False, 512)]
    assert requests == [512, 1024]


def test_timer_restarts_at_each_request():
    sequence = checker(pending=True)
    for _ in range(500):
        sequence.tick(False, 512)
    sequence.tick(True, 512)
    requests = [cycle for cycle in range(1, 600) if sequence.tick(False, 512)]
    assert requests == [512]


def test_timer_idle_without_retry_pending():
    sequence = checker()
    assert not any(sequence.tick(False, 16) for _ in range(100))
