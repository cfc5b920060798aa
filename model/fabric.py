"""Cycle model of the cross-connect"""

from collections import defaultdict
from dataclasses import dataclass
from enum import Enum

from model import ecc
from model.bank import RINGS, Bank, Counter
from model.calendar import (
    CALENDAR_ENTRY_OUT,
    CALENDAR_READ,
    ENTRIES,
    MARKER_LAUNCH,
    REQUEST_REGISTER,
    SLOTS,
    SWAP_EDGE,
    Calendar,
    FrameTimer,
)
from model.scheduler import CREDIT_RESERVATION, PORTS, Scheduler, arbitrate

# Offsets fixed at the ports, in edges
PORT_TO_MACRO = 2
GRANT_TO_COMMAND = 2
GRANT_TO_MACRO = GRANT_TO_COMMAND + 1
GRANT_TO_OUTPUT = 10
MACRO_TO_OUTPUT = GRANT_TO_OUTPUT - GRANT_TO_MACRO
INGRESS_SOF = -1
EGRESS_SOF = GRANT_TO_OUTPUT

# Offsets hidden behind the ports, as assumed here. The decode stage sits
# between the port register and the macros. A notice and a credit pulse each
# cross a station and the spine's input register before the counter adds them.
PORT_TO_DECODE = 1
NOTICE_TO_COUNTER = 3
CREDIT_TO_PORT = 1
FAB_CREDIT_TO_COUNTER = 3

# Memory clear after core reset, ending when calendar frame 0 starts
CLEAR_CYCLES = 256

AHB_ID = 0x4858_0100
SPINE_BASE = 0x1000
SLICE_BASE = 0x1_0000
SLICE_STRIDE = 0x1000
CM_OFFSET = 0x400


class Response(Enum):
    OKAY = 0
    ERROR = 1
    WAIT = 2


@dataclass(frozen=True)
class EgressOutput:
    valid: bool = False
    data: int = 0
    err: bool = False
    sof: bool = False

    # Source of the word ("tdm" or "cell"), kept for checks only
    kind: str = ""


class Pipe:
    """Items waiting for the edge on which a register takes them."""

    def __init__(self):
        self.items = defaultdict(list)

    def put(self, edge, item):
        self.items[edge].append(item)

    def take(self, edge):
        return self.items.pop(edge, [])


class Slice:
    def __init__(self, index, num_slices):
        self.index = index
        self.bank = Bank(num_slices)
        self.calendar = Calendar()
        self.ecc_corrected = Counter()
        self.ecc_uncorrectable = Counter()
        self.ing_sof = False
        self.ing_frame = 0
        self.fab_cal_entry = 0
        self.notice = None
        self.fab_credit = False


