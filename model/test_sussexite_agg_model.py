# ============================================================================
# test_sussexite_agg_model.py : tests of the Sussexite-AGG reference model
# ============================================================================

import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sussexite_agg_model as agg


def job(number, round_):
    return (number << 4) | (round_ % 16)


def elements(value):
    return [value] * agg.ELEMENTS


def ramp(offset):
    return [((index + offset) % 256) - 128 for index in range(agg.ELEMENTS)]


def engine(contributors=4, timeout=100, grace=50):
    model = agg.SussexiteAggModel()
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, contributors)
    model.ring_write(agg.ADDRESS_TIMEOUT, timeout)
    model.ring_write(agg.ADDRESS_GRACE, grace)
    return model


def expire(model, slot):
    model.time_base(model.slots[slot].deadline)
    assert model.slots[slot].state == "ready"


def end_grace(model, correction_index):
    model.time_base(model.corrections[correction_index].grace_end)


# ----------------------------------------------------------------------------
# Averages
# ----------------------------------------------------------------------------

def test_reciprocal_is_rounded_half_up():
    for count in range(1, 57):
        exact = Fraction(1 << 24, count)
        assert agg.reciprocal(count) == int(exact + Fraction(1, 2))


def test_average_extremes_for_every_count():
    for count in range(1, 57):
        totals = {-128 * count, 127 * count, 0, 1, -1, 128 * count - 1, -128 * count + 1}
        totals |= {count * value for value in (-100, -1, 1, 100)}
        for total in totals:
            value = agg.average(total, count)
            assert -32768 <= value <= 32767
            assert abs(Fraction(value) - Fraction(256 * total, count)) <= 1
        assert agg.average(-128 * count, count) == -32768
        assert agg.average(127 * count, count) == 127 * 256


def test_average_matches_formula_for_every_sum():
    for count in range(1, 57):
        scale = Fraction((1 << 25) + count, 2 * count)
        scale = scale.numerator // scale.denominator
        for total in range(-128 * count, 127 * count + 1, max(1, count // 3)):
            exact = Fraction(total * scale, 1 << 16) + Fraction(1, 2)
            assert agg.average(total, count) == math.floor(exact)
    assert agg.average(-1, 3) == -85
    assert agg.average(100, 7) == 3657


def test_average_check_rejects_off_by_one():
    total, count = -7168, 56
    value = agg.average(total, count)
    assert agg.check_average(total, count, value)
    assert agg.check_average(total, count, value & 0xFFFF)
    assert not agg.check_average(total, count, value + 1)
    assert not agg.check_average(total, count, value - 1)


def test_result_check_reports_one_wrong_element():
    model = engine(contributors=1)
    model.packet(3, job(1, 0), 0, ramp(5))
    expected = model.grant()
    averages = list(expected.averages)
    averages[77] += 1
    observed = agg.ResultPacket(expected.slot, expected.job, expected.count, expected.bitmap,
                                expected.correction, tuple(averages))
    mismatches = agg.check_result(expected, observed)
    assert len(mismatches) == 1 and mismatches[0].startswith("element 77")
    assert agg.check_result(expected, expected) == []


def test_beats_round_trip():
    data = ramp(17)
    beats = agg.contribution_beats(data)
    assert len(beats) == 4
    assert agg.contribution_elements(beats) == data
    assert beats[1] & 0xFF == data[32] & 0xFF
    averages = [agg.average(value, 3) for value in range(-64, 64)]
    assert agg.result_averages(agg.result_beats(averages)) == averages


def test_release_averages_bit_exact():
    model = engine(contributors=3)
    contributions = [ramp(0), ramp(50), elements(-128)]
    for contributor, data in enumerate(contributions):
        model.packet(7, job(2, 1), contributor, data)
    result = model.grant()
    assert (result.slot, result.job, result.count, result.bitmap) == (7, job(2, 1), 3, 0b111)
    for index in range(agg.ELEMENTS):
        total = sum(data[index] for data in contributions)
        assert result.averages[index] == agg.average(total, 3)


# ----------------------------------------------------------------------------
# Decision table, one test per row
# ----------------------------------------------------------------------------

def test_row_1_slot_out_of_range():
    model = engine()
    for slot in (56, 60, 63):
        before = model.snapshot()[:2]
        assert model.packet(slot, job(1, 0), 0).row == 1
        assert model.snapshot()[:2] == before
    assert model.counters["INVALID"] == 3


def test_row_1_contributor_out_of_range():
    # Case c: contributors 56 to 63, and at or above CONTRIBUTORS
    model = engine(contributors=56)
    for contributor in range(56, 64):
        assert model.packet(1, job(1, 0), contributor).row == 1
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 5)
    for contributor in (5, 6, 55):
        assert model.packet(1, job(1, 0), contributor).row == 1
    assert model.counters["INVALID"] == 11
    assert model.slots[1].state == "idle"
    assert model.counters["ACCEPTED"] == 0


def test_effective_contributors():
    model = engine(contributors=0)
    assert model.contributors() == 56
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 60)
    assert model.contributors() == 56
    assert model.packet(0, job(1, 0), 55).row == 4
    assert model.packet(0, job(1, 0), 56).row == 1
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 0x47)
    assert model.ring_read(agg.ADDRESS_CONTRIBUTORS) == (7, False)


