"""Cell fill and fairness tests"""

import subprocess
import sys
from pathlib import Path

from model import fill
from model.calendar import make_entry
from model.fabric import Fabric

TWO_FLOWS_FRAMES = 16


def two_flows(bank, rng):
    return 0 if bank in (0, 1) else None


def test_half_tdm_calendar_fills_free_slots():
    result = fill.run(warmup=4, frames=8, progress=lambda frame: print(f"frame {frame}"))
    print(f"fill {result.fill_pct:.2f}% of {result.free_slots} free egress slots")
    assert result.tdm_errors == 0
    assert result.tdm_words == result.free_slots == 8 * 8 * 128
    assert result.fill_pct >= 85.0


def test_two_ingresses_to_one_egress_are_both_served():
    result = fill.run(destination=two_flows, warmup=2, frames=TWO_FLOWS_FRAMES)
    served = {bank: result.cells_by_bank.get((bank, 0), 0) for bank in (0, 1)}
    print(f"cells served over {TWO_FLOWS_FRAMES} frames: {served}")
    assert result.tdm_errors == 0
    assert served[0] > 0 and served[1] > 0

    # Both rings stay full, so bank 0 wins exactly the slots whose start is
    # diagonal 0, which the frame step brings to even slots in even frames.
    assert served[0] + served[1] == TWO_FLOWS_FRAMES * 128
    assert served[0] == TWO_FLOWS_FRAMES // 2 * 32


def test_frame_step_reaches_a_flow_that_one_slot_class_starves():
    def calendar(slot, egress):
        if slot % 8 == 1:
            return 0
        return make_entry((slot + egress) % 8, slot)

    fabric = Fabric()
    fabric.record_grants = True
    result = fill.run(calendar=calendar, destination=two_flows, warmup=2, frames=TWO_FLOWS_FRAMES, fabric=fabric)
    frames_for_bank_0 = sorted(
        {frame for _, frame, _, bank, _ in fabric.grant_log if bank == 0 and frame >= result.first_frame}
    )
    print(f"bank 0 granted in frames {frames_for_bank_0}")
    assert frames_for_bank_0 and all(frame % 8 == 7 for frame in frames_for_bank_0)
    assert result.cells_by_bank.get((0, 0), 0) == 32 * len(frames_for_bank_0)
    assert len(frames_for_bank_0) == 2


def test_fill_command_prints_the_figure():
    root = Path(__file__).resolve().parents[2]
    command = [sys.executable, "-m", "model.fill", "--warmup", "0", "--frames", "1"]
    completed = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=60)
    print(completed.stdout)
    assert completed.returncode == 0
    figures = [line for line in completed.stdout.splitlines() if line.startswith("FIGURE cell_fill_pct ")]
    assert len(figures) == 1
    float(figures[0].split()[2])
