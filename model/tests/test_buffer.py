"""Receive buffer at flit level."""

import pytest

from agung_rxl_model.buffer import BufferOverflow, CreditOverrun, ReceiveBuffer


def test_cut_through_when_credits_held():
    buffer = ReceiveBuffer()
    buffer.step([], 0b11)
    buffer.step([], 0)
    assert buffer.step(["a", "b"], 0) == ["a", "b"]
    assert len(buffer) == 0


def test_credits_count_from_second_cycle():
    buffer = ReceiveBuffer()
    assert buffer.step(["a"], 0b01) == []
    assert buffer.step([], 0) == []
    assert buffer.step([], 0) == ["a"]


def test_order_and_two_per_cycle():
    buffer = ReceiveBuffer()
    sent = []
    for cycle in range(10):
        sent += buffer.step([f"{cycle}.0", f"{cycle}.1"] if cycle < 5 else [], 0b01)
    assert sent == [f"{cycle}.{slot}" for cycle in range(5) for slot in (0, 1)][:8]


def test_holds_256_and_no_more():
    buffer = ReceiveBuffer()
    for cycle in range(128):
        buffer.step([2 * cycle, 2 * cycle + 1], 0)
    assert len(buffer) == 256
    with pytest.raises(BufferOverflow):
        buffer.step([256], 0)


def test_credit_overrun_detected():
    buffer = ReceiveBuffer()
    for _ in range(128):
        buffer.step([], 0b11)
    with pytest.raises(CreditOverrun):
        buffer.step([], 0b01)


def test_credit_overrun_counts_the_registered_credit():
    buffer = ReceiveBuffer()
    for _ in range(128):
        buffer.step([], 0b11)
    with pytest.raises(CreditOverrun):
        buffer.step([], 0b01)
        buffer.step(["a"], 0)