def test_row_2_duplicate_of_released_and_of_late():
    model = engine()
    model.packet(4, job(1, 0), 0)
    expire(model, 4)
    assert model.packet(4, job(1, 0), 0).row == 2
    assert model.packet(4, job(1, 0), 2).row == 3
    assert model.packet(4, job(1, 0), 2).row == 2
    assert model.counters["DUPLICATE"] == 2


def test_row_3_late_summed():
    model = engine()
    model.packet(4, job(1, 0), 0, elements(10))
    expire(model, 4)
    decision = model.packet(4, job(1, 0), 1, elements(-3))
    assert (decision.row, decision.target) == (3, 56)
    assert model.corrections[0].late_bitmap == 0b10
    assert model.slots[4].sums[0] == 10
    assert model.corrections[0].sums[0] == -3


def test_row_4_idle_opens():
    model = engine()
    model.time_base(500)
    decision = model.packet(9, job(3, 2), 1, elements(5))
    assert (decision.row, decision.target) == (4, 9)
    record = model.slots[9]
    assert (record.state, record.job, record.bitmap, record.count) == ("open", job(3, 2), 2, 1)
    assert record.deadline == 600


def test_row_5_duplicate_in_every_state():
    model = engine(contributors=2)
    model.packet(2, job(1, 0), 0)
    assert model.packet(2, job(1, 0), 0).row == 5
    model.packet(2, job(1, 0), 1)
    assert model.slots[2].state == "ready"
    assert model.packet(2, job(1, 0), 0).row == 5
    model.grant()
    assert model.packet(2, job(1, 0), 1).row == 5
    model.drain()
    assert model.packet(2, job(1, 0), 1).row == 5
    assert model.counters["DUPLICATE"] == 4


def test_row_6_open_sums():
    model = engine()
    model.packet(2, job(1, 0), 0, elements(20))
    decision = model.packet(2, job(1, 0), 3, elements(-7))
    assert (decision.row, decision.target) == (6, 2)
    assert model.slots[2].sums[5] == 13
    assert model.slots[2].count == 2


def test_row_7_late_dropped_without_grace():
    model = engine(contributors=2)
    model.packet(2, job(1, 5), 0)
    model.packet(2, job(1, 5), 1)
    model.grant()
    model.drain()
    assert model.packet(2, job(1, 5), 0).row == 5
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 3)
    assert model.packet(2, job(1, 5), 2).row == 7
    assert model.packet(2, job(1, 4), 2).row == 7
    assert model.packet(2, job(1, 13), 2).row == 7
    assert model.counters["LATE_DROPPED"] == 3


def test_row_8_closed_reopens():
    model = engine(contributors=1)
    model.packet(2, job(1, 5), 0, elements(9))
    model.grant()
    model.drain()
    decision = model.packet(2, job(1, 6), 0, elements(1))
    assert decision.row == 8
    assert (model.slots[2].state, model.slots[2].count) == ("ready", 1)
    assert model.slots[2].sums[0] == 1
    model.grant()
    model.drain()
    assert model.packet(2, job(7, 0), 0).row == 8


def test_row_9_conflict():
    model = engine()
    model.packet(2, job(1, 5), 0)
    assert model.packet(2, job(1, 6), 1).row == 9
    assert model.packet(2, job(2, 0), 1).row == 9
    expire(model, 2)
    end_grace(model, 0)
    assert model.packet(2, job(1, 6), 1).row == 9
    model.grant()
    assert model.packet(2, job(1, 6), 1).row == 9
    assert model.counters["CONFLICT"] == 4
    assert model.slots[2].job == job(1, 5)


