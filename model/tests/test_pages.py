"""TDM page tests"""

from model.bank import make_tdm_word
from model.calendar import make_entry
from model.fabric import GRANT_TO_OUTPUT
from model.tests.support import enable_calendar, outputs_by_edge, ready_fabric, slice_address, slot_edge

# Slot and egress to source bank and slot
CONNECTIONS = {(10, 2): (5, 10), (0, 3): (6, 255), (255, 4): (6, 0), (20, 1): (1, 21)}


def calendar(slot, egress):
    if (slot, egress) in CONNECTIONS:
        return make_entry(*CONNECTIONS[(slot, egress)])
    return 0


def run_frames(words, frames=3):
    """Send words[(frame, cycle slot)] = [(bank, source slot, parity, payload)].

    Frame numbers are relative to the frame that enables the calendar.
    """
    fabric = ready_fabric()
    first = enable_calendar(fabric, calendar)

    def ingress(cycle):
        frame, slot = fabric.timer.slot_at(cycle)
        sent = {}
        for bank, source_slot, parity, payload in words.get((frame - first, slot), []):
            sent[bank] = make_tdm_word(source_slot, (first + parity) % 2, payload)
        return sent

    end = slot_edge(fabric, first + frames, 0) + GRANT_TO_OUTPUT
    seen = outputs_by_edge(fabric, end, ingress)

    def output(frame, slot, egress):
        edge = slot_edge(fabric, first + frame, slot) + GRANT_TO_OUTPUT
        for seen_edge, seen_egress, word in seen:
            if (seen_edge, seen_egress) == (edge, egress):
                return word.data & 0xFFFF
        return None

    return fabric, output


def test_word_is_read_in_the_next_frame():
    _, output = run_frames({(0, 10): [(5, 10, 0, 0x111)]})
    assert output(0, 10, 2) is None
    assert output(1, 10, 2) == 0x111


def test_stopped_source_is_not_sent_again():
    _, output = run_frames({(0, 10): [(5, 10, 0, 0x111)]})
    assert output(1, 10, 2) == 0x111
    assert output(2, 10, 2) is None


def test_unwritten_slot_sends_nothing():
    fabric, output = run_frames({(0, 20): [(1, 20, 0, 0x5)]})
    assert output(1, 20, 1) is None
    assert not any(slice_.bank.drop_late.value for slice_ in fabric.slices)


def test_last_write_wins():
    _, output = run_frames({(0, 3): [(5, 10, 0, 0x1)], (0, 200): [(5, 10, 0, 0x2)]})
    assert output(1, 10, 2) == 0x2


def test_parity_miss_is_dropped_and_counted():
    fabric, output = run_frames({(0, 10): [(5, 10, 1, 0x7)]})
    assert output(1, 10, 2) is None
    assert fabric.read(slice_address(5, 0x010))[1] == 1


def test_slot_zero_and_slot_255_cross_mapping():
    words = {(0, 255): [(6, 255, 0, 0xA)], (1, 0): [(6, 0, 1, 0xB)]}
    _, output = run_frames(words)
    print("source slot 255 of frame 0 leaves in slot 0 of frame 1")
    assert output(1, 0, 3) == 0xA
    print("source slot 0 of frame 1 leaves in slot 255 of frame 2")
    assert output(2, 255, 4) == 0xB


def test_word_in_the_sof_cycle_belongs_to_the_old_frame():
    # The transfer in the ing_sof cycle is the last of frame 0, so it carries
    # frame 0's parity although ing_frame already shows frame 1's.
    _, output = run_frames({(0, 255): [(5, 10, 0, 0xC)], (1, 255): [(5, 10, 0, 0xD)]})
    assert output(1, 10, 2) == 0xC
    assert output(2, 10, 2) is None


def test_written_bits_clear_when_the_page_is_written_again():
    _, output = run_frames({(0, 10): [(5, 10, 0, 0x1)], (2, 12): [(5, 10, 0, 0x3)]}, frames=4)
    assert output(1, 10, 2) == 0x1
    assert output(2, 10, 2) is None
    assert output(3, 10, 2) == 0x3
