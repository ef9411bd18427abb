"""Port reference model tests"""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import rgr_ref  # noqa: E402
from rgr_ref import PSN_MOD, PortReference, pack_header, run, unpack_header  # noqa: E402


def send_line(model, t, psn):
    model.response_beat(t, psn, 0)
    return model.response_beat(t + 1, psn, 1)


def take_in_order(model, count, start=0, address_base=0x1000):
    for psn in range(count):
        assert model.get(start + psn, psn, address_base + psn) == "new"


def counters(model):
    return model.expectation().counters


def ack_problems(result):
    return [v for v in result.violations if "ACK" in v or "NAK" in v]


# Classification

def test_header_fields_round_trip():
    header = pack_header(0xABCDEF, 0x1_2345_6789, 0x0C, 0)
    assert unpack_header(header) == (0xABCDEF, 0x1_2345_6789, 0x0C, 0)


def test_new_gets_advance_expected_psn():
    model = PortReference()
    take_in_order(model, 3)
    assert model.expected == 3
    assert counters(model)["GETS"] == {3}


def test_get_ahead_of_gap_is_dropped_with_one_nak():
    model = PortReference()
    assert model.get(0, 0, 0x10) == "new"
    assert model.get(1, 3, 0x13) == "ahead"
    assert model.get(2, 4, 0x14) == "ahead"
    result = model.expectation()
    assert result.counters["DROPS"] == {2}
    assert result.naks == [1]


def test_new_nak_after_expected_psn_moves():
    model = PortReference()
    model.get(0, 2, 0)
    model.ack(1, 1, 0)
    model.get(2, 0, 0x20)
    model.get(3, 2, 0)
    model.ack(4, 1, 1)
    result = model.expectation()
    assert result.naks == [0, 1]
    assert result.counters["NAKS"] == {2}
    assert not result.violations


def test_ahead_reaches_half_the_psn_space():
    model = PortReference()
    assert model.get(0, (1 << 23) - 1, 0) == "ahead"
    assert model.get(1, 1 << 23, 0) == "outside"
    assert counters(model)["DROPS"] == {2}


def test_psn_far_below_window_is_outside():
    model = PortReference(window=4)
    take_in_order(model, 6)
    assert model.get(10, 1, 0) == "outside"
    assert model.get(11, 2, 0) in ("free", "dropped")
    assert counters(model)["DROPS"] == {1}
    assert counters(model)["DUPLICATES"] == {1}


def test_psn_not_received_since_reset_is_outside():
    model = PortReference()
    model.get(0, PSN_MOD - 1, 0)
    assert model.expectation().counters["DROPS"] == {1}
    assert model.expectation().naks == []


def test_malformed_header_is_dropped_without_nak():
    model = PortReference()
    assert model.get(0, header=pack_header(0, 0x40, opcode=0x0D)) == "malformed"
    assert model.get(1, header=pack_header(0, 0x40, reserved=1)) == "malformed"
    assert model.expected == 0
    result = model.expectation()
    assert result.counters["DROPS"] == {2}
    assert result.naks == []


def test_psn_arithmetic_wraps():
    model = PortReference()
    model.expected = PSN_MOD - 1
    model.taken_since_reset = 10
    assert model.get(0, PSN_MOD - 1, 0x1) == "new"
    assert model.get(1, 0, 0x2) == "new"
    assert model.expected == 1
    assert model.get(2, PSN_MOD - 1, 0) in ("free", "dropped")
    assert counters(model)["DUPLICATES"] == {1}


# Response order and data

def test_new_lines_leave_in_psn_order():
    model = PortReference()
    take_in_order(model, 3)
    for psn in range(3):
        assert send_line(model, 10 + 2 * psn, psn) == 0x1000 + psn
    assert not model.finish(20).violations


def test_new_line_out_of_order_is_flagged():
    model = PortReference()
    take_in_order(model, 2)
    send_line(model, 10, 1)
    assert any("out of PSN order" in v for v in model.violations)


def test_two_beats_of_a_line_are_consecutive():
    model = PortReference()
    take_in_order(model, 2)
    model.response_beat(10, 0, 0)
    model.response_beat(11, 1, 0)
    assert any("waits for its second" in v for v in model.violations)


def test_unsent_new_line_is_flagged_at_finish():
    model = PortReference()
    take_in_order(model, 2)
    send_line(model, 10, 0)
    assert any("PSN 1 never left" in v for v in model.finish(30).violations)


# Duplicates

def test_back_to_back_duplicate_is_dropped():
    model = PortReference()
    model.get(0, 0, 0x500)
    model.get(1, 0, 0x500)
    send_line(model, 10, 0)
    result = model.finish(20)
    assert result.counters["DUPLICATES"] == {1}
    assert result.counters["DUP_DROPS"] == {1}
    assert not result.violations


