"""Cell fill with half the calendar TDM"""

import argparse
import random
import sys
from dataclasses import dataclass, field

from model.bank import make_cell_word, make_tdm_word
from model.calendar import MARKER_LAUNCH, SLOTS, check_entry, make_entry
from model.fabric import (
    CLEAR_CYCLES,
    FAB_CREDIT_TO_COUNTER,
    GRANT_TO_OUTPUT,
    NOTICE_TO_COUNTER,
    Fabric,
    Response,
    cm_address,
    slice_address,
    spine_address,
)
from model.scheduler import CREDIT_RESERVATION

RING_ROWS = 32
CREDITS = 32
CREDIT_RETURN = 1
ENABLE_FRAME = 1
WARMUP_FRAMES = 4
MEASURED_FRAMES = 32
SEED = 1


def latin_square(slot, egress):
    """Odd slots TDM, egress e reading bank (t + e) mod 8 at source slot t."""
    if slot % 2 == 0:
        return 0
    return make_entry((slot + egress) % 8, slot)


def program(fabric, calendar=latin_square):
    """Set rings, credits and calendars, and swap in at ENABLE_FRAME."""
    while not fabric.ing_ready():
        fabric.step()
    for index in range(fabric.num_slices):
        for egress in range(8):
            value = RING_ROWS * egress | RING_ROWS << 8 | 1 << 31
            assert fabric.write(slice_address(index, 0x040 + 4 * egress), value) is Response.OKAY
        for slot in range(SLOTS):
            assert fabric.write(cm_address(index, slot), calendar(slot, index)) is Response.OKAY
    for egress in range(fabric.num_slices):
        assert fabric.write(spine_address(0x020 + 4 * egress), CREDITS) is Response.OKAY
    assert fabric.write(spine_address(0x000), 1) is Response.OKAY
    assert fabric.write(spine_address(0x004), 1) is Response.OKAY
    assert fabric.edge < fabric.timer.t0(ENABLE_FRAME) + MARKER_LAUNCH


def tdm_payload(bank, frame, slot):
    return bank << 40 | (frame & 0xFFFF) << 16 | slot


def cell_payload(bank, sequence):
    return bank << 40 | sequence


class Traffic:
    """Framers and downstream sinks around the fabric."""

    def __init__(self, fabric, calendar=latin_square, destination=None, seed=SEED):
        self.fabric = fabric
        self.random = random.Random(seed)
        self.destination = destination or (lambda bank, rng: rng.randrange(8))
        self.sequence = [[0] * 8 for _ in range(8)]
        self.last_sequence = [[-1] * 8 for _ in range(8)]
        self.credit_due = {}

        # Source slots each bank must fill in a frame
        self.sources = [set() for _ in range(8)]
        for slot in range(SLOTS):
            for egress in range(fabric.num_slices):
                checked = check_entry(calendar(slot, egress), fabric.num_slices)
                if checked.connected:
                    self.sources[checked.bank].add(checked.slot)

    def ingress(self, cycle):
        fabric = self.fabric
        frame = fabric.frame_of_cycle(cycle)
        if frame is None:
            return {}
        slot = cycle - fabric.timer.t0(frame)
        words = {}
        for bank in range(fabric.num_slices):
            if slot in self.sources[bank]:
                words[bank] = make_tdm_word(slot, frame % 2, tdm_payload(bank, frame, slot))
                continue
            egress = self.destination(bank, self.random)
            if egress is None:
                continue
            sequence = self.sequence[bank][egress]
            self.sequence[bank][egress] += 1
            words[bank] = make_cell_word(egress, cell_payload(bank, sequence))
        return words

    def step(self):
        fabric = self.fabric
        cycle = fabric.edge
        credits = self.credit_due.pop(cycle, set())
        fabric.step(self.ingress(cycle), credits)

        # Return a credit for every cell that leaves
        for egress, output in enumerate(fabric.egress):
            if output.valid and output.kind == "cell":
                self.credit_due.setdefault(fabric.edge + CREDIT_RETURN, set()).add(egress)

    def check_cell(self, egress, data):
        bank = data >> 40 & 0xFF
        sequence = data & 0xFF_FFFF
        if sequence <= self.last_sequence[bank][egress]:
            raise AssertionError(f"cell {sequence} of ring ({bank}, {egress}) out of order")
        self.last_sequence[bank][egress] = sequence
        return bank


