"""Token return."""

from agung_rxl_model.link import LinkBench
from agung_rxl_model.receiver import Outputs
from agung_rxl_model.token_return import TokenReturn
from agung_rxl_model.transmitter import TrainingPlan


def events(tokens=0, rrp=0xFF, accept=False, retry=False, train=False):
    return Outputs(ret_tokens=tokens, ret_rrp=rrp, ret_accept=accept, ret_retry=retry, ret_train=train)


def idle(links=8):
    return [events() for _ in range(links)]


def test_reset_message_from_every_link_in_order():
    tokens = TokenReturn()
    taken = [tokens.step(idle()) for _ in range(10)]
    messages = [message for message in taken if message]
    assert [message.link for message in messages] == list(range(8))
    assert all(message.train and message.retry and message.tokens == 0 and message.rrp == 0xFF
               for message in messages)


def test_round_robin_from_the_link_after_the_last_grant():
    tokens = TokenReturn(event_delay=[0] * 8)
    for _ in range(12):
        tokens.step(idle())
    busy = idle()
    for link in (1, 4, 6):
        busy[link] = events(tokens=1)
    grants = []
    for _ in range(12):
        message = tokens.step(busy)
        if message:
            grants.append(message.link)
    assert grants[:6] == [1, 4, 6, 1, 4, 6]


def test_ready_low_loses_nothing():
    tokens = TokenReturn(links=2, event_delay=[1, 1])
    for _ in range(5):
        tokens.step(idle(2))
    frp = 0
    for cycle in range(1000):
        freed = int(cycle % 4 == 0)
        frp = (frp + freed) & 0xFF
        tokens.step([events(tokens=freed, rrp=frp, accept=bool(freed)), events(retry=cycle == 500)],
                    ready=False)
    taken = [tokens.step(idle(2)) for _ in range(10)]
    messages = [message for message in taken if message]
    assert sum(message.tokens for message in messages if message.link == 0) == 250
    assert [message.rrp for message in messages if message.link == 0][-1] == frp
    assert any(message.retry for message in messages if message.link == 1)


def test_tokens_and_frp_survive_a_long_stall_under_load():
    stall = range(400, 1400)
    link = LinkBench(plan=TrainingPlan(opening_nulls=200), data_limit=3000,
                     ready_policy=lambda cycle: cycle not in stall)
    link.run_until(lambda: len(link.switch.received) == 3000 and link.transmitter.tokens == 256, 6000)
    assert link.delivered == list(range(3000))
    assert link.transmitter.last_acked == (3000 - 1) & 0xFF
    assert link.retries == []