def test_rows_are_taken_in_order():
    # Row 2 ahead of row 5: the contributor is in the released bitmap.
    model = engine()
    model.packet(4, job(1, 0), 0)
    expire(model, 4)
    assert model.packet(4, job(1, 0), 0).row == 2
    # Row 7 ahead of row 8: a closed slot is not reopened by an older value.
    model = engine(contributors=1)
    model.packet(4, job(1, 3), 0)
    model.grant()
    model.drain()
    assert model.packet(4, job(1, 2), 0).row == 7


# ----------------------------------------------------------------------------
# Cases from the plan review
# ----------------------------------------------------------------------------

def test_case_a_late_round_goes_to_its_correction_slot():
    model = engine(contributors=3, timeout=100, grace=1000)
    r = 4
    model.packet(6, job(1, r), 0, elements(1))
    expire(model, 6)
    model.grant()
    model.drain()

    model.packet(6, job(1, r + 1), 0, elements(2))
    expire(model, 6)
    model.grant()
    model.drain()

    model.packet(6, job(1, r + 2), 0, elements(3))
    assert model.corrections[0].state == "grace"
    assert (model.corrections[0].original, model.corrections[0].job) == (6, job(1, r))
    decision = model.packet(6, job(1, r), 1, elements(-50))
    assert (decision.row, decision.target) == (3, 56)
    assert model.slots[6].sums[0] == 3
    assert model.slots[6].count == 1

    end_grace(model, 0)
    correction = model.grant()
    assert correction.correction and correction.job == job(1, r)
    assert correction.averages[0] == -50 * 256


def test_case_a_late_round_dropped_after_grace():
    model = engine(contributors=3, timeout=100, grace=20)
    r = 4
    model.packet(6, job(1, r), 0)
    expire(model, 6)
    model.grant()
    model.drain()
    end_grace(model, 0)
    assert model.corrections[0].state == "free"

    model.packet(6, job(1, r + 1), 0)
    expire(model, 6)
    model.grant()
    model.drain()
    model.packet(6, job(1, r + 2), 0, elements(3))

    for index, correction in enumerate(model.corrections):
        if correction.original == 6 and correction.job == job(1, r + 1):
            end_grace(model, index)
    before = model.snapshot()[0][6]
    decision = model.packet(6, job(1, r), 1, elements(-50))
    assert decision.row == 7
    assert model.snapshot()[0][6] == before


def test_case_b_badly_framed_packet_leaves_no_trace():
    model = engine(contributors=1)
    model.packet(8, job(1, 0), 0, elements(4))
    model.grant()
    model.drain()
    assert model.slots[8].state == "closed"
    before_slots, before_corrections, before_counters = model.snapshot()
    decision = model.packet(8, job(1, 1), 0, elements(9), lasts=(False, True))
    assert decision.counter == "FRAMING"
    after_slots, after_corrections, after_counters = model.snapshot()
    assert after_slots == before_slots
    assert after_corrections == before_corrections
    before_counters["FRAMING"] += 1
    assert after_counters == before_counters


def test_framing_by_beat_stream():
    stream = [(False, 0, "a"), (True, 0, "a"),
              (False, 0, "b"), (False, 0, "b"), (False, 0, "b"), (False, 0, "b"), (True, 0, "b"),
              (False, 0, "c"), (False, 0, "c"), (False, 0, "c"), (True, 0, "c")]
    packets, rest = agg.split_packets(stream)
    assert [len(packet) for packet in packets] == [2, 5, 4]
    assert rest == []
    model = engine()
    for packet in packets:
        model.packet(1, job(1, 0), 0, lasts=tuple(beat[0] for beat in packet))
    assert model.counters["FRAMING"] == 2
    assert model.counters["ACCEPTED"] == 1