@dataclass
class FillResult:
    free_slots: int = 0
    cells: int = 0
    tdm_words: int = 0
    tdm_errors: int = 0
    drops_full: int = 0
    cells_by_bank: dict = field(default_factory=dict)
    first_frame: int = 0
    last_frame: int = 0

    @property
    def fill_pct(self):
        return 100.0 * self.cells / self.free_slots if self.free_slots else 0.0


def run(
    calendar=latin_square,
    destination=None,
    warmup=WARMUP_FRAMES,
    frames=MEASURED_FRAMES,
    seed=SEED,
    progress=None,
    fabric=None,
):
    """Run the traffic and count cell words in the free egress slots."""
    fabric = fabric or Fabric()
    program(fabric, calendar)
    traffic = Traffic(fabric, calendar, destination, seed)
    result = FillResult()
    result.first_frame = ENABLE_FRAME + warmup
    result.last_frame = result.first_frame + frames - 1
    end = fabric.timer.t0(result.last_frame + 1) + GRANT_TO_OUTPUT

    while fabric.edge < end:
        traffic.step()
        frame, slot = fabric.timer.slot_at(fabric.edge - GRANT_TO_OUTPUT)
        if slot == 0 and progress and frame >= 0:
            progress(frame)
        if not result.first_frame <= frame <= result.last_frame:
            continue

        for egress, output in enumerate(fabric.egress):
            checked = check_entry(calendar(slot, egress), fabric.num_slices)
            if checked.connected:
                result.tdm_words += 1
                expected = tdm_payload(checked.bank, frame - 1, checked.slot)
                payload = output.data & ((1 << 224) - 1)
                if not output.valid or output.kind != "tdm" or payload != expected:
                    result.tdm_errors += 1
                continue
            result.free_slots += 1
            if output.valid and output.kind == "cell":
                result.cells += 1
                bank = traffic.check_cell(egress, output.data)
                key = (bank, egress)
                result.cells_by_bank[key] = result.cells_by_bank.get(key, 0) + 1

    result.drops_full = sum(slice_.bank.drop_full.value for slice_ in fabric.slices)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Predict the cell fill of the free egress slots.")
    parser.add_argument("--frames", type=int, default=MEASURED_FRAMES)
    parser.add_argument("--warmup", type=int, default=WARMUP_FRAMES)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args(argv)

    def progress(frame):
        print(f"frame {frame}", file=sys.stderr, flush=True)

    result = run(warmup=arguments.warmup, frames=arguments.frames, seed=arguments.seed, progress=progress)
    print("ASSUME calendar odd slots TDM, egress e reads bank (t + e) mod 8 at source slot t, even slots free")
    print("ASSUME framer sends the TDM word of slot t in cycle t of its frame and a cell in every other cycle")
    print(f"ASSUME cell egress uniform over 8, seed {arguments.seed}")
    print(f"ASSUME rings {RING_ROWS} rows a half, credits {CREDITS} per egress returned {CREDIT_RETURN} cycle after the word")
    print(f"ASSUME notice to counter {NOTICE_TO_COUNTER} edges, fab_credit to counter {FAB_CREDIT_TO_COUNTER} edges")
    print(f"ASSUME credit reservation by {CREDIT_RESERVATION}, start of calendar frame 0 {CLEAR_CYCLES} edges after reset")
    print(f"RESULT frames {result.first_frame} to {result.last_frame}, {arguments.warmup} warm-up frames after enable")
    print(f"RESULT free egress slots {result.free_slots}, cell words {result.cells}, cells dropped full {result.drops_full}")
    print(f"RESULT TDM words {result.tdm_words}, wrong or late {result.tdm_errors}")
    print(f"FIGURE cell_fill_pct {result.fill_pct:.2f}")
    return 0 if result.tdm_errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