def test_duplicate_after_first_response_is_replayed_with_first_address():
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    model.get(10, 1, 0x501)
    assert model.get(12, 0, 0x999) == "replayed"
    assert send_line(model, 14, 0) == 0x500
    send_line(model, 16, 1)
    result = model.finish(30)
    assert not result.violations
    assert result.counters["DUP_DROPS"] == {0}
    assert result.counters["REPLAYS"] == {1}


def test_missing_replay_is_flagged():
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    model.get(10, 0, 0x500)
    assert any("replay of PSN 0 never left" in v for v in model.finish(40).violations)


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_duplicate_at_end_of_first_response_is_free(offset):
    last_beat = 11
    model = PortReference()
    model.get(0, 0, 0x500)
    model.response_beat(10, 0, 0)
    if offset < 0:
        model.get(last_beat + offset, 0, 0x500)
        model.response_beat(last_beat, 0, 1)
    else:
        model.response_beat(last_beat, 0, 1)
        model.get(last_beat + offset, 0, 0x500)
    result = model.finish(40)
    assert not result.violations
    assert result.counters["DUP_DROPS"] == {0, 1}


def test_free_duplicate_may_be_replayed():
    model = PortReference()
    model.get(0, 0, 0x500)
    model.response_beat(10, 0, 0)
    model.response_beat(11, 0, 1)
    model.get(12, 0, 0x500)
    send_line(model, 14, 0)
    result = model.finish(40)
    assert not result.violations
    assert result.counters["DUP_DROPS"] == {0}


def test_duplicate_while_replay_outstanding_is_dropped():
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    assert model.get(10, 0, 0x500) == "replayed"
    assert model.get(11, 0, 0x500) == "dropped"
    send_line(model, 14, 0)
    result = model.finish(30)
    assert result.counters["DUPLICATES"] == {2}
    assert result.counters["DUP_DROPS"] == {1}
    assert not result.violations


def test_replay_leaves_before_later_new_lines():
    model = PortReference()
    take_in_order(model, 2)
    send_line(model, 5, 0)
    send_line(model, 7, 1)
    model.get(10, 0, 0x1000)
    model.get(11, 2, 0x1002)
    send_line(model, 14, 2)
    send_line(model, 16, 0)
    assert any("ahead of the replay" in v for v in model.violations)


def test_free_replay_that_is_sent_keeps_its_place():
    model = PortReference()
    model.get(0, 0, 0x500)
    model.response_beat(10, 0, 0)
    model.response_beat(11, 0, 1)
    model.get(12, 0, 0x500)
    model.get(13, 1, 0x501)
    send_line(model, 16, 1)
    send_line(model, 18, 0)
    assert any("taken after its duplicate" in v for v in model.violations)


def test_replay_place_among_earlier_new_lines_is_free():
    for replay_first in (True, False):
        model = PortReference()
        take_in_order(model, 2)
        send_line(model, 5, 0)
        model.get(8, 0, 0x1000)
        lines = [0, 1] if replay_first else [1, 0]
        for n, psn in enumerate(lines):
            send_line(model, 10 + 2 * n, psn)
        assert not model.finish(30).violations


def test_line_sent_twice_without_duplicate_is_flagged():
    model = PortReference()
    take_in_order(model, 1)
    send_line(model, 5, 0)
    send_line(model, 7, 0)
    assert any("no duplicate outstanding" in v for v in model.violations)


# Replay buffer and evictions

def replay_after_eviction(evict_time, duplicate_time=20):
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    model.evict(evict_time, 0)
    model.get(duplicate_time, 0, 0x500)
    send_line(model, duplicate_time + 6, 0)
    return model.finish(duplicate_time + 20)


def test_duplicate_after_eviction_bound_is_fetched_again():
    result = replay_after_eviction(evict_time=16)
    assert result.replay_refetch_pairs == {(0, 1)}


def test_duplicate_inside_eviction_bound_is_either():
    result = replay_after_eviction(evict_time=17)
    assert result.replay_refetch_pairs == {(1, 0), (0, 1)}


def test_duplicate_without_eviction_is_replayed_from_buffer():
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    model.get(20, 0, 0x500)
    send_line(model, 26, 0)
    assert model.finish(40).replay_refetch_pairs == {(1, 0)}


def test_eviction_while_replay_waits_is_either():
    model = PortReference()
    model.get(0, 0, 0x500)
    send_line(model, 5, 0)
    model.get(20, 0, 0x500)
    model.evict(22, 0)
    send_line(model, 26, 0)
    assert model.finish(40).replay_refetch_pairs == {(1, 0), (0, 1)}


