"""Link states down, train and run."""

from agung_rxl_model.link import LinkBench
from agung_rxl_model.receiver import DOWN, RUN, TRAIN, LinkConfig
from agung_rxl_model.transmitter import TrainingPlan


def bench(**options):
    options.setdefault("plan", TrainingPlan(opening_nulls=200))
    return LinkBench(skew=[lane % 4 for lane in range(16)], shift=[lane for lane in range(16)], **options)


def test_down_lasts_sixteen_cycles_after_reset():
    link = bench()
    link.run(40)
    assert link.states[:2] == [(0, DOWN), (16, TRAIN)]
    assert link.trains == []


def test_enable_holds_down():
    link = bench(config=LinkConfig(enable=False, train_timeout=0))
    link.run(300)
    assert link.states == [(0, DOWN)]

    # The far end has sent TS1 since the reset message, and the first exit
    # from down sends no train message, so only the second attempt sees zeros
    link.receiver.config.enable = True
    link.run_until_up(1000)
    assert [state for _, state in link.states] == [DOWN, TRAIN, DOWN, TRAIN, RUN]
    assert link.states[2][0] - link.states[1][0] == 256
    assert link.trains == [link.states[3][0]]


def test_clearing_enable_in_run_goes_down_and_stays():
    link = bench()
    link.run_until_up()
    link.receiver.config.enable = False
    link.run(200)
    assert link.states[-1][1] == DOWN
    assert link.trains == []
    assert link.receiver.outputs.phy_lock == 0


def test_enable_again_trains_without_time_out():
    # The train message on leaving down restarts the far end, which has kept sending flits
    link = bench(data_limit=3000)
    link.run_until_up()
    link.run(100)
    link.receiver.config.enable = False
    link.run(300)
    link.receiver.config.enable = True
    leaving = link.run_until(lambda: link.receiver.state == TRAIN, 2)
    up = link.run_until_up(1000)
    assert link.trains == [leaving]
    assert [state for _, state in link.states] == [DOWN, TRAIN, RUN, DOWN, TRAIN, RUN]
    assert up - leaving < 300
    assert link.transmitter.trainings == 2
    link.run_until(lambda: len(link.switch.received) == 3000, 3000)
    assert link.delivered == list(range(3000))


def test_retrain_in_run_and_back():
    link = bench(data_limit=100)
    link.run_until_up()
    link.step(retrain=True)
    assert link.states[-1][1] == DOWN
    link.run_until(lambda: link.receiver.state == RUN and link.receiver.flit_lock, 1000)
    link.run_until(lambda: len(link.switch.received) == 100, 1000)
    assert link.delivered == list(range(100))
    assert len(link.trains) == 1
    assert link.transmitter.trainings == 2


def test_retrain_in_down_has_no_effect():
    link = bench()
    link.run(5)
    link.step(retrain=True)
    link.run(20)
    assert link.states[:2] == [(0, DOWN), (16, TRAIN)]
    assert link.trains == []


def test_dead_lane_times_out_training():
    # A lane with constant zeros never seeds its descrambler
    config = LinkConfig(train_timeout=0)
    link = bench(config=config)
    link.channel.delay[9] = 10 ** 9
    link.run(16 + 256 + 16 + 5)
    assert link.states[:4] == [(0, DOWN), (16, TRAIN), (16 + 256, DOWN), (16 + 256 + 16, TRAIN)]
    assert link.trains == [16 + 256 + 16]
    assert link.receiver.lanes[9].descrambler.mode == "seed"


def test_bit_slip_times_out_hunting():
    link = bench(data_limit=4000)
    link.run_until_up()
    link.run(100)
    link.channel.slip(11, 1)
    start = link.cycle
    link.run_until(lambda: link.receiver.aligner.mode == "hunt", 100)
    hunting = link.cycle
    link.run_until(lambda: link.receiver.state == DOWN, 600)
    assert link.cycle == hunting + 512
    assert hunting - start < 20
    assert len(link.retries) == 1
    link.run_until(lambda: len(link.switch.received) == 4000 and link.transmitter.tokens == 256, 6000)
    assert link.delivered == list(range(4000))


def test_lstatus_fields():
    link = bench(plan=TrainingPlan(opening_nulls=200, padding=3))
    link.run_until_up()
    status = link.receiver.lstatus()
    assert status & 0x3 == RUN
    assert status >> 2 & 1 == 1
    assert status >> 3 & 1 == 0
    assert status >> 4 & 0xF == 3
    assert status >> 16 == 0xFFFF


def test_sixteen_zero_words_miss_a_short_loop_after_reset():
    # The reset message can start the far end during the 16 down cycles, so
    # the zeros must outlast them or the first attempt times out
    def states(zero_words):
        link = LinkBench(plan=TrainingPlan(zero_words=zero_words, opening_nulls=200),
                         message_delay=1, lock_delay=1, event_delay=0, base_words=0,
                         config=LinkConfig(train_timeout=0))
        link.run(1200)
        return [state for _, state in link.states]

    assert states(16) == [DOWN, TRAIN, DOWN, TRAIN, RUN]
    assert states(20) == [DOWN, TRAIN, RUN]
    assert states(32) == [DOWN, TRAIN, RUN]


def test_idle_link_requests_no_retry():
    # Run starts with retry-pending clear, so an idle link stays quiet
    link = bench(data_limit=0)
    link.run_until_up()
    assert not link.receiver.retry_pending
    link.run(1200)
    assert link.retries == []
    link.transmitter.data_limit = 10
    link.run(100)
    assert link.delivered == list(range(10))
    assert link.retries == []
    assert not link.receiver.retry_pending


def test_retraining_clears_retry_pending():
    # A retry is pending when the link goes down, and run starts without it
    def corrupt(sent):
        return 1 << 20 if sent.data_index == 500 and not sent.replay else 0

    link = bench(data_limit=3000, corrupt=corrupt)
    link.run_until(lambda: link.receiver.retry_pending, 2000)
    link.step(retrain=True)
    link.run_until(lambda: link.receiver.state == DOWN, 2)
    link.step()
    assert not link.receiver.retry_pending
    link.run_until_up(1000)
    assert not link.receiver.retry_pending
    assert len(link.retries) == 1
    link.run_until(lambda: len(link.switch.received) == 3000, 4000)
    assert link.delivered == list(range(3000))
