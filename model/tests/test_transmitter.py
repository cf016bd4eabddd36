"""Far transmitter: training sequence, replay window and tokens."""

import pytest

from agung_rxl_model.flit import decode
from agung_rxl_model.scrambler import Descrambler
from agung_rxl_model.symbols import EOT, ts1
from agung_rxl_model.token_return import Message
from agung_rxl_model.transmitter import ENDING, FLITS, FarTransmitter, TrainingPlan, lane_seeds

RESET = Message(0, 0, 0xFF, True, True)


def started(**options):
    transmitter = FarTransmitter(**options)
    transmitter.receive(RESET)
    return transmitter


def to_flits(transmitter, cycles=1):
    """Run until flits are sent, then for cycles more; returns the new log entries."""
    while transmitter.phase != FLITS:
        transmitter.step(True)
    first = len(transmitter.log)
    for _ in range(cycles):
        transmitter.step(True)
    return transmitter.log[first:]


def message(rrp, tokens=0, retry=False, train=False):
    return Message(0, tokens, rrp, retry, train)


@pytest.mark.parametrize("lock_cycle, ts1_words", [(0, 96), (32 + 50, 50 + 64)])
def test_training_sequence_on_every_lane(lock_cycle, ts1_words):
    # Default plan: 32 zero words, TS1 for 96 words and 64 words after lock
    transmitter = started()
    lanes = [Descrambler() for _ in range(16)]
    for descrambler, seed in zip(lanes, lane_seeds()):
        descrambler.mode, descrambler.state = "run", seed
    words = []
    for cycle in range(32 + ts1_words + 8):
        line = transmitter.step(cycle >= lock_cycle)
        plain = [descrambler.step(word)[0] for descrambler, word in zip(lanes, line)]
        assert len(set(plain)) == 1
        words.append(plain[0])
    assert words[:32] == [0] * 32
    assert words[32:32 + ts1_words] == [ts1(index) for index in range(ts1_words)]
    assert words[32 + ts1_words:] == [EOT] * 8
    assert transmitter.phase == FLITS


def test_lock_lost_during_ts1_restarts_the_count():
    transmitter = started()
    locked = [False] * 100 + [True] * 20 + [False] + [True] * 200
    phases = []
    for partner_locked in locked:
        transmitter.step(partner_locked)
        phases.append(transmitter.phase)
    # TS1 ends with the word of cycle 184, the 64th with lock seen again
    assert phases.index(ENDING) == 184


def test_data_flits_count_tokens_and_window():
    transmitter = started()
    sent = to_flits(transmitter, 200)
    data = [entry for entry in sent if entry.kind == "data"]
    # At most 255 unacknowledged, then NULL flits
    assert len(data) == 255
    assert [entry.frp for entry in data] == list(range(255))
    assert data[0].mark and not any(entry.mark for entry in data[1:])
    assert transmitter.tokens == 1
    for entry in data:
        fields, good = decode(entry.value)
        assert good and fields.data and fields.frp == entry.frp


def test_acknowledge_then_retry_replays_from_rrp_plus_one():
    transmitter = started()
    to_flits(transmitter, 20)
    transmitter.receive(message(rrp=9, tokens=10, retry=True))
    assert transmitter.tokens == 256 - 40 + 10
    sent = [entry for entry in to_flits(transmitter, 20) if entry.kind == "data"]
    assert [entry.frp for entry in sent[:30]] == list(range(10, 40))
    assert [entry.replay for entry in sent[:30]] == [True] * 30
    assert sent[0].mark and not any(entry.mark for entry in sent[1:])
    assert not sent[30].replay and sent[30].frp == 40


def test_retry_with_empty_window_marks_next_new_flit():
    transmitter = started(data_limit=4)
    to_flits(transmitter, 4)
    transmitter.receive(message(rrp=3, tokens=4, retry=True))
    transmitter.data_limit = 5
    sent = [entry for entry in to_flits(transmitter, 2) if entry.kind == "data"]
    assert [(entry.frp, entry.mark, entry.replay) for entry in sent] == [(4, True, False)]


def test_train_keeps_tokens_and_replays_after_training():
    transmitter = started()
    to_flits(transmitter, 10)
    transmitter.receive(message(rrp=4, train=True))
    assert transmitter.phase == "zeros" and transmitter.tokens == 256 - 20
    sent = [entry for entry in to_flits(transmitter, 10) if entry.kind == "data"]
    assert sent[0].frp == 5 and sent[0].mark and sent[0].replay
    assert transmitter.tokens == 256 - 20 - 5


def test_reset_message_restarts_from_256_tokens_and_frp_0():
    transmitter = started()
    to_flits(transmitter, 10)
    transmitter.receive(RESET)
    assert transmitter.tokens == 256 and not transmitter.window
    sent = [entry for entry in to_flits(transmitter, 1) if entry.kind == "data"]
    assert sent[0].frp == 0 and sent[0].mark and not sent[0].replay


def test_padding_and_back_to_back_flits():
    transmitter = started(plan=TrainingPlan(padding=5))
    sent = to_flits(transmitter, 10)
    eot_end = 16 * (transmitter.cycle - 10)
    assert sent[0].start_bit == eot_end + 5
    assert [entry.start_bit for entry in sent] == [eot_end + 5 + 8 * index for index in range(len(sent))]
