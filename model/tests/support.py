"""Test support"""

from model.calendar import SLOTS
from model.fabric import Fabric, Response, cm_address, slice_address, spine_address


def ready_fabric(num_slices=8, **options):
    fabric = Fabric(num_slices, **options)
    while not fabric.ing_ready():
        fabric.step()
    return fabric


def slot_edge(fabric, frame, slot):
    return fabric.timer.t0(frame) + slot


def set_ring(fabric, bank, egress, base, size, enable=True):
    value = base | size << 8 | int(enable) << 31
    return fabric.write(slice_address(bank, 0x040 + 4 * egress), value)


def set_rings(fabric, rows=32):
    for bank in range(fabric.num_slices):
        for egress in range(8):
            assert set_ring(fabric, bank, egress, rows * egress, rows) is Response.OKAY


def set_credits(fabric, count):
    for egress in range(fabric.num_slices):
        assert fabric.write(spine_address(0x020 + 4 * egress), count) is Response.OKAY


def load_standby(fabric, calendar):
    for index in range(fabric.num_slices):
        for slot in range(SLOTS):
            assert fabric.write_waiting(cm_address(index, slot), calendar(slot, index)) is Response.OKAY


def enable_calendar(fabric, calendar, tdm=True):
    """Load the standby calendars and request a swap; return its frame."""
    load_standby(fabric, calendar)
    assert fabric.write(spine_address(0x000), int(tdm)) is Response.OKAY
    assert fabric.write(spine_address(0x004), 1) is Response.OKAY
    frame, _ = fabric.timer.slot_at(fabric.edge + 12)
    return frame + 1


def run_to(fabric, edge, ingress=None, credits=None, watch=None):
    while fabric.edge < edge:
        cycle = fabric.edge
        fabric.step(ingress(cycle) if ingress else None, credits(cycle) if credits else None)
        if watch:
            watch(fabric)


class Downstream:
    """Sink that returns a credit in the cycle after each cell word."""

    def __init__(self):
        self.due = {}

    def credits(self, cycle):
        return self.due.pop(cycle, set())

    def watch(self, fabric):
        for egress, output in enumerate(fabric.egress):
            if output.valid and output.kind == "cell":
                self.due.setdefault(fabric.edge + 1, set()).add(egress)


def outputs_by_edge(fabric, edge, ingress=None, credits=None, downstream=None):
    """Run to `edge`, keeping every valid egress word with its edge."""
    seen = []

    def watch(model):
        for egress, output in enumerate(model.egress):
            if output.valid:
                seen.append((model.edge, egress, output))
        if downstream:
            downstream.watch(model)

    if downstream:
        credits = downstream.credits
    run_to(fabric, edge, ingress, credits, watch)
    return seen

