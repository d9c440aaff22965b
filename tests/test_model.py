import glob
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import pattern, records  # noqa: E402
from model.plp_model import (ARMED, DISARMED, DONE, END_BUDGET, END_DIES, END_LAST_PAGE, END_LOG,  # noqa: E402
                             END_NONE, END_WB_END, FLUSHING, NUM_DIES, Channel, Page, PlpModel, RandomChooser, Stripe,
                             _Flush, all_dies, high_water, highest_die, lowest_die, run_case)

EIGHT_DIES = 0x0F0000F0
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")))


def load(path):
    with open(path) as handle:
        return json.load(handle)


def small_flush(pages, budget=100, mask=EIGHT_DIES, preload=3, chooser=lowest_die, channel=None, end="wb_end"):
    model = PlpModel(chooser=chooser)
    model.configure(budget=budget, start_page=100, die_mask=mask)
    model.arm()
    for index in range(preload):
        assert model.append_delta(pattern.delta_value(index))
    buffer = [(0x500 + index, end in ("last", "both") and index == pages - 1) for index in range(pages)]
    return model, model.flush(buffer, end=end, channel=channel or Channel(data=(50, 300)))


# Records and map pages

def test_data_record_fields():
    entry = records.data_record(die=17, stripe=300, offset=0x1234, lpn=0xDEADBEEF)
    assert entry >> 62 == 1
    assert records.decode(entry) == {"kind": 1, "die": 17, "stripe": 300 % 256, "offset": 0x1234, "lpn": 0xDEADBEEF}
    failed = records.data_record(die=17, stripe=3, offset=1, lpn=2, failed=True)
    assert failed >> 62 == 2


def test_stripe_record_fields():
    entry = records.stripe_record(parity_die=31, stripe=2, parity_offset=5, data_pages=31, parity_lost=True)
    fields = records.decode(entry)
    assert fields["kind"] == 3 and fields["die"] == 31 and fields["offset"] == 5
    assert fields["data_pages"] == 31 and fields["parity_lost"] == 1
    assert entry & ((1 << 25) - 1) == 0


def test_map_page_layout():
    entries = [0x1111, 0x2222, 0x3333]
    beats = records.map_page(sequence=4, entries=entries, first_index=1020, stripes_closed=9)
    assert len(beats) == 1024
    header = beats[0]
    assert header >> 96 == 0x504C504D
    assert (header >> 80) & 0xFFFF == 4
    assert (header >> 64) & 0xFFFF == 3
    assert (header >> 48) & 0xFFFF == 1020
    assert (header >> 32) & 0xFFFF == 9
    assert header & 0xFFFFFFFF == 0
    assert beats[1] == (0x2222 << 64) | 0x1111
    assert beats[2] == 0x3333
    assert all(beat == 0 for beat in beats[3:])


def test_page_beat_names_its_page():
    beat = pattern.page_beat(0x12345678, 1023)
    assert beat >> 96 == 0x12345678
    assert (beat >> 64) & 0x3FF == 1023
    assert pattern.page_beat(1, 0) != pattern.page_beat(2, 0)
    assert pattern.parity_beat([1, 2, 3], 7) == pattern.page_beat(1, 7) ^ pattern.page_beat(2, 7) ^ pattern.page_beat(3, 7)


def test_pattern_reference_values():
    # The testbench computes the same functions; these values pin them down.
    assert pattern.mix32(0) == 0
    assert pattern.mix32(1) == 0x688990C0
    assert pattern.page_beat(0x1000, 0) == 0x100000000000FFD4E5C38EDB3B21
    assert pattern.delta_value(5) == 0x0D0000055868BB82


# Normal operation

def test_log_fills_and_retires():
    model = PlpModel()
    model.configure(budget=10, die_mask=all_dies())
    assert not model.append_delta(1)
    model.arm()
    assert model.state == ARMED
    accepted = sum(model.append_delta(pattern.delta_value(index)) for index in range(1100))
    assert accepted == 1024
    assert model.retire(100) == 100
    assert model.head == 100
    assert model.retire(5000) == 924
    assert model.live == 0


