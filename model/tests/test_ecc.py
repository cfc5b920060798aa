"""SEC-DED code tests"""

import random

import pytest

from model import ecc
from model.ecc import CODEWORD_BITS, LANES, Status

LISTED_WEIGHT_FIVE = (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)


def test_columns_follow_the_listed_order():
    assert ecc.COLUMNS[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)
    assert ecc.COLUMNS[56:] == LISTED_WEIGHT_FIVE
    assert all(column.bit_count() == 3 for column in ecc.COLUMNS[:56])
    assert list(ecc.COLUMNS[:56]) == sorted(ecc.COLUMNS[:56])
    assert len(set(ecc.COLUMNS)) == 64


def test_zero_word_is_valid():
    assert ecc.encode_word(0) == 0
    result = ecc.decode_word(0)
    assert (result.data, result.corrected, result.uncorrectable) == (0, False, False)


def test_clean_words_decode_clean():
    rng = random.Random(3)
    for data in [ecc.DATA_MASK] + [rng.getrandbits(256) for _ in range(200)]:
        result = ecc.decode_word(ecc.encode_word(data))
        assert result.data == data
        assert not result.corrected and not result.uncorrectable


@pytest.mark.parametrize("lane", range(LANES))
def test_every_single_bit_error_is_corrected(lane):
    rng = random.Random(lane)
    for position in range(CODEWORD_BITS):
        data = rng.getrandbits(256)
        word = ecc.encode_word(data)
        result = ecc.decode_word(ecc.flip_bits(word, lane, [position]))
        assert result.data == data, f"lane {lane} bit {position}"
        assert result.corrected and not result.uncorrectable
        assert result.lanes[lane].status is Status.CORRECTED
        assert all(result.lanes[other].status is Status.CLEAN for other in range(LANES) if other != lane)


@pytest.mark.parametrize("lane", range(LANES))
def test_adjacent_double_errors_are_uncorrectable(lane):
    data = random.Random(10 + lane).getrandbits(256)
    word = ecc.encode_word(data)
    for position in range(CODEWORD_BITS):
        result = ecc.decode_word(ecc.flip_bits(word, lane, [position, position + 1]))
        assert result.uncorrectable, f"lane {lane} bits {position}, {position + 1}"
        assert result.lanes[lane].status is Status.UNCORRECTABLE


def test_sampled_double_errors_are_uncorrectable():
    rng = random.Random(7)
    for _ in range(3000):
        lane = rng.randrange(LANES)
        first, second = rng.sample(range(CODEWORD_BITS), 2)
        word = ecc.encode_word(rng.getrandbits(256))
        result = ecc.decode_word(ecc.flip_bits(word, lane, [first, second]))
        assert result.uncorrectable and not result.lanes[lane].status is Status.CORRECTED


def test_syndrome_classes():
    data = 0x0123_4567_89AB_CDEF
    check = ecc.encode_lane(data)
    assert ecc.decode_lane(data, check ^ 0x57).data == data ^ 1 << 63
    assert ecc.decode_lane(data, check ^ 0x10).status is Status.CORRECTED
    assert ecc.decode_lane(data, check ^ 0x10).data == data
    assert ecc.decode_lane(data, check ^ 0x5B).status is Status.UNCORRECTABLE
    assert ecc.decode_lane(data, check ^ 0xFF).status is Status.UNCORRECTABLE


def test_word_layout():
    assert ecc.word_bit(0, 0) == 0
    assert ecc.word_bit(3, 63) == 255
    assert ecc.word_bit(0, 64) == 256
    assert ecc.word_bit(2, 64) == 272
    assert ecc.word_bit(3, 71) == 287
    word = ecc.encode_word(1 << 128)
    assert word >> 272 & 0xFF == ecc.COLUMNS[0]
