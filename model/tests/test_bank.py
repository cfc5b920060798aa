"""Bank, page and ring tests"""

import random
from collections import deque

import pytest

from model import ecc
from model.bank import EVEN_HALF, ODD_HALF, Bank, Ring, make_cell_word, make_tdm_word


def enabled_ring(base=0, size=4):
    ring = Ring()
    ring.configure(base, size)
    ring.enabled = True
    return ring


def test_half_choice_rules():
    ring = enabled_ring(size=4)
    print("tie takes the even half")
    assert ring.choose_half(None) == EVEN_HALF
    ring.push(EVEN_HALF)
    print("otherwise the half with fewer cells")
    assert ring.choose_half(None) == ODD_HALF
    print("a concurrent cell read sends the cell to the other half")
    assert ring.choose_half(EVEN_HALF) == ODD_HALF
    assert ring.choose_half(ODD_HALF) == EVEN_HALF


def test_full_chosen_half_drops_with_room_in_the_other():
    ring = enabled_ring(size=2)
    ring.push(ODD_HALF)
    ring.push(ODD_HALF)
    assert ring.held == 2
    assert ring.choose_half(EVEN_HALF) is None
    assert ring.choose_half(None) == EVEN_HALF


def test_ring_holds_between_size_and_twice_size():
    bank = Bank()
    assert bank.write_ring_config(5, 8 | 4 << 8 | 1 << 31) == (True, True)
    accepted = 0
    for _ in range(10):
        bank.decode(make_cell_word(5), None)
        accepted += bank.write_cell(5, make_cell_word(5), EVEN_HALF)
    assert accepted == 4 and bank.drop_full.value == 6
    for _ in range(10):
        bank.decode(make_cell_word(5), None)
        bank.write_cell(5, make_cell_word(5), None)
    assert bank.rings[5].held == 8


@pytest.mark.parametrize("seed", range(4))
def test_ring_keeps_order_under_collisions(seed):
    rng = random.Random(seed)
    bank = Bank()
    bank.write_ring_config(3, 40 | 8 << 8 | 1 << 31)
    bank.write_ring_config(6, 100 | 8 << 8 | 1 << 31)
    expected = {3: deque(), 6: deque()}
    sequence = 0
    delivered = 0
    for _ in range(4000):
        read_subbank = None

        # Read a ring that holds a cell, as a grant would
        readable = [ring for ring in (3, 6) if bank.rings[ring].held]
        if readable and rng.random() < 0.6:
            ring = rng.choice(readable)
            read_subbank = bank.cell_read_subbank(ring)
            word = ecc.decode_word(bank.read_cell(ring)).data
            assert word & 0xFFFF_FFFF == expected[ring].popleft()
            delivered += 1

        # Write a new cell on the same edge
        if rng.random() < 0.7:
            ring = rng.choice((3, 6))
            sequence += 1
            word = make_cell_word(ring, sequence)
            assert bank.decode(word, None) == ("cell", ring)
            if bank.write_cell(ring, word, read_subbank):
                expected[ring].append(sequence)
        bank.end_edge()
    print(f"seed {seed}: {delivered} cells in order, {bank.drop_full.value} dropped full")
    assert delivered > 1000


def test_tdm_parity_and_drop_counters():
    bank = Bank(num_slices=4)
    bank.write_ring_config(1, 1 << 8 | 1 << 31)
    assert bank.decode(make_tdm_word(9, 1), 1) == ("tdm", 9)
    assert bank.decode(make_tdm_word(9, 0), 1) is None
    assert bank.decode(make_cell_word(1), 0) == ("cell", 1)
    assert bank.decode(make_cell_word(4), 0) is None
    assert bank.decode(make_cell_word(2), 0) is None
    assert (bank.drop_late.value, bank.drop_egress.value, bank.drop_disabled.value) == (1, 1, 1)


def test_written_bits():
    bank = Bank()
    bank.write_tdm(0, 17, make_tdm_word(17, 0, 0xAB))
    assert bank.read_tdm(0, 17)[0]
    assert not bank.read_tdm(0, 18)[0]
    assert not bank.read_tdm(1, 17)[0]
    bank.open_write_page(0)
    assert not bank.read_tdm(0, 17)[0]


def test_ring_config_rules():
    bank = Bank()
    enable = 1 << 31
    print("base and size change only while disabled and empty")
    assert bank.write_ring_config(2, 16 | 8 << 8 | enable) == (True, True)
    assert bank.write_ring_config(2, 32 | 8 << 8 | enable) == (False, False)
    assert bank.write_ring_config(2, 16 | 8 << 8) == (True, False)
    bank.rings[2].in_flight = 1
    assert bank.write_ring_config(2, 32 | 8 << 8) == (False, False)
    bank.rings[2].in_flight = 0
    assert bank.write_ring_config(2, 250 | 7 << 8) == (False, False)
    assert bank.write_ring_config(2, 0 | 256 << 8) == (True, True)
    assert bank.read_ring_config(2) == 256 << 8
    assert bank.read_ring_status(2) == 1 << 31


@pytest.mark.parametrize("double", [False, True])
def test_error_injection_is_one_shot(double):
    bank = Bank()
    bank.inject = 1 | int(double) << 1 | 2 << 2 | 71 << 4
    bank.write_tdm(1, 4, 0x55)
    assert bank.inject & 1 == 0
    result = ecc.decode_word(bank.memory[1][4])
    assert result.uncorrectable == double
    assert result.corrected == (not double)
    bank.write_tdm(1, 5, 0x55)
    assert ecc.decode_word(bank.memory[1][5]).data == 0x55


@pytest.mark.parametrize("double", [False, True])
@pytest.mark.parametrize("position", [72, 100, 126, 127])
def test_error_injection_beyond_the_codeword_flips_nothing(position, double):
    bank = Bank()
    bank.inject = 1 | int(double) << 1 | 3 << 2 | position << 4
    bank.write_tdm(0, 7, 0x1234)
    assert bank.inject & 1 == 0
    result = ecc.decode_word(bank.memory[0][7])
    assert not result.corrected and not result.uncorrectable
    assert result.data == 0x1234


def test_access_rule_is_checked():
    bank = Bank()
    bank.write_tdm(0, 1, 0)
    bank.read_tdm(0, 2)
    with pytest.raises(AssertionError):
        bank.end_edge()