def test_configuration_ignored_while_flushing():
    model, result = small_flush(pages=3)
    assert model.state == DONE
    model.configure(budget=5)
    assert model.config_budget == 100
    model.arm()
    assert model.state == DONE
    model.core_reset()
    assert model.state == DISARMED and model.live == 0


def test_power_fail_while_disarmed_is_ignored():
    model = PlpModel()
    assert model.flush([(1, True)]) is None
    assert model.power_fail_disarmed


# Flush

def test_one_short_stripe():
    model, result = small_flush(pages=3)
    assert result.flush_done
    assert (result.data_pages, result.parity_pages, result.map_pages) == (3, 1, 1)
    assert result.stripe_sizes == [3]
    final = result.maps[-1]
    assert final.final and final.first_index == 0
    kinds = [records.record_kind(entry) for entry in final.entries]
    assert kinds.count(0) == 3 and kinds.count(1) == 3 and kinds.count(3) == 1
    assert result.live == 0


def test_stripe_width_follows_present_dies():
    model, result = small_flush(pages=16)
    assert result.stripe_sizes == [7, 7, 2]
    for page in result.pages:
        assert (EIGHT_DIES >> page.die) & 1


def test_page_pointer_advances_for_every_kind():
    model, result = small_flush(pages=9)
    seen = {}
    for page in sorted(result.pages, key=lambda page: page.start):
        assert page.address == 100 + seen.get(page.die, 0)
        seen[page.die] = seen.get(page.die, 0) + 1


def test_budget_threshold_exact_and_under():
    # Eight dies: seven data pages and parity, plus the final map page and a spare.
    _, exact = small_flush(pages=20, budget=10)
    assert exact.data_pages == 7 and exact.budget_left == 1
    _, under = small_flush(pages=20, budget=9)
    assert under.data_pages == 0 and under.map_pages == 1 and under.budget_left == 8


def test_budget_never_overdrawn_with_reissues():
    channel = Channel(data=(50, 300), parity_fail={1: 1}, map_fail={0: 1})
    _, result = small_flush(pages=30, budget=18, channel=channel)
    issued = result.data_pages + result.parity_pages + result.map_pages
    assert issued == 18
    assert result.map_lost and result.flush_done


def test_failed_data_record_waits_for_parity():
    channel = Channel(data=(50, 300), data_fail={1}, parity_fail={0: 1})
    model, result = small_flush(pages=5, channel=channel, end="last")
    final = result.maps[-1]
    failed = [records.decode(entry) for entry in final.entries if records.record_kind(entry) == 2]
    assert [entry["lpn"] for entry in failed] == [0x501]
    parity_pages = [page for page in result.pages if page.kind == "parity"]
    assert len(parity_pages) == 2
    stripe = [records.decode(entry) for entry in final.entries if records.record_kind(entry) == 3][0]
    programmed = parity_pages[-1]
    assert stripe["die"] == programmed.die and stripe["offset"] == programmed.address - 100
    assert stripe["data_pages"] == 5 and stripe["parity_lost"] == 0
    assert result.failed_dies == (failed[0]["die"],)


def test_failed_die_takes_no_further_page():
    channel = Channel(data=(50, 300), data_fail={0})
    model, result = small_flush(pages=20, channel=channel)
    dead = result.failed_dies[0]
    first_end = min(page.end for page in result.pages if page.die == dead)
    assert all(page.start < first_end for page in result.pages if page.die == dead)
    assert result.stripe_sizes[1:3] == [6, 6]


def test_map_entries_are_durable_when_issued():
    case = load(os.path.join(ROOT, "tests", "cases", "failures.json"))
    model, result = run_case(case)
    done_at = {}
    for page in result.pages:
        if page.kind == "data":
            done_at[page.lpn] = page.end
    for page in result.pages:
        if page.kind != "map":
            continue
        entry = [item for item in result.maps if item.sequence == page.sequence][0]
        for value in entry.entries:
            fields = records.decode(value)
            if fields["kind"] in (1, 2):
                assert done_at[fields["lpn"]] < page.start


