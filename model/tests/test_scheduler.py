"""Arbiter and scheduler tests"""

import random

import pytest

from model.bank import make_cell_word, make_tdm_word
from model.calendar import make_entry
from model.fabric import FAB_CREDIT_TO_COUNTER, GRANT_TO_OUTPUT, NOTICE_TO_COUNTER
from model.scheduler import Arbitration, Scheduler, arbitrate, diagonal, wavefront
from model.tests.support import (
    Downstream,
    enable_calendar,
    outputs_by_edge,
    ready_fabric,
    run_to,
    set_credits,
    set_ring,
    set_rings,
    slot_edge,
    spine_address,
)


def test_wavefront_takes_diagonals_from_the_start():
    requests = {(0, 0), (1, 0)}
    assert diagonal(1, 0) == 7
    assert wavefront(requests, 0) == [(0, 0)]
    for start in range(1, 8):
        assert wavefront(requests, start) == [(1, 0)]


def test_wavefront_is_maximal():
    rng = random.Random(5)
    for _ in range(300):
        requests = {(bank, egress) for bank in range(8) for egress in range(8) if rng.random() < 0.3}
        grants = wavefront(requests, rng.randrange(8))
        banks = [bank for bank, _ in grants]
        egresses = [egress for _, egress in grants]
        assert len(set(banks)) == len(banks) and len(set(egresses)) == len(egresses)
        for bank, egress in requests - set(grants):
            assert bank in banks or egress in egresses


def test_lowest_egress_wins_a_bank():
    entries = [0, make_entry(4, 9), 0, make_entry(4, 12), make_entry(2, 1, bad_parity=True), 0, 0, make_entry(4, 1)]
    result = arbitrate(entries)
    assert result.tdm == {1: (4, 9)}
    assert result.losers == {3, 7}
    assert result.errors == {4}
    assert result.busy_banks == {4}
    assert result.busy_egresses == {1, 3, 7}


def test_conflict_loser_sends_nothing():
    def calendar(slot, egress):
        if slot == 7 and egress in (1, 3):
            return make_entry(4, 7)
        return 0

    fabric = ready_fabric()
    set_rings(fabric)
    set_credits(fabric, 32)
    first = enable_calendar(fabric, calendar)

    def ingress(cycle):
        frame, slot = fabric.timer.slot_at(cycle)
        words = {bank: make_cell_word(3, bank) for bank in (0, 2, 5)}
        words[4] = make_tdm_word(slot, frame % 2, 0xE0 | slot)
        return words

    end = slot_edge(fabric, first + 1, 20) + GRANT_TO_OUTPUT
    seen = outputs_by_edge(fabric, end, ingress, downstream=Downstream())
    at_slot_7 = slot_edge(fabric, first + 1, 7) + GRANT_TO_OUTPUT
    egress_3 = [edge for edge, egress, _ in seen if egress == 3]
    assert at_slot_7 - 1 in egress_3 and at_slot_7 + 1 in egress_3
    assert at_slot_7 not in egress_3
    assert any(edge == at_slot_7 and egress == 1 and output.data & 0xFF == 0xE7 for edge, egress, output in seen)
    assert fabric.read(spine_address(0x00C))[1] == 1 << 3
    fabric.write(spine_address(0x00C), 1 << 3)
    assert fabric.read(spine_address(0x00C))[1] == 0


def single_credit_case(gap):
    """Egress 4 holds one credit; banks 2 and 6 each send it one cell."""
    fabric = ready_fabric()
    fabric.record_grants = True
    for bank in (2, 6):
        set_ring(fabric, bank, 4, 0, 8)
    fabric.write(spine_address(0x020 + 4 * 4), 1)
    start = fabric.edge

    def ingress(cycle):
        words = {}
        if cycle == start:
            words[2] = make_cell_word(4)
        if cycle == start + gap:
            words[6] = make_cell_word(4)
        return words

    run_to(fabric, start + 60, ingress)
    return fabric


@pytest.mark.parametrize("gap", [0, 1, 2])
def test_one_credit_over_consecutive_free_slots(gap):
    fabric = single_credit_case(gap)
    assert len(fabric.grant_log) == 1
    assert fabric.read(spine_address(0x040 + 4 * 4))[1] == 0

    print("a returned credit lets the other ring go")
    pulse = fabric.edge
    run_to(fabric, pulse + 40, credits=lambda cycle: {4} if cycle == pulse else set())
    assert len(fabric.grant_log) == 2
    assert {bank for _, _, _, bank, _ in fabric.grant_log} == {2, 6}
    assert fabric.read(spine_address(0x040 + 4 * 4))[1] == 0


def test_one_cell_over_consecutive_free_slots():
    fabric = ready_fabric()
    fabric.record_grants = True
    set_ring(fabric, 2, 4, 0, 8)
    set_credits(fabric, 32)
    start = fabric.edge
    run_to(fabric, start + 40, lambda cycle: {2: make_cell_word(4)} if cycle == start else {})
    assert len(fabric.grant_log) == 1
    assert fabric.read(spine_address(0x100 + 4 * (8 * 2 + 4)))[1] == 0


@pytest.mark.parametrize("mode", ["request", "egress"])
def test_reservation_spans_request_to_grant(mode):
    scheduler = Scheduler(credit_reservation=mode)
    scheduler.init_credit(4, 2)
    free = Arbitration()
    rings = [(2, 4), (6, 4), (7, 4)]
    scheduler.edge(0, free, rings + rings, [])
    scheduler.edge(0, free, [], [])
    assert scheduler.requests == set(rings)
    _, grants = scheduler.edge(0, free, [], [])
    assert len(grants) == 1
    if mode == "request":
        assert scheduler.requests == set()
    else:
        assert scheduler.requests == set(rings)
    for _ in range(6):
        _, more = scheduler.edge(0, free, [], [])
        grants += more
        assert scheduler.credit[4] >= 0
    assert len(grants) == 2 and scheduler.credit[4] == 0


