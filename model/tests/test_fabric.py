"""Whole-fabric tests"""

import random

from model.bank import make_cell_word, make_tdm_word
from model.fabric import EGRESS_SOF, GRANT_TO_OUTPUT, INGRESS_SOF, Fabric, Response
from model.fill import latin_square
from model.tests.support import (
    Downstream,
    enable_calendar,
    outputs_by_edge,
    ready_fabric,
    run_to,
    set_credits,
    set_ring,
    set_rings,
    slice_address,
    slot_edge,
    spine_address,
)


def latin_traffic(fabric, with_cells, seed=2):
    rng = random.Random(seed)

    def ingress(cycle):
        frame, slot = fabric.timer.slot_at(cycle)
        if slot % 2:
            return {bank: make_tdm_word(slot, frame % 2, bank << 8 | slot) for bank in range(8)}
        if not with_cells:
            return {}
        return {bank: make_cell_word(rng.randrange(8)) for bank in range(8)}

    return ingress


def test_tdm_latency_does_not_move_with_cell_load():
    runs = []
    for with_cells in (False, True):
        fabric = ready_fabric()
        set_rings(fabric)
        set_credits(fabric, 32)
        first = enable_calendar(fabric, latin_square)
        end = slot_edge(fabric, first + 3, 0)
        seen = outputs_by_edge(fabric, end, latin_traffic(fabric, with_cells), downstream=Downstream())
        tdm = [(edge, egress, output.data) for edge, egress, output in seen if output.kind == "tdm"]
        cells = [edge for edge, _, output in seen if output.kind == "cell"]
        print(f"cells {with_cells}: {len(tdm)} TDM words, {len(cells)} cell words")
        runs.append(tdm)

        # Check each TDM word against its slot
        for edge, egress, data in tdm:
            frame, slot = fabric.timer.slot_at(edge - GRANT_TO_OUTPUT)
            assert data & 0xFFFF == ((slot + egress) % 8) << 8 | slot
    assert runs[0] == runs[1]
    assert len(runs[0]) > 2 * 128 * 8


def test_frame_outputs():
    fabric = ready_fabric()
    first = enable_calendar(fabric, latin_square)
    marks = {"ing": [], "egr": []}

    def watch(model):
        if model.slices[2].ing_sof:
            marks["ing"].append((model.edge, model.slices[2].ing_frame))
        if model.egress[2].sof:
            marks["egr"].append(model.edge)

    run_to(fabric, slot_edge(fabric, first + 2, 20), watch=watch)
    t0 = fabric.timer.t0
    assert marks["ing"] == [(t0(frame) + INGRESS_SOF, frame % 2) for frame in range(1, first + 3)]
    assert marks["egr"] == [t0(frame) + EGRESS_SOF for frame in range(0, first + 3)]


def test_clear_holds_ingress_and_configuration():
    fabric = Fabric()
    assert not fabric.ing_ready()
    assert fabric.read(slice_address(0, 0x000))[0] is Response.WAIT
    assert fabric.write(spine_address(0x020), 32) is Response.OKAY
    run_to(fabric, 256)
    assert fabric.ing_ready()
    assert fabric.read(slice_address(0, 0x000)) == (Response.OKAY, 1)