def test_high_water_mark():
    assert NUM_DIES == 32 and high_water(NUM_DIES) == 926
    case = load(os.path.join(ROOT, "tests", "cases", "workload.json"))
    _, result = run_case(case)
    assert [item.final for item in result.maps] == [False, True]
    assert len(result.maps[0].entries) >= case["preload"]


def test_log_room_ends_the_flush():
    case = load(os.path.join(ROOT, "tests", "cases", "busy_log.json"))
    _, result = run_case(case)
    assert result.data_pages < case["pages"]
    assert result.flush_done and not result.map_lost


def test_empty_buffer_writes_one_map_page():
    model = PlpModel()
    model.configure(budget=5, die_mask=all_dies())
    model.arm()
    for index in range(40):
        model.append_delta(pattern.delta_value(index))
    result = model.flush([], end="wb_end")
    assert (result.data_pages, result.parity_pages, result.map_pages) == (0, 0, 1)
    assert len(result.maps[0].entries) == 40 and result.flush_done


def test_die_mask_reaches_the_high_dies():
    model, result = small_flush(pages=4, mask=0xF000000F)
    assert {page.die for page in result.pages} <= {0, 1, 2, 3, 28, 29, 30, 31}
    assert any(page.die >= 28 for page in result.pages)


def test_die_mask_ignores_bits_above_the_dies():
    model, result = small_flush(pages=4, mask=0xF0000000F)
    assert model.config_die_mask == 0xF
    assert {page.die for page in result.pages} <= {0, 1, 2, 3}


def test_parity_falls_back_when_its_die_is_busy():
    case = load(os.path.join(ROOT, "tests", "cases", "failures.json"))
    _, result = run_case(case)
    fallbacks = [page for page in result.pages
                 if page.kind == "parity" and page.attempt == 0 and page.die in page.stripe.dies]
    assert fallbacks


class SlowParity(Channel):
    """Stripe 0's parity page programs for 10,000 cycles, every other page for 20."""

    def cycles(self, page):
        if page.kind == "parity" and page.stripe.number == 0:
            return 10000
        return 20


def test_parity_skips_its_remaining_die_while_that_die_programs_parity():
    # Three dies on three ports: stripe 1's remaining die 2 still programs stripe 0's parity page
    model = PlpModel()
    model.configure(budget=30, start_page=0, die_mask=0x7)
    model.arm()
    result = model.flush([(0x500 + index, False) for index in range(4)], channel=SlowParity())
    assert result.flush_done
    stripe_0, stripe_1 = (next(page for page in result.pages if page.kind == "parity" and page.stripe.number == number)
                          for number in (0, 1))
    assert stripe_0.die == 2
    assert stripe_1.die in (0, 1)
    assert stripe_1.start == stripe_1.stripe.last_data_end


def test_two_parity_pages_with_one_usable_die():
    # Dies 0 and 1: stripe 0's parity fails on die 1 just after page 1 was folded in, and die 0 then
    # programs page 1 until it fails. Stripe 1's parity takes die 1 at once, since the reissue must go
    # elsewhere while die 0 is healthy, and the reissue follows on die 1 once die 0 has failed.
    model = PlpModel()
    model.configure(budget=30, start_page=0, die_mask=0x3)
    model.arm()
    channel = Channel(data=(2, 2), parity=(30, 30), map_cycles=(20, 20), slow={1: 3000}, data_fail=[1],
                      parity_fail={0: 1})
    result = model.flush([(0x500 + index, False) for index in range(2)], channel=channel)
    assert result.flush_done and not result.parity_lost
    parity = [(page.stripe.number, page.attempt, page.die) for page in result.pages if page.kind == "parity"]
    assert parity == [(0, 0, 1), (1, 0, 1), (0, 1, 1)]
    assert result.failed_dies == (0,)