def test_case_d_correction_header_holds_late_contributors_only():
    model = engine(contributors=6)
    for contributor in (0, 2, 3):
        model.packet(11, job(5, 9), contributor, elements(contributor))
    expire(model, 11)
    for contributor in (5, 1):
        model.packet(11, job(5, 9), contributor, elements(10 * contributor))
    original = model.grant()
    model.drain()
    assert (original.count, original.bitmap, original.correction) == (3, 0b1101, False)
    end_grace(model, 0)
    correction = model.grant()
    assert correction.correction
    assert (correction.slot, correction.job) == (11, job(5, 9))
    assert (correction.count, correction.bitmap) == (2, 0b100010)
    assert correction.averages[0] == agg.average(60, 2)
    model.drain()
    assert model.corrections[0].state == "free"
    assert model.counters["CORRECTIONS"] == 1 and model.counters["RELEASED"] == 1


# ----------------------------------------------------------------------------
# Slots and release
# ----------------------------------------------------------------------------

def test_full_count_links_no_correction():
    model = engine(contributors=2)
    model.packet(3, job(1, 0), 0)
    model.packet(3, job(1, 0), 1)
    assert model.slots[3].state == "ready"
    assert all(correction.state == "free" for correction in model.corrections)


def test_lowest_free_correction_and_none_when_all_taken():
    model = engine(timeout=10, grace=1000)
    for slot in range(9):
        model.packet(slot, job(1, 0), 0)
    model.time_base(10)
    linked = [correction.original for correction in model.corrections]
    assert linked == list(range(8))
    assert model.slots[8].state == "ready"
    assert model.packet(8, job(1, 0), 1).row == 7


def test_correction_follows_its_original_under_back_pressure():
    model = engine(timeout=10, grace=5)
    model.packet(20, job(1, 0), 0, elements(1))
    model.time_base(10)
    model.packet(20, job(1, 0), 1, elements(3))
    model.time_base(15)
    assert model.corrections[0].state == "waiting"
    assert model.ready_slots() == [20]
    first = model.grant()
    second = model.grant()
    assert (first.correction, second.correction) == (False, True)
    assert second.averages[0] == 3 * 256


def test_round_robin_order():
    model = engine(contributors=1)
    for slot in (40, 5, 30):
        model.packet(slot, job(1, 0), 0)
    assert [model.grant().slot for _ in range(3)] == [5, 30, 40]
    for slot in (2, 35):
        model.packet(slot, job(2, 0), 0)
    assert [model.grant().slot for _ in range(2)] == [2, 35]


def test_next_round_during_grace():
    model = engine(timeout=10, grace=100)
    model.packet(5, job(1, 0), 0, elements(1))
    model.time_base(10)
    model.grant()
    model.drain()
    assert model.packet(5, job(1, 1), 0, elements(2)).row == 8
    assert model.packet(5, job(1, 0), 1, elements(6)).row == 3
    assert model.packet(5, job(1, 0), 0).row == 2
    assert model.slots[5].sums[0] == 2


def test_deadline_across_time_wrap():
    model = engine(timeout=100)
    model.time_base(65500)
    model.packet(1, job(1, 0), 0)
    assert model.slots[1].deadline == 64
    model.time_base(65535)
    model.time_base(63)
    assert model.slots[1].state == "open"
    model.time_base(64)
    assert model.slots[1].state == "ready"


def test_core_holds_timeout_and_grace_to_range():
    written = [0, 1, 32767, 32768, 40000, 65535]
    taken = [1, 1, 32767, 32767, 32767, 32767]
    assert [agg.core_time(value) for value in written] == taken
    for value, core in zip(written, taken):
        model = engine(timeout=value, grace=100)
        assert model.ring_read(agg.ADDRESS_TIMEOUT) == (value, False)
        model.time_base(1000)
        model.packet(1, job(1, 0), 0)
        assert model.slots[1].deadline == (1000 + core) % 65536
        model.time_base(1000 + core - 1)
        assert model.slots[1].state == "open"
        model.time_base(1000 + core)
        assert model.slots[1].state == "ready"

        model = engine(timeout=100, grace=value)
        assert model.ring_read(agg.ADDRESS_GRACE) == (value, False)
        model.time_base(1000)
        model.packet(1, job(1, 0), 0)
        model.time_base(1100)
        assert model.corrections[0].grace_end == (1100 + core) % 65536
        model.time_base(1100 + core - 1)
        assert model.packet(1, job(1, 0), 1).row == 3
        model.time_base(1100 + core)
        assert model.corrections[0].state == "waiting"
        assert model.packet(1, job(1, 0), 2).row == 7


