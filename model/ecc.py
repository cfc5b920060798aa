"""Hsiao SEC-DED (72,64) code"""

from dataclasses import dataclass
from enum import Enum

LANES = 4
DATA_BITS = 64
CHECK_BITS = 8
CODEWORD_BITS = DATA_BITS + CHECK_BITS
DATA_WIDTH = LANES * DATA_BITS
WORD_WIDTH = LANES * CODEWORD_BITS
LANE_MASK = (1 << DATA_BITS) - 1
CHECK_MASK = (1 << CHECK_BITS) - 1
DATA_MASK = (1 << DATA_WIDTH) - 1


def _columns():
    weight_three = [value for value in range(256) if value.bit_count() == 3]
    weight_five = [value for value in range(256) if value.bit_count() == 5]
    return tuple(weight_three + weight_five[:8])


# Column of each data bit, and the data bits that feed each check bit
COLUMNS = _columns()
CHECK_GROUPS = tuple(
    sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> check & 1)
    for check in range(CHECK_BITS)
)

# A single error names its codeword bit by its syndrome
SYNDROME_BIT = {column: bit for bit, column in enumerate(COLUMNS)}
SYNDROME_BIT.update({1 << check: DATA_BITS + check for check in range(CHECK_BITS)})


class Status(Enum):
    CLEAN = 0
    CORRECTED = 1
    UNCORRECTABLE = 2


@dataclass(frozen=True)
class LaneResult:
    data: int
    check: int
    status: Status
    syndrome: int


@dataclass(frozen=True)
class WordResult:
    data: int
    corrected: bool
    uncorrectable: bool
    lanes: tuple


def encode_lane(data):
    check = 0
    for index, group in enumerate(CHECK_GROUPS):
        check |= ((data & group).bit_count() & 1) << index
    return check


def decode_lane(data, check):
    syndrome = check ^ encode_lane(data)
    if syndrome == 0:
        return LaneResult(data, check, Status.CLEAN, 0)

    bit = SYNDROME_BIT.get(syndrome)
    if bit is None:
        return LaneResult(data, check, Status.UNCORRECTABLE, syndrome)

    # Invert the bit that the syndrome names
    if bit < DATA_BITS:
        data ^= 1 << bit
    else:
        check ^= 1 << (bit - DATA_BITS)
    return LaneResult(data, check, Status.CORRECTED, syndrome)


def encode_word(data):
    word = data & DATA_MASK
    for lane in range(LANES):
        check = encode_lane(data >> (DATA_BITS * lane) & LANE_MASK)
        word |= check << (DATA_WIDTH + CHECK_BITS * lane)
    return word


def lane_fields(word, lane):
    data = word >> (DATA_BITS * lane) & LANE_MASK
    check = word >> (DATA_WIDTH + CHECK_BITS * lane) & CHECK_MASK
    return data, check


def decode_word(word):
    data = 0
    results = []
    for lane in range(LANES):
        result = decode_lane(*lane_fields(word, lane))
        results.append(result)
        data |= result.data << (DATA_BITS * lane)
    corrected = any(result.status is Status.CORRECTED for result in results)
    uncorrectable = any(result.status is Status.UNCORRECTABLE for result in results)
    return WordResult(data, corrected, uncorrectable, tuple(results))


def word_bit(lane, position):
    """Bit of the 288-bit word that holds codeword bit `position` of `lane`."""
    if position < DATA_BITS:
        return DATA_BITS * lane + position
    return DATA_WIDTH + CHECK_BITS * lane + position - DATA_BITS


def flip_bits(word, lane, positions):
    for position in positions:
        word ^= 1 << word_bit(lane, position % CODEWORD_BITS)
    return word