def test_data_pick_prefers_a_port_that_no_due_parity_page_takes():
    # Stripe 0 is full and its parity page, due on die 4 (port 0), waits behind another parity page.
    # The next data page may go on die 0, 1 or 4, and keeps off port 0.
    model = PlpModel()
    model.configure(budget=50, start_page=0, die_mask=0x13)
    model.arm()
    model.state = FLUSHING
    run = _Flush(model, [(0x500 + index, False) for index in range(4)], "wb_end", Channel())
    full = Stripe(number=0, planned=2, budget_reserved=1, log_reserved=3, dies={0, 1}, full=True)
    full.data = [Page(kind="data", die=die, address=0, start=0, end=0, stripe=full) for die in (0, 1)]
    run.stripes = [full, Stripe(number=1, planned=2, budget_reserved=3, log_reserved=3)]
    run.next_page = 2
    run.parity_free = 100
    assert run.step_data()
    assert run.result.pages[-1].die == 1

    # With die 1 in the stripe, only port 0 is left, and it is used all the same
    run.now = run.data_free
    assert run.step_data()
    assert run.result.pages[-1].die == 0


# Counterexamples of the ordering model

def case_result(name):
    return run_case(load(os.path.join(ROOT, "tests", "cases", name + ".json")))


def test_map_takes_picked_die():
    _, result = case_result("map_takes_picked_die")
    first_data = [page for page in result.pages if page.kind == "data"][0]
    first_map = [page for page in result.pages if page.kind == "map"][0]
    assert not result.maps[0].final
    assert first_map.die != first_data.die
    assert result.flush_done and not result.map_lost


def test_final_map_after_records():
    _, result = case_result("final_map_after_records")
    kinds = [records.record_kind(entry) for entry in result.maps[-1].entries]
    assert kinds.count(2) == 1 and kinds.count(3) == 1
    assert result.live == 0


def test_delta_after_final_map():
    model, result = case_result("delta_after_final_map")
    assert len(result.maps) == 1 and result.maps[0].final
    assert not model.append_delta(pattern.delta_value(0))


def test_high_water_from_deltas():
    model, result = case_result("high_water_from_deltas")
    assert [item.final for item in result.maps] == [True]
    assert not result.map_lost and result.budget_left == 0
    assert model.live + model.log_reserved == 0


def test_data_fail_after_parity():
    model, result = case_result("data_fail_after_parity")
    kinds = [records.record_kind(entry) for entry in result.maps[-1].entries]
    assert kinds[-2:] == [3, 2]
    assert model.log_reserved == 0


def test_stripe_shrinks_on_fail():
    model, result = case_result("stripe_shrinks_on_fail")
    assert result.stripe_sizes[:2] == [2, 1]
    assert model.log_reserved == 0


def test_budget_zero():
    model, result = case_result("budget_zero")
    assert not result.pages
    assert result.map_lost and result.flush_done
    assert result.map_sequence == 0


# Further cases

def test_withdraw_on_fail():
    _, result = case_result("withdraw_on_fail")
    assert result.stripe_sizes == [3, 2, 1]
    assert len(result.failed_dies) == 1


def test_stripe_lookup_all_dies():
    _, result = case_result("stripe_lookup_all_dies")
    assert result.stripe_sizes == [31, 15, 3]
    assert len(result.failed_dies) == 28
    entries = [records.decode(entry) for entry in result.maps[-1].entries]
    for stripe in (0, 1):
        kinds = [entry["kind"] for entry in entries if entry["kind"] and entry["stripe"] == stripe]
        # Every failed record waits for the parity page, so it follows the programmed ones
        assert kinds.index(2) > max(index for index, kind in enumerate(kinds) if kind == 1)


def test_map_becomes_final():
    model, result = case_result("map_becomes_final")
    assert len(result.maps) == 1 and result.maps[0].final
    assert len(result.maps[0].entries) >= high_water(NUM_DIES)
    assert result.stripe_sizes == [1] and model.log_reserved == 0


def test_all_dies_fail():
    _, result = case_result("all_dies_fail")
    assert result.map_lost and result.flush_done
    assert result.map_pages == 0 and result.map_sequence == 0
    assert result.stripes_lost == 1 and result.budget_reserved == 0


