"""Design review cases at link level."""

from agung_rxl_model import scenario
from agung_rxl_model.link import LinkBench
from agung_rxl_model.receiver import DOWN, RUN, TRAIN
from agung_rxl_model.transmitter import TS1, TrainingPlan
from conftest import load_case

SCENARIOS = load_case("link_scenarios.json")


def run_scenario(name, **changes):
    description = dict(SCENARIOS[name], **changes)
    link = scenario.run(description)
    assert link.delivered == list(range(description["data_limit"])), "payload sequence"
    assert link.transmitter.tokens == 256
    return link


def test_full_buffer_with_credits_withheld():
    link = run_scenario("full_buffer")
    assert link.peak_buffer == 256
    assert link.switch.received[0][0] > link.peak_cycle
    assert link.tokens_returned == 256
    assert link.retries == []


def test_crc_errors_in_null_and_data_flits_under_load():
    link = run_scenario("crc_errors_under_load")
    kinds = [sent.kind for sent in link.corruptor.hits]
    assert kinds == ["null", "data", "null", "data"]
    assert len(link.retries) == SCENARIOS["crc_errors_under_load"]["expect"]["retries"]
    assert link.crc_errors == 4
    assert link.peak_buffer > 64
    assert link.lane_errors == [0] * 16


def test_corrupted_replay_ends_by_retry_time_out():
    link = run_scenario("corrupted_replay")
    assert len(link.retries) == SCENARIOS["corrupted_replay"]["expect"]["retries"]
    # RETRY_TIMEOUT resets to 0x1F, (0x1F + 1) x 16 cycles
    assert link.retries[1] - link.retries[0] == 512
    replays = [sent for sent in link.transmitter.log if sent.data_index == 300]
    assert [sent.mark for sent in replays] == [False, True, True]


def test_corrupted_null_under_continuous_traffic_retries_once():
    link = run_scenario("null_under_continuous_traffic")
    assert len(link.retries) == 1


def test_without_mark_a_corrupted_null_starts_a_retry_chain():
    link = run_scenario("null_under_continuous_traffic", use_mark=False)
    assert len(link.retries) > 20


def test_retraining_keeps_tokens_and_never_overfills():
    link = run_scenario("retrain_under_load")
    assert len(link.trains) == SCENARIOS["retrain_under_load"]["expect"]["trains"]
    resets = [message for _, message in link.messages if message.train and message.retry]
    assert len(resets) == 1
    # Tokens were out in the buffer at each retraining and were kept
    assert all(tokens < 256 for tokens in link.transmitter.tokens_at_training[1:])
    assert 200 < link.peak_buffer <= 256


def test_first_flit_lost_while_hunting_retried_by_next_flit():
    # The pair after lock holds an unexpected FRP, far ahead of the 512-cycle time-out
    link = LinkBench(plan=TrainingPlan(opening_nulls=0), data_limit=200)
    up = link.run_until_up()
    link.run_until(lambda: len(link.switch.received) == 200, 1000)
    assert link.delivered == list(range(200))
    assert link.retries == [up + 1]


def test_replay_lost_while_hunting_retried_by_next_flit():
    link = LinkBench(plan=TrainingPlan(opening_nulls=0), data_limit=3000)
    link.run_until_up()
    link.run(300)
    link.step(retrain=True)
    up = link.run_until_up()
    link.run_until(lambda: len(link.switch.received) == 3000, 4000)
    assert link.delivered == list(range(3000))
    assert [state for _, state in link.states] == [DOWN, TRAIN, RUN, DOWN, TRAIN, RUN]
    assert link.retries[-1] == up + 1


def test_burst_lost_while_hunting_waits_for_next_data_flit():
    # Nothing requests a retry until another data flit arrives
    link = LinkBench(plan=TrainingPlan(opening_nulls=0), data_limit=20)
    link.run_until_up()
    link.run(1500)
    assert link.delivered == [] and link.retries == []
    assert not link.receiver.retry_pending
    link.transmitter.data_limit = 21
    link.run(100)
    assert link.delivered == list(range(21))
    assert len(link.retries) == 1


def test_receiver_reset_in_mid_traffic():
    link = LinkBench(plan=TrainingPlan(opening_nulls=200), data_limit=2000,
                     credit_policy=lambda cycle: 1)
    link.run_until_up()
    link.run(500)
    before = len(link.switch.received)
    link.reset_receiver()
    link.run_until(lambda: link.transmitter.offered == 2000 and link.transmitter.tokens == 256
                   and not link.transmitter.window, 8000)

    # Flits held at the reset are lost, everything else arrives once and in order
    delivered = link.delivered
    assert delivered[:before] == list(range(before))
    assert delivered == sorted(set(delivered))
    assert delivered[-1] == 1999
    resets = [message for _, message in link.messages if message.train and message.retry]
    assert len(resets) == 2


def test_injected_ts1_errors_counted_exactly():
    link = LinkBench(skew=[lane % 3 for lane in range(16)], plan=TrainingPlan(opening_nulls=200),
                     data_limit=2000)
    link.run_until(lambda: link.transmitter.phase == TS1, 200)
    start = link.cycle
    # TS1 40, 41 on lane 2 and TS1 70 on lane 7, after deskew has started
    for lane, word, mask in [(2, 40, 0x0400), (2, 41, 0x0002), (7, 70, 0x8000)]:
        link.channel.inject_sent(start + word, lane, mask)
    link.run_until(lambda: len(link.switch.received) == 2000, 4000)
    assert link.delivered == list(range(2000))
    assert link.lane_errors == [2 if lane == 2 else 1 if lane == 7 else 0 for lane in range(16)]