def test_ring_reprogrammed_in_traffic():
    fabric = ready_fabric()
    fabric.record_grants = True
    ring_cfg = slice_address(3, 0x040 + 4 * 5)
    ring_status = slice_address(3, 0x060 + 4 * 5)
    assert set_ring(fabric, 3, 5, 40, 4) is Response.OKAY
    start = fabric.edge

    print("fill the ring while egress 5 has no credit")
    run_to(fabric, start + 20, lambda cycle: {3: make_cell_word(5, cycle)})
    assert fabric.read(ring_status)[1] == 8
    assert fabric.read(slice_address(3, 0x014))[1] > 0
    assert fabric.write(ring_cfg, 40 | 4 << 8) is Response.OKAY
    assert fabric.write(ring_cfg, 80 | 4 << 8) is Response.ERROR
    assert fabric.read(ring_cfg)[1] == 40 | 4 << 8

    print("a disabled ring drops new cells and drains")
    run_to(fabric, fabric.edge + 5, lambda cycle: {3: make_cell_word(5)})
    assert fabric.read(slice_address(3, 0x01C))[1] == 5
    fabric.write(spine_address(0x020 + 4 * 5), 32)
    seen = outputs_by_edge(fabric, fabric.edge + 60)
    assert len(seen) == 8
    assert fabric.read(ring_status)[1] == 1 << 31

    print("reprogram the empty ring and send through it")
    assert fabric.write(ring_cfg, 80 | 2 << 8 | 1 << 31) is Response.OKAY
    assert fabric.read(spine_address(0x100 + 4 * (8 * 3 + 5)))[1] == 0
    fabric.write(slice_address(3, 0x014), 0)
    base = fabric.edge
    seen = outputs_by_edge(fabric, base + 80, lambda cycle: {3: make_cell_word(5, cycle)} if cycle < base + 10 else {})
    delivered = [output.data & 0xFFFF for _, _, output in seen]
    assert delivered == sorted(delivered) and delivered[0] == base
    assert len(delivered) + fabric.read(slice_address(3, 0x014))[1] == 10
    assert all(half.read_row in (80, 81) for half in fabric.slices[3].bank.rings[5].halves.values())


def test_injected_errors_reach_the_egress():
    fabric = ready_fabric()
    set_ring(fabric, 6, 2, 0, 4)
    set_credits(fabric, 32)
    inject = slice_address(6, 0x008)
    outputs = []
    for double in (0, 1):
        fabric.write(inject, 1 | double << 1 | 3 << 2 | 5 << 4)
        start = fabric.edge
        outputs += outputs_by_edge(fabric, start + 40, lambda cycle: {6: make_cell_word(2, 0xF00D)} if cycle == start else {})
    assert [output.err for _, _, output in outputs] == [False, True]
    assert outputs[0][2].data & 0xFFFF == 0xF00D
    assert fabric.read(slice_address(2, 0x020))[1] == 1
    assert fabric.read(slice_address(2, 0x024))[1] == 1
    assert fabric.read(inject)[1] & 1 == 0
    fabric.write(slice_address(2, 0x020), 0)
    assert fabric.read(slice_address(2, 0x020))[1] == 0


def test_address_map():
    fabric = ready_fabric(num_slices=4)
    assert fabric.read(0x0) == (Response.OKAY, 1)
    assert fabric.read(0x4) == (Response.OKAY, 0x4858_0104)
    assert fabric.read(0x2)[0] is Response.ERROR
    assert fabric.read(0x8)[0] is Response.ERROR
    assert fabric.read(spine_address(0x014))[0] is Response.ERROR
    assert fabric.read(spine_address(0x200))[0] is Response.ERROR
    assert fabric.read(slice_address(3, 0x000))[0] is Response.OKAY
    assert fabric.read(slice_address(4, 0x000))[0] is Response.ERROR
    assert fabric.read(slice_address(3, 0x004))[0] is Response.ERROR
    assert fabric.read(slice_address(3, 0x800))[0] is Response.ERROR
    assert fabric.write(spine_address(0x040), 9) is Response.OKAY
    assert fabric.read(spine_address(0x040))[1] == 0
    assert fabric.write(slice_address(1, 0x060), 9) is Response.OKAY


def test_missing_egress_and_bank_with_four_slices():
    fabric = ready_fabric(num_slices=4)
    set_rings(fabric)
    set_credits(fabric, 32)
    first = enable_calendar(fabric, lambda slot, egress: 0x8500 | 0x1_0000 * ((0x8500).bit_count() & 1) if egress == 1 else 0)
    run_to(fabric, slot_edge(fabric, first, 4), lambda cycle: {0: make_cell_word(6)})
    assert fabric.read(slice_address(0, 0x018))[1] > 0
    assert fabric.read(spine_address(0x010))[1] == 1 << 1