def test_map_waits_all_fail():
    model, result = case_result("map_waits_all_fail")
    assert [item.final for item in result.maps] == [False, True]
    assert result.map_pages == 0 and result.map_lost and result.flush_done
    assert model.live >= high_water(NUM_DIES)


def test_pick_after_fail():
    _, result = case_result("pick_after_fail")
    assert result.stripe_sizes == [2, 1, 1]
    parity_dies = [page.die for page in result.pages if page.kind == "parity"]
    assert len(parity_dies) == 3


def test_open_reaches_mark():
    _, result = case_result("open_reaches_mark")
    assert result.stripe_sizes == [7]
    assert [item.final for item in result.maps] == [False, True]
    assert result.budget_left == 1


# End cause

@pytest.mark.parametrize("name, cause", [
    ("apbreset", END_WB_END),
    ("corereset", END_LAST_PAGE),
    ("budget_exact", END_BUDGET),
    ("busy_log", END_LOG),
    ("withdraw_at_end", END_DIES),
    ("end_last_with_wb_end", END_LAST_PAGE),
    ("budget_zero", END_BUDGET),
    ("budget_zero_wb_end", END_BUDGET),
    ("dies_and_budget", END_DIES),
    ("budget_and_log", END_BUDGET),
    ("parity_lost_stops", END_BUDGET),
    ("last_page_fills_stripe", END_BUDGET),
    ("reset_after_end", END_WB_END),
    ("delta_at_check_budget", END_BUDGET),
    ("delta_at_check_log", END_LOG),
])
def test_end_cause_of_case(name, cause):
    model, result = case_result(name)
    assert result.end_cause == cause
    assert model.end_cause == cause and model.state == DONE


def test_each_cause_alone_has_no_second_one():
    # Plenty of budget and log room where the stream ends, and wb_end far behind the die failure
    _, ended = case_result("apbreset")
    assert ended.budget_left > 10 and not ended.failed_dies
    _, dies = case_result("withdraw_at_end")
    assert dies.budget_left > 10
    log_case = load(os.path.join(ROOT, "tests", "cases", "busy_log.json"))
    model, log_full = run_case(log_case)
    assert log_full.budget_left > 100 and not log_full.failed_dies


def test_final_page_flag_wins_over_wb_end():
    _, flagged = small_flush(pages=3, end="both")
    _, plain = small_flush(pages=3, end="wb_end")
    assert flagged.end_cause == END_LAST_PAGE and plain.end_cause == END_WB_END
    assert flagged.totals() == {**plain.totals(), "end_cause": END_LAST_PAGE}


def test_budget_zero_gives_budget_whatever_wb_end():
    for pages, end in ((0, "wb_end"), (4, "wb_end"), (4, "last")):
        _, result = small_flush(pages=pages, budget=0, end=end)
        assert result.end_cause == END_BUDGET and not result.pages


def test_stripe_check_order_dies_budget_log():
    # One die and a budget of 2: short of dies and of budget
    _, both = case_result("dies_and_budget")
    assert both.end_cause == END_DIES and both.data_pages == 0
    # 1,020 entries and a budget of 2: short of budget and of log room
    _, short = case_result("budget_and_log")
    assert short.end_cause == END_BUDGET and short.map_pages == 1
    # One die and a nearly full log: dies before log room
    model = PlpModel()
    model.configure(budget=40, die_mask=0x100)
    model.arm()
    for index in range(1024):
        assert model.append_delta(pattern.delta_value(index))
    result = model.flush([(1, False)], end="wb_end")
    assert result.end_cause == END_DIES


def test_stripe_check_runs_when_the_final_page_fills_the_stripe():
    # The next stripe is checked at the final page's start, before its flag ends the stream
    _, result = case_result("last_page_fills_stripe")
    assert result.stripe_sizes == [7] and result.end_cause == END_BUDGET
    _, roomy = small_flush(pages=7, budget=20, end="last")
    assert roomy.end_cause == END_LAST_PAGE


