"""Calendar entries, connection memories and frame timer"""

from dataclasses import dataclass

ENTRIES = 256
SLOTS = 256
ENTRY_BITS = 0x1_FFFF

# Edges counted from slot issue T(s)
CALENDAR_READ = -8
CALENDAR_ENTRY_OUT = -7
REQUEST_REGISTER = -1
MARKER_SAMPLE = -10
SWAP_EDGE = -8

# The spine loads the swap and enable flags into the marker on this edge
# before T0, two registers ahead of the slice's sample at T0 - 10.
MARKER_LAUNCH = -12

# Reset ends before edge 0, the frame timer restarts at slot 0 on edge 0, and
# the first frame marker starts calendar frame 0 one frame later.
FIRST_T0 = SLOTS


def entry_parity(value):
    return (value & 0xFFFF).bit_count() & 1


def make_entry(bank, slot, connected=True, bad_parity=False):
    value = (bank & 0xF) << 8 | slot & 0xFF | int(connected) << 15
    value |= (entry_parity(value) ^ int(bad_parity)) << 16
    return value


@dataclass(frozen=True)
class CheckedEntry:
    connected: bool
    bank: int
    slot: int
    error: bool


def check_entry(value, num_slices=8):
    value &= ENTRY_BITS
    bank = value >> 8 & 0xF
    slot = value & 0xFF
    connected = bool(value >> 15 & 1)
    bad_parity = value.bit_count() & 1
    bad_bank = connected and bank >= num_slices
    if bad_parity:
        return CheckedEntry(False, bank, slot, True)
    if not connected:
        return CheckedEntry(False, bank, slot, False)
    if bad_bank:
        return CheckedEntry(False, bank, slot, True)
    return CheckedEntry(True, bank, slot, False)


class FrameTimer:
    def __init__(self, first_t0=FIRST_T0):
        self.first_t0 = first_t0

    def t0(self, frame):
        return self.first_t0 + SLOTS * frame

    def slot_at(self, edge):
        """(frame, slot) issued on `edge`; frame -1 precedes the first marker."""
        frame, slot = divmod(edge - self.first_t0, SLOTS)
        return frame, slot

    def frame_of_offset(self, edge, offset):
        """Frame whose T0 + offset falls on `edge`, or None."""
        frame, slot = divmod(edge - offset - self.first_t0, SLOTS)
        return frame if slot == 0 and frame >= 0 else None


class Calendar:
    """Active and standby connection memories of one slice."""

    def __init__(self):
        self.memories = [[0] * ENTRIES, [0] * ENTRIES]
        self.active = 0
        self.tdm_active = False
        self.started = False

    @property
    def standby(self):
        return 1 - self.active

    def write_standby(self, index, value):
        self.memories[self.standby][index] = value & 0xFFFF_FFFF

    def read_standby(self, index):
        return self.memories[self.standby][index]

    def apply_marker(self, swap, tdm_enable):
        if swap:
            self.active = self.standby
        self.tdm_active = tdm_enable
        self.started = True

    def read_entry(self, slot):
        """Entry of `slot` as sent on fab_cal_entry."""
        if not (self.started and self.tdm_active):
            return 0
        return self.memories[self.active][slot] & ENTRY_BITS
