"""Empty-buffer latency against the pipeline table."""

import pytest

from agung_rxl_model.latency import flit_latency, latency_range, latency_table, latest_lane_offset
from agung_rxl_model.link import LinkBench
from agung_rxl_model.transmitter import TrainingPlan


def test_table_spans_eight_to_ten():
    values = latency_table().values()
    assert min(low for low, _ in values) == 8
    assert max(high for _, high in values) == 10
    assert latency_range(0, 0) == (10, 10)
    assert latency_range(15, 15) == (8, 8)


def test_latest_lane_offset():
    assert latest_lane_offset([32 + 3, 48 + 1, 48 + 9, 16 + 15]) == 9


@pytest.mark.parametrize("bit_offset", range(16))
def test_simulated_latency_matches_table(bit_offset):
    # Latest lanes (skew 2) carry bit_offset at most, the others any shift
    skew = [2 if lane % 3 == 0 else lane % 2 for lane in range(16)]
    shift = [min(bit_offset, lane) if skew[lane] == 2 else (5 * lane) % 16 for lane in range(16)]
    for padding in range(1, 9):
        link = LinkBench(skew=skew, shift=shift, data_limit=9,
                         plan=TrainingPlan(padding=padding, opening_nulls=180))
        link.run_until_up(800)
        assert link.receiver.flit_offset == padding
        link.run_until(lambda: len(link.switch.received) == 9, 300)

        offset = latest_lane_offset(link.channel.delay)
        assert offset == bit_offset
        records = link.latencies()
        assert len(records) == 9
        for latency, slot, _ in records:
            assert latency == flit_latency(offset, padding, slot)