def test_lowered_contributors_acts_at_next_sum():
    model = engine(contributors=4)
    for contributor in range(3):
        model.packet(2, job(1, 0), contributor)
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 2)
    assert model.slots[2].state == "open"
    assert model.packet(2, job(1, 0), 1).row == 5
    model.ring_write(agg.ADDRESS_CONTRIBUTORS, 4)
    model.packet(2, job(1, 0), 3)
    assert model.slots[2].state == "ready"


def test_other_job_straggler_reopens_closed_slot():
    model = engine(contributors=1)
    model.packet(2, job(1, 0), 0)
    model.grant()
    model.drain()
    model.packet(2, job(2, 0), 0)
    model.grant()
    model.drain()
    assert model.packet(2, job(1, 0), 0).row == 8


def test_core_reset_clears_slots_and_counters_not_configuration():
    model = engine(contributors=3, timeout=77)
    model.packet(2, job(1, 0), 0)
    model.run([agg.CoreReset(0)])
    assert model.slots[2].state == "idle"
    assert all(value == 0 for value in model.counters.values())
    assert model.ring_read(agg.ADDRESS_TIMEOUT) == (77, False)
    model.run([agg.RingReset(1)])
    assert model.ring_read(agg.ADDRESS_TIMEOUT) == (1000, False)


def test_event_list_with_auto_release():
    events = [agg.RingWrite(0, agg.ADDRESS_CONTRIBUTORS, 2),
              agg.TimeBase(1, 10),
              agg.Packet(10, 0, job(1, 0), 0, tuple(elements(8))),
              agg.Packet(14, 0, job(1, 0), 1, tuple(elements(-8))),
              agg.RingRead(200, 0x10),
              agg.RingRead(201, 0x17)]
    model = agg.SussexiteAggModel()
    results, counters, reads = model.run(events, auto_release=True)
    assert len(results) == 1 and results[0].averages[0] == 0
    assert counters["ACCEPTED"] == 2
    assert [value for _, _, value, _ in reads] == [2, 1]


# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

def command(op, hop, address):
    return op << 30 | hop << 24 | address << 16


def test_ring_frames():
    model = agg.SussexiteAggModel()
    passed = command(agg.RING_OP_WRITE, 3, 0x01)
    assert model.ring_frame(passed, 5) == (command(agg.RING_OP_WRITE, 2, 0x01), 5)
    assert model.ring_frame(passed | 1, 5) == (passed | 1, 5)
    assert model.ring_frame(command(agg.RING_OP_RESERVED, 0, 0x01), 5)[1] == 5

    out = model.ring_frame(command(agg.RING_OP_WRITE, 0, 0x01), 0x12345)
    assert out == (command(agg.RING_OP_WRITE, 0, 0x01) | 1, 0x12345)
    assert model.ring_read(agg.ADDRESS_TIMEOUT) == (0x2345, False)

    out = model.ring_frame(command(agg.RING_OP_READ, 0, 0x02), 0xFFFF)
    assert out == (command(agg.RING_OP_READ, 0, 0x02) | 1, 1000)

    out = model.ring_frame(command(agg.RING_OP_READ, 0, 0x30), 0xFFFF)
    assert out == (command(agg.RING_OP_READ, 0, 0x30) | 3, 0)

    out = model.ring_frame(command(agg.RING_OP_WRITE, 0, 0x10), 9)
    assert out[0] & 2 and model.counters["ACCEPTED"] == 0


def test_bist_registers():
    model = agg.SussexiteAggModel()
    assert model.ring_read(agg.ADDRESS_BIST_CONTROL) == (0, False)
    model.ring_write(agg.ADDRESS_BIST_CONTROL, 1)
    assert model.ring_read(agg.ADDRESS_BIST_CONTROL) == (0, False)
    assert model.ring_read(agg.ADDRESS_BIST_STATUS) == (1, False)
    try:
        model.packet(0, job(1, 0), 0)
        refused = False
    except agg.ModelError:
        refused = True
    assert refused
    model.bist_done(failing=0b100000)
    assert model.ring_read(agg.ADDRESS_BIST_STATUS)[0] == (0b10 | 0b100000 << 4)
    model.core_reset()
    assert model.ring_read(agg.ADDRESS_BIST_STATUS) == (0, False)


def test_counter_wraps():
    model = agg.SussexiteAggModel()
    model.counters["INVALID"] = agg.COUNTER_MODULUS - 1
    model.packet(60, job(1, 0), 0)
    assert model.ring_read(0x16) == (0, False)


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