class Fabric:
    """Eight slices and the spine, stepped one core clock edge at a time.

    Edge 0 is the first edge after core reset ends. After step() the model
    shows the registers loaded on edge `self.edge`.
    """

    def __init__(self, num_slices=PORTS, credit_reservation=CREDIT_RESERVATION):
        self.num_slices = num_slices
        self.timer = FrameTimer()
        self.slices = [Slice(index, num_slices) for index in range(num_slices)]
        self.scheduler = Scheduler(num_slices, credit_reservation)
        self.edge = 0

        # Spine registers
        self.ctrl = 0
        self.swap_pending = False
        self.conflict = 0
        self.cal_error = 0
        self.credit_init = [0] * PORTS
        self.markers = {}

        # Pipelines
        self.decode_pipe = Pipe()
        self.write_pipe = Pipe()
        self.entry_pipe = Pipe()
        self.entry_out_pipe = Pipe()
        self.command_pipe = Pipe()
        self.notice_pipe = Pipe()
        self.credit_pipe = Pipe()
        self.output_pipe = Pipe()

        self.egress = [EgressOutput() for _ in range(num_slices)]
        self.grant_log = []
        self.record_grants = False

    # Port timing
    def ing_ready(self, cycle=None):
        cycle = self.edge if cycle is None else cycle
        return cycle >= CLEAR_CYCLES

    def frame_of_cycle(self, cycle):
        """Ingress frame in which a transfer in `cycle` falls, or None."""
        frame = (cycle - self.timer.first_t0) // SLOTS
        return frame if frame >= 0 else None

    # One clock edge
    def step(self, ingress=None, credits=None):
        """Take the inputs of cycle `self.edge` and advance one edge.

        `ingress` maps a slice to its word in this cycle, and `credits` is the
        set of slices whose egr_credit is high in this cycle.
        """
        cycle = self.edge
        edge = cycle + 1

        self._frame_events(edge)
        self._read_calendars(edge)
        self._spine(edge)
        self._macros(edge)
        self._decode(edge)

        # Sample the line inputs
        if ingress and self.ing_ready(cycle):
            words = ingress.items() if isinstance(ingress, dict) else enumerate(ingress)
            for index, word in words:
                if word is not None and index < self.num_slices:
                    self.decode_pipe.put(edge + PORT_TO_DECODE, (index, word, cycle))
        for slice_ in self.slices:
            slice_.fab_credit = bool(credits) and slice_.index in credits
            if slice_.fab_credit:
                self.credit_pipe.put(cycle + CREDIT_TO_PORT + FAB_CREDIT_TO_COUNTER, slice_.index)

        self._egress(edge)
        self.edge = edge

    def _frame_events(self, edge):
        # Load the swap and enable flags into the marker
        frame = self.timer.frame_of_offset(edge, MARKER_LAUNCH)
        if frame is not None:
            self.markers[frame] = (self.swap_pending, bool(self.ctrl & 1))

        # Switch calendars as the read index wraps
        frame = self.timer.frame_of_offset(edge, SWAP_EDGE)
        if frame is not None:
            swap, tdm_enable = self.markers.pop(frame)
            for slice_ in self.slices:
                slice_.calendar.apply_marker(swap, tdm_enable)
            if swap:
                self.swap_pending = False

        # Mark the ingress frame start
        frame = self.timer.frame_of_offset(edge, INGRESS_SOF)
        for slice_ in self.slices:
            slice_.ing_sof = frame is not None
            if frame is not None:
                slice_.ing_frame = frame % 2

    def _read_calendars(self, edge):
        slot_edge = edge - CALENDAR_READ
        _, slot = self.timer.slot_at(slot_edge)
        entries = [slice_.calendar.read_entry(slot) for slice_ in self.slices]
        self.entry_pipe.put(slot_edge + REQUEST_REGISTER, entries)
        self.entry_out_pipe.put(slot_edge + CALENDAR_ENTRY_OUT, entries)

        # Load fab_cal_entry one edge after the memory read
        for item in self.entry_out_pipe.take(edge):
            for slice_, entry in zip(self.slices, item):
                slice_.fab_cal_entry = entry

    def _spine(self, edge):
        frame, slot = self.timer.slot_at(edge)
        start = (slot + frame) % 8

        # Check the entries of the next slot
        entries = self.entry_pipe.take(edge)
        entries = entries[0] if entries else [0] * self.num_slices
        next_arbitration = arbitrate(entries, self.num_slices)
        for egress in next_arbitration.losers:
            self.conflict |= 1 << egress
        for egress in next_arbitration.errors:
            self.cal_error |= 1 << egress

        # Grant this slot
        notices = self.notice_pipe.take(edge)
        pulses = self.credit_pipe.take(edge)
        arbitration, grants = self.scheduler.edge(start, next_arbitration, notices, pulses)

        # Send the read commands
        page = (frame - 1) % 2
        macro_edge = edge + GRANT_TO_MACRO
        for egress, (bank, source_slot) in arbitration.tdm.items():
            self.command_pipe.put(macro_edge, (bank, "tdm", egress, page, source_slot))
        for bank, egress in grants:
            self.command_pipe.put(macro_edge, (bank, "cell", egress, None, None))
        if self.record_grants:
            for bank, egress in grants:
                self.grant_log.append((edge, frame, slot, bank, egress))

    def _macros(self, edge):
        # Open the write page of the ingress frame
        frame = self.timer.frame_of_offset(edge, PORT_TO_MACRO + 1)
        if frame is not None:
            for slice_ in self.slices:
                slice_.bank.open_write_page(frame % 2)

        commands = {}
        for command in self.command_pipe.take(edge):
            if command[0] in commands:
                raise AssertionError(f"two reads of bank {command[0]} on edge {edge}")
            commands[command[0]] = command
        writes = {}
        for item in self.write_pipe.take(edge):
            writes[item[0]] = item

        for slice_ in self.slices:
            bank = slice_.bank
            slice_.notice = None

            # Read
            read_subbank = None
            command = commands.get(slice_.index)
            if command is not None:
                _, kind, egress, page, source_slot = command
                if kind == "cell":
                    read_subbank = bank.cell_read_subbank(egress)
                    word = bank.read_cell(egress)
                    valid = True
                else:
                    valid, word = bank.read_tdm(page, source_slot)
                self.output_pipe.put(edge + MACRO_TO_OUTPUT, (egress, valid, word, kind))

            # Write
            item = writes.get(slice_.index)
            if item is not None:
                _, (kind, target), word, frame = item
                if kind == "tdm":
                    bank.write_tdm(frame % 2, target, word)
                elif bank.write_cell(target, word, read_subbank):
                    slice_.notice = target
                    self.notice_pipe.put(edge + NOTICE_TO_COUNTER, (slice_.index, target))

            bank.end_edge()

    def _decode(self, edge):
        for index, word, cycle in self.decode_pipe.take(edge):
            frame = self.frame_of_cycle(cycle)
            parity = None if frame is None else frame % 2
            decoded = self.slices[index].bank.decode(word, parity)
            if decoded is not None:
                write_edge = cycle + 1 + PORT_TO_MACRO
                self.write_pipe.put(write_edge, (index, decoded, word, frame))

    def _egress(self, edge):
        sof = self.timer.frame_of_offset(edge, EGRESS_SOF) is not None
        outputs = [EgressOutput(sof=sof) for _ in range(self.num_slices)]
        for egress, valid, word, kind in self.output_pipe.take(edge):
            if not valid:
                continue
            result = ecc.decode_word(word)
            slice_ = self.slices[egress]
            if result.corrected:
                slice_.ecc_corrected.increment()
            if result.uncorrectable:
                slice_.ecc_uncorrectable.increment()
            outputs[egress] = EgressOutput(True, result.data, result.uncorrectable, sof, kind)
        self.egress = outputs

    # Programming
    def access(self, address, write=False, data=0):
        """Core-side transfer on the current edge; returns (Response, data)."""
        if address % 4:
            return Response.ERROR, 0
        if address < 8:
            return self._ahb_register(address, write)
        if SPINE_BASE <= address < SPINE_BASE + 0x200:
            return self._spine_register(address - SPINE_BASE, write, data)
        if address >= SLICE_BASE:
            index, offset = divmod(address - SLICE_BASE, SLICE_STRIDE)
            if index < self.num_slices:
                return self._slice_register(self.slices[index], offset, write, data)
        return Response.ERROR, 0

    def write(self, address, data):
        return self.access(address, True, data)[0]

    def read(self, address):
        return self.access(address)

    def write_waiting(self, address, data, limit=4096):
        """Repeat a write until it is taken, stepping idle edges meanwhile."""
        for _ in range(limit):
            response = self.write(address, data)
            if response is not Response.WAIT:
                return response
            self.step()
        raise AssertionError(f"write to {address:#x} waited {limit} edges")

    def _ahb_register(self, address, write):
        if write:
            return Response.OKAY, 0
        if address == 0:
            return Response.OKAY, 1
        return Response.OKAY, AHB_ID | self.num_slices

    def _spine_register(self, offset, write, data):
        scheduler = self.scheduler
        calendar = self.slices[0].calendar
        if offset == 0x000:
            if write:
                self.ctrl = data & 1
            return Response.OKAY, self.ctrl
        if offset == 0x004:
            if write and data & 1:
                self.swap_pending = True
            return Response.OKAY, int(self.swap_pending)
        if offset == 0x008:
            status = int(calendar.started and calendar.tdm_active) | calendar.active << 1
            return Response.OKAY, status
        if offset == 0x00C:
            if write:
                self.conflict &= ~data
            return Response.OKAY, self.conflict
        if offset == 0x010:
            if write:
                self.cal_error &= ~data
            return Response.OKAY, self.cal_error
        if 0x020 <= offset < 0x040:
            egress = (offset - 0x020) // 4
            if write:
                self.credit_init[egress] = data & 0x3F
                scheduler.init_credit(egress, data)
            return Response.OKAY, self.credit_init[egress]
        if 0x040 <= offset < 0x060:
            return Response.OKAY, scheduler.credit[(offset - 0x040) // 4]
        if 0x100 <= offset < 0x200:
            bank, egress = divmod((offset - 0x100) // 4, 8)
            return Response.OKAY, scheduler.occupancy[bank][egress]
        return Response.ERROR, 0

    def _slice_register(self, slice_, offset, write, data):
        bank = slice_.bank
        if not self.ing_ready():
            return Response.WAIT, 0

        # Standby connection memory
        if CM_OFFSET <= offset < CM_OFFSET + 4 * ENTRIES:
            if self.swap_pending:
                return Response.WAIT, 0
            index = (offset - CM_OFFSET) // 4
            if write:
                slice_.calendar.write_standby(index, data)
            return Response.OKAY, slice_.calendar.read_standby(index)

        if offset == 0x000:
            calendar = slice_.calendar
            status = 1 | int(calendar.started and calendar.tdm_active) << 1 | calendar.active << 2
            return Response.OKAY, status
        if offset == 0x008:
            if write:
                bank.inject = data & 0x7FF
            return Response.OKAY, bank.inject
        counters = {
            0x010: bank.drop_late,
            0x014: bank.drop_full,
            0x018: bank.drop_egress,
            0x01C: bank.drop_disabled,
            0x020: slice_.ecc_corrected,
            0x024: slice_.ecc_uncorrectable,
        }
        if offset in counters:
            if write:
                counters[offset].clear()
            return Response.OKAY, counters[offset].value
        if 0x040 <= offset < 0x040 + 4 * RINGS:
            egress = (offset - 0x040) // 4
            if write:
                accepted, reset = bank.write_ring_config(egress, data)
                if not accepted:
                    return Response.ERROR, 0
                if reset:
                    self.scheduler.clear_occupancy(slice_.index, egress)
            return Response.OKAY, bank.read_ring_config(egress)
        if 0x060 <= offset < 0x060 + 4 * RINGS:
            return Response.OKAY, bank.read_ring_status((offset - 0x060) // 4)
        return Response.ERROR, 0


# Address helpers
def spine_address(offset):
    return SPINE_BASE + offset


def slice_address(index, offset):
    return SLICE_BASE + SLICE_STRIDE * index + offset


def cm_address(index, entry):
    return slice_address(index, CM_OFFSET + 4 * entry)