def test_lost_parity_page_stops_the_flush():
    _, result = case_result("parity_lost_stops")
    assert result.stripes_lost == 1 and result.stripe_sizes == [7, 1]
    assert result.data_pages == 8 and result.end_cause == END_BUDGET


def test_first_cause_is_kept():
    # The die failure stops the flush 6,000 cycles before wb_end would
    _, result = case_result("withdraw_at_end")
    assert result.end_cause == END_DIES
    # The stripe check finds one healthy die, and a parity page is lost later with none
    _, result = case_result("dies_then_parity_lost")
    assert result.end_cause == END_DIES and result.stripes_lost == 1 and len(result.failed_dies) == 2


@pytest.mark.parametrize("name, cause, map_pages", [
    ("delta_at_check_budget", END_BUDGET, 1),
    ("delta_at_check_log", END_LOG, 2),
])
def test_delta_during_stripe_check_refuses_the_stripe(name, cause, map_pages):
    # The delta comes once the last page of stripe 0 has started, as stripe 1 is checked
    case = load(os.path.join(ROOT, "tests", "cases", name + ".json"))
    model, result = run_case(case)
    assert result.stripe_sizes == [7] and result.end_cause == cause
    assert result.map_pages == map_pages and result.live == 0
    # Without the delta the check passes and stripe 1 opens
    _, quiet = run_case({**case, "flush_deltas": 0})
    assert quiet.stripe_sizes == [7, 7]


def test_delta_at_check_reaches_the_limit_exactly():
    # With both stripes reserved the preload is one entry short of the mark, so the delta reaches it
    budget_case = load(os.path.join(ROOT, "tests", "cases", "delta_at_check_budget.json"))
    assert budget_case["preload"] + 8 + 8 == high_water(NUM_DIES) - 1
    # With both stripes reserved the preload fills the log, so the delta leaves no room for stripe 1
    log_case = load(os.path.join(ROOT, "tests", "cases", "delta_at_check_log.json"))
    assert log_case["preload"] + 8 + 8 == 1024
    _, result = run_case(log_case)
    assert [item.final for item in result.maps] == [False, True]
    assert len(result.maps[0].entries) == log_case["preload"]


def test_end_cause_cleared_by_arm_and_core_reset():
    model = PlpModel()
    assert model.end_cause == END_NONE
    model.configure(budget=10, die_mask=EIGHT_DIES)
    model.arm()
    assert model.end_cause == END_NONE
    result = model.flush([(0x500 + index, False) for index in range(20)])
    assert result.end_cause == END_BUDGET and model.state == DONE
    # ARM is ignored while done, so the cause holds until a core reset
    model.arm()
    assert model.end_cause == END_BUDGET
    model.core_reset()
    assert model.end_cause == END_NONE
    model.configure(budget=40, die_mask=EIGHT_DIES)
    model.arm()
    assert model.end_cause == END_NONE
    model.end_cause = END_LOG
    model.arm()
    assert model.end_cause == END_NONE


# Parity lost, STATUS[11]

@pytest.mark.parametrize("name, lost", [
    ("budget_parity_lost", True),
    ("parity_lost_stops", True),
    ("reset_after_loss", True),
    ("apb_reset_after_loss", True),
    ("dies_then_parity_lost", True),
    ("all_dies_fail", True),
    ("map_waits_all_fail", True),
    ("budget_parity_fail", False),
    ("busy_parity", False),
    ("workload", False),
    ("failures", False),
    ("apbreset", False),
    ("budget_exact", False),
    ("corereset", False),
])
def test_parity_lost_of_case(name, lost):
    model, result = case_result(name)
    assert result.parity_lost == lost and model.parity_lost == lost
    assert result.totals()["parity_lost"] == int(lost)


def test_parity_lost_for_lack_of_budget():
    # Stripe 1's parity page fails twice, and the second reissue would take the final map page's budget
    _, result = case_result("budget_parity_lost")
    assert result.parity_lost and result.stripes_lost == 1
    assert [page.stripe.number for page in result.pages if page.kind == "parity"] == [0, 1, 1]
    assert not result.map_lost