def test_credit_rules():
    scheduler = Scheduler()
    free = Arbitration()
    print("pulses before CREDIT_INIT are ignored")
    scheduler.edge(0, free, [], [3, 3])
    assert scheduler.credit[3] == 0
    scheduler.init_credit(3, 2)
    scheduler.edge(0, free, [], [3])
    assert scheduler.credit[3] == 2
    print("a pulse and a grant on one edge both apply")
    scheduler.edge(0, free, [(1, 3)], [])
    scheduler.edge(0, free, [], [])
    _, grants = scheduler.edge(0, free, [], [3])
    assert grants == [(1, 3)] and scheduler.credit[3] == 2


@pytest.mark.parametrize("value", [0, 1, 2, 8])
def test_credit_init_during_grants(value):
    scheduler = Scheduler()
    free = Arbitration()
    scheduler.init_credit(3, 63)
    for _ in range(4):
        scheduler.edge(0, free, [(1, 3)], [])
    print("every slot is granted while credits last")
    assert scheduler.requests == {(1, 3)}
    scheduler.init_credit(3, value)
    granted = 0
    for _ in range(40):
        _, grants = scheduler.edge(0, free, [(1, 3)], [])
        granted += len(grants)
        assert 0 <= scheduler.credit[3] <= value
    print("the write absorbs the grant that was reserved before it")
    assert granted == value + 1
    assert scheduler.credit[3] == 0


def test_counter_delays():
    fabric = ready_fabric()
    set_ring(fabric, 5, 1, 0, 8)
    set_credits(fabric, 32)
    cycle = fabric.edge
    run_to(fabric, cycle + 3, lambda now: {5: make_cell_word(1)} if now == cycle else {})
    assert fabric.slices[5].notice == 1
    occupancy = spine_address(0x100 + 4 * (8 * 5 + 1))
    run_to(fabric, cycle + 2 + NOTICE_TO_COUNTER)
    assert fabric.read(occupancy)[1] == 0
    run_to(fabric, cycle + 3 + NOTICE_TO_COUNTER)
    assert fabric.read(occupancy)[1] == 1
    seen = outputs_by_edge(fabric, cycle + 40)
    assert [edge - cycle for edge, _, _ in seen] == [3 + NOTICE_TO_COUNTER + 2 + GRANT_TO_OUTPUT]

    print(f"a pulse in cycle c reaches the credit counter on edge c + {1 + FAB_CREDIT_TO_COUNTER}")
    credit = spine_address(0x040 + 4)
    before = fabric.read(credit)[1]
    pulse = fabric.edge
    run_to(fabric, pulse + FAB_CREDIT_TO_COUNTER, credits=lambda now: {1} if now == pulse else set())
    assert fabric.read(credit)[1] == before
    run_to(fabric, pulse + 1 + FAB_CREDIT_TO_COUNTER)
    assert fabric.read(credit)[1] == before + 1


@pytest.mark.parametrize("seed", [11, 12])
def test_random_traffic_keeps_every_counter_and_order(seed):
    rng = random.Random(seed)
    entries = {}
    for slot in range(256):
        for egress in range(8):
            pick = rng.random()
            if pick < 0.35:
                entries[slot, egress] = make_entry(rng.randrange(8), rng.randrange(256))
            elif pick < 0.40:
                entries[slot, egress] = make_entry(rng.randrange(8), 0, bad_parity=True)

    fabric = ready_fabric()
    set_rings(fabric, rows=4)
    set_credits(fabric, 3)
    first = enable_calendar(fabric, lambda slot, egress: entries.get((slot, egress), 0))
    sent = [[0] * 8 for _ in range(8)]
    last = {}
    delivered = [0] * 8
    pending = {}
    stop = slot_edge(fabric, first + 2, 0)

    def ingress(cycle):
        if cycle >= stop:
            return {}
        words = {}
        for bank in range(8):
            if rng.random() < 0.6:
                egress = rng.randrange(9)
                words[bank] = make_cell_word(egress, bank << 32 | sent[bank][egress % 8])
                sent[bank][egress % 8] += 1
        return words

    def credits(cycle):
        return pending.pop(cycle, set())

    def watch(model):
        for egress, output in enumerate(model.egress):
            if output.valid and output.kind == "cell":
                bank, sequence = output.data >> 32 & 0xFF, output.data & 0xFFFF_FFFF
                assert sequence > last.get((bank, egress), -1)
                last[bank, egress] = sequence
                delivered[bank] += 1
                # Keep one pulse a cycle, so no credit is lost
                due = model.edge + rng.randrange(1, 20)
                while egress in pending.get(due, set()):
                    due += 1
                pending.setdefault(due, set()).add(egress)

    run_to(fabric, slot_edge(fabric, first + 8, 0), ingress, credits, watch)
    for bank in range(8):
        bank_model = fabric.slices[bank].bank
        dropped = bank_model.drop_full.value + bank_model.drop_egress.value + bank_model.drop_disabled.value
        held = sum(ring.held for ring in bank_model.rings)
        assert held == 0, f"bank {bank} still holds {held} cells"
        print(f"bank {bank}: sent {sum(sent[bank])}, delivered {delivered[bank]}, dropped {dropped}")
        assert sum(sent[bank]) == delivered[bank] + dropped
    assert fabric.read(spine_address(0x010))[1] != 0