def test_eviction_before_first_send_may_refetch():
    model = PortReference()
    model.get(0, 0, 0x500)
    model.evict(3, 0)
    send_line(model, 10, 0)
    result = model.finish(30)
    assert result.counters["REFETCHES"] == {0, 1}
    assert not result.violations


# Acknowledgements

def test_ack_after_count():
    model = PortReference(ack_count=4, ack_timer=0)
    take_in_order(model, 4)
    model.ack(5, 0, 3)
    assert not ack_problems(model.finish(20))


def test_missing_count_ack_is_late():
    model = PortReference(ack_count=4, ack_timer=0)
    take_in_order(model, 4)
    assert any("count ACK for PSN 3 is late" in v for v in model.finish(20).violations)


def test_ack_before_count_or_timer_is_flagged():
    model = PortReference(ack_count=4, ack_timer=50)
    take_in_order(model, 2)
    model.ack(3, 0, 1)
    assert any("neither count nor timer" in v for v in model.violations)


def test_ack_after_timer():
    model = PortReference(ack_count=8, ack_timer=10)
    model.get(0, 0, 0)
    model.get(4, 1, 0)
    model.ack(12, 0, 1)
    assert not ack_problems(model.finish(30))
    late = PortReference(ack_count=8, ack_timer=10)
    late.get(0, 0, 0)
    assert any("timer ACK" in v for v in late.finish(30).violations)


def test_ack_carries_highest_in_order_psn():
    model = PortReference(ack_count=2, ack_timer=0)
    take_in_order(model, 3)
    model.ack(4, 0, 2)
    assert not model.violations
    model.ack(5, 0, 7)
    assert any("above the highest" in v for v in model.violations)


def test_ack_psn_never_decreases():
    model = PortReference(ack_count=1, ack_timer=0)
    take_in_order(model, 3)
    model.ack(4, 0, 2)
    model.ack(5, 0, 1)
    assert any("below the previous ACK" in v for v in model.violations)


def test_nak_goes_ahead_of_queued_ack():
    model = PortReference(ack_count=1, ack_timer=0, ack_latency=8)
    model.set_ack_ready(0, 0)
    model.get(1, 0, 0)
    model.get(2, 5, 0)
    model.set_ack_ready(6, 1)
    model.ack(10, 0, 0)
    assert any("ahead of the NAK" in v for v in model.violations)
    ordered = PortReference(ack_count=1, ack_timer=0, ack_latency=8)
    ordered.set_ack_ready(0, 0)
    ordered.get(1, 0, 0)
    ordered.get(2, 5, 0)
    ordered.set_ack_ready(6, 1)
    ordered.ack(7, 1, 1)
    ordered.ack(8, 0, 0)
    assert not ack_problems(ordered.finish(20))


def test_ack_ready_low_holds_the_deadline():
    model = PortReference(ack_count=1, ack_timer=0)
    model.set_ack_ready(0, 0)
    model.get(1, 0, 0)
    model.set_ack_ready(30, 1)
    model.ack(31, 0, 0)
    assert not ack_problems(model.finish(40))


def test_ack_count_zero_uses_timer_only():
    model = PortReference(ack_count=0, ack_timer=5)
    take_in_order(model, 20)
    assert model.ack_due is not None and model.ack_due.kind == "timer ACK"


def test_ack_timer_zero_uses_count_only():
    model = PortReference(ack_count=3, ack_timer=0)
    model.get(0, 0, 0)
    assert ack_problems(model.finish(500)) == []


# Reset and helpers

def test_reset_expects_psn_zero_and_forgets_window():
    model = PortReference()
    take_in_order(model, 5)
    model.reset(20)
    assert model.get(21, 3, 0) == "ahead"
    assert model.get(22, 0, 0x77) == "new"
    assert counters(model)["GETS"] == {1}


def test_run_takes_an_event_list():
    result = run([
        (0, "get", 0, 0x100),
        (1, "header", pack_header(1, 0x101)),
        (6, "beat", 0, 0),
        (7, "beat", 0, 1),
        (8, "beat", 1, 0),
        (9, "beat", 1, 1),
        (12, "get", 0, 0x100),
        (15, "beat", 0, 0),
        (16, "beat", 0, 1),
        (30, "finish"),
    ], ack_count=0, ack_timer=0)
    assert not result.violations
    assert [psn for psn, _ in result.new_responses] == [0, 1]
    assert result.counters["REPLAYS"] == {1}


def test_events_must_come_in_time_order():
    model = PortReference()
    model.get(5, 0, 0)
    with pytest.raises(rgr_ref.ReferenceMismatch):
        model.get(4, 1, 0)