def test_parity_lost_before_its_first_issue():
    # Both dies fail, so stripe 1's parity page never goes out and no healthy die is left
    _, result = case_result("all_dies_fail")
    assert result.parity_lost and len(result.failed_dies) == 2
    assert [page.stripe.number for page in result.pages if page.kind == "parity"] == [0]
    # The stream had already ended, so the loss does not change the end cause
    assert result.end_cause == END_WB_END


def test_parity_lost_with_no_healthy_die_left():
    # The stripe check stops the flush first, so the loss keeps end cause 5
    _, result = case_result("dies_then_parity_lost")
    assert result.parity_lost and result.end_cause == END_DIES
    assert not any(page.attempt for page in result.pages if page.kind == "parity")


def test_parity_reissue_that_succeeds_leaves_it_low():
    for name in ("budget_parity_fail", "busy_parity", "workload"):
        _, result = case_result(name)
        retried = [page for page in result.pages if page.kind == "parity" and page.attempt > 0]
        assert retried and not result.parity_lost and result.stripes_lost == 0


def test_parity_lost_matches_the_stripe_records():
    for path in CASES:
        _, result = run_case(load(path))
        assert result.parity_lost == (result.stripes_lost > 0)


def test_parity_lost_cleared_by_arm_and_core_reset():
    model = PlpModel()
    model.configure(budget=18, die_mask=EIGHT_DIES)
    model.arm()
    assert not model.parity_lost
    channel = Channel(data=(50, 300), parity_fail={1: 2})
    result = model.flush([(0x500 + index, False) for index in range(30)], channel=channel)
    assert result.parity_lost and model.state == DONE
    # ARM is ignored while done, so the bit holds until a core reset
    model.arm()
    assert model.parity_lost
    model.core_reset()
    assert not model.parity_lost
    model.configure(budget=40, die_mask=EIGHT_DIES)
    model.parity_lost = True
    model.arm()
    assert not model.parity_lost
    clean = model.flush([(0x600 + index, False) for index in range(3)])
    assert not clean.parity_lost


# Lost stripes, released in stripe order

def lost_stripe_order(case):
    _, result = run_case(case)
    decoded = [records.decode(entry) for entry in result.maps[-1].entries]
    return [entry["stripe"] for entry in decoded if entry["kind"] == 3 and entry["parity_lost"]]


@pytest.mark.parametrize("case", [
    # Stripe 1 is lost while stripe 0's reissue waits for its decision
    {"budget": 7, "die_mask": "0x22", "pages": 6, "slow": {"0": 1000},
     "program": {"data": [380, 420], "parity": [20, 40], "seed": 7}, "fail": {"parity": [[0, 9], [1, 9]]}},
    # The same with the older stripe in accumulator 1: stripe 0 is programmed, stripes 1 and 2 are lost
    {"budget": 16, "die_mask": "0x22", "pages": 8, "slow": {"2": 1500},
     "program": {"data": [380, 420], "parity": [400, 420], "seed": 49}, "fail": {"parity": [[1, 9], [2, 9]]}},
], ids=["older_in_accumulator_0", "older_in_accumulator_1"])
def test_lost_stripes_go_out_in_stripe_order(case):
    order = lost_stripe_order(case)
    assert len(order) == 2 and order == sorted(order)


# Cases used by the testbench

@pytest.mark.parametrize("path", CASES, ids=lambda path: os.path.basename(path)[:-5])
def test_case_totals_do_not_depend_on_die_choice(path):
    case = load(path)
    model, result = run_case(case, chooser=lowest_die)
    reference = result.totals()
    assert model.log_reserved == 0 and result.budget_reserved == 0
    for chooser in (highest_die, RandomChooser(1), RandomChooser(2)):
        assert run_case(case, chooser=chooser)[1].totals() == reference


def test_expected_header_is_current():
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_expected.py"), "--check"], check=True)
