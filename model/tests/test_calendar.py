"""Calendar, swap and TDM enable tests"""

from model.bank import make_cell_word, make_tdm_word
from model.calendar import MARKER_LAUNCH, SWAP_EDGE, check_entry, make_entry
from model.fabric import GRANT_TO_OUTPUT, Response
from model.tests.support import (
    cm_address,
    enable_calendar,
    load_standby,
    outputs_by_edge,
    ready_fabric,
    run_to,
    set_credits,
    set_rings,
    slot_edge,
    spine_address,
)


def from_bank(bank):
    return lambda slot, egress: make_entry(bank, slot) if egress == 0 else 0


def every_slot_source(fabric, banks):
    def ingress(cycle):
        frame, slot = fabric.timer.slot_at(cycle)
        return {bank: make_tdm_word(slot, frame % 2, bank << 8 | slot) for bank in banks}

    return ingress


def test_entry_check():
    assert check_entry(0) == check_entry(make_entry(0, 0, connected=False))
    assert not check_entry(0).connected and not check_entry(0).error
    good = check_entry(make_entry(5, 77))
    assert (good.connected, good.bank, good.slot, good.error) == (True, 5, 77, False)
    assert check_entry(make_entry(5, 77, bad_parity=True)).error
    assert not check_entry(make_entry(5, 77, bad_parity=True)).connected
    assert check_entry(make_entry(6, 1), num_slices=6).error
    assert not check_entry(make_entry(6, 1, connected=False), num_slices=6).error
    assert check_entry(make_entry(3, 1) | 0xFFFE_0000).connected


def test_swap_changes_every_egress_at_slot_zero():
    fabric = ready_fabric()
    first = enable_calendar(fabric, from_bank(1))
    ingress = every_slot_source(fabric, (1, 2))
    run_to(fabric, slot_edge(fabric, first, 40), ingress)
    assert fabric.read(spine_address(0x004))[1] == 0

    print("load the other calendar and request a swap")
    load_standby(fabric, from_bank(2))
    assert fabric.write(spine_address(0x004), 1) is Response.OKAY
    swap_edge = slot_edge(fabric, first + 1, SWAP_EDGE)
    assert fabric.read(spine_address(0x004))[1] == 1
    assert fabric.read(cm_address(0, 0))[0] is Response.WAIT

    print("SWAP reads 1 until the slices switch at T0 - 8")
    run_to(fabric, swap_edge - 1, ingress)
    assert fabric.read(spine_address(0x004))[1] == 1
    run_to(fabric, swap_edge, ingress)
    assert fabric.read(spine_address(0x004))[1] == 0
    assert fabric.read(cm_address(0, 0)) == (Response.OKAY, make_entry(1, 0))

    seen = outputs_by_edge(fabric, slot_edge(fabric, first + 2, 0) + GRANT_TO_OUTPUT, ingress)
    boundary = slot_edge(fabric, first + 1, 0) + GRANT_TO_OUTPUT
    for edge, egress, output in seen:
        assert egress == 0
        expected = 1 if edge < boundary else 2
        assert output.data >> 8 & 0xFF == expected, f"edge {edge}"
    edges = [edge for edge, _, _ in seen]
    assert boundary - 1 in edges and boundary in edges
    assert edges == list(range(edges[0], edges[-1] + 1))


def test_swap_request_after_the_marker_waits_a_frame():
    fabric = ready_fabric()
    first = enable_calendar(fabric, from_bank(1))
    load_standby(fabric, from_bank(2))

    print(f"request just after the marker takes the flag at T0 {MARKER_LAUNCH:+d}")
    run_to(fabric, slot_edge(fabric, first + 1, MARKER_LAUNCH))
    fabric.write(spine_address(0x004), 1)
    run_to(fabric, slot_edge(fabric, first + 1, SWAP_EDGE))
    assert fabric.read(spine_address(0x008))[1] >> 1 == 1
    assert fabric.read(spine_address(0x004))[1] == 1
    run_to(fabric, slot_edge(fabric, first + 2, SWAP_EDGE))
    assert fabric.read(spine_address(0x008))[1] >> 1 == 0
    assert fabric.read(spine_address(0x004))[1] == 0


def test_two_swap_requests_make_one_swap():
    fabric = ready_fabric()
    first = enable_calendar(fabric, from_bank(1))
    run_to(fabric, slot_edge(fabric, first, 10))
    active = fabric.read(spine_address(0x008))[1] >> 1
    fabric.write(spine_address(0x004), 1)
    run_to(fabric, slot_edge(fabric, first, 100))
    fabric.write(spine_address(0x004), 1)
    run_to(fabric, slot_edge(fabric, first + 3, 0))
    assert fabric.read(spine_address(0x008))[1] >> 1 == 1 - active


def test_fab_cal_entry_timing():
    fabric = ready_fabric()
    first = enable_calendar(fabric, lambda slot, egress: make_entry(egress, slot))
    for slot in (0, 1, 128, 255):
        run_to(fabric, slot_edge(fabric, first, slot) - 7)
        assert fabric.slices[3].fab_cal_entry == make_entry(3, slot)


def test_tdm_enable_applies_at_a_frame():
    fabric = ready_fabric()
    set_rings(fabric)
    set_credits(fabric, 32)
    first = enable_calendar(fabric, lambda slot, egress: make_entry(egress, slot), tdm=False)
    run_to(fabric, slot_edge(fabric, first, 30))
    assert fabric.read(spine_address(0x008))[1] & 1 == 0
    fabric.write(spine_address(0x000), 1)

    print("cells take every slot while TDM is disabled")
    def cells(cycle):
        return {bank: make_cell_word(bank) for bank in range(8)}

    enable_edge = slot_edge(fabric, first + 1, 0)
    seen = outputs_by_edge(fabric, enable_edge + 64 + GRANT_TO_OUTPUT, cells)
    before = [edge for edge, _, output in seen if output.kind == "cell" and edge < enable_edge + GRANT_TO_OUTPUT]
    after = [output for edge, _, output in seen if edge >= enable_edge + GRANT_TO_OUTPUT]
    assert len(before) > 100
    assert not any(output.kind == "cell" for output in after)
    assert fabric.read(spine_address(0x008))[1] & 1 == 1
    assert fabric.slices[0].fab_cal_entry != 0
