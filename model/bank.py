"""Slice bank, TDM pages and cell rings"""

from collections import deque

from model import ecc

ROWS = 256
RINGS = 8
PAGES = (0, 1)
EVEN_HALF = 2
ODD_HALF = 3
COUNTER_LIMIT = 0xFFFF

TAG_SHIFT = 224
TDM_FLAG = 31
TDM_PARITY = 16


def tag_of(word):
    return word >> TAG_SHIFT & 0xFFFF_FFFF


def make_tdm_word(slot, parity, payload=0):
    tag = 1 << TDM_FLAG | (parity & 1) << TDM_PARITY | slot & 0xFF
    return tag << TAG_SHIFT | payload & ((1 << TAG_SHIFT) - 1)


def make_cell_word(egress, payload=0):
    return (egress & 0xF) << TAG_SHIFT | payload & ((1 << TAG_SHIFT) - 1)


def is_tdm(word):
    return bool(tag_of(word) >> TDM_FLAG & 1)


class Half:
    """One circular buffer of a ring, on the rows of its sub-bank."""

    def __init__(self, subbank, base, size):
        self.subbank = subbank
        self.base = base
        self.size = size
        self.read_row = base
        self.write_row = base
        self.count = 0

    @property
    def full(self):
        return self.count >= self.size

    def _advance(self, row):
        row += 1
        return self.base if row == self.base + self.size else row

    def push(self):
        row = self.write_row
        self.write_row = self._advance(row)
        self.count += 1
        return row

    def pop(self):
        if self.count == 0:
            raise AssertionError(f"read of an empty half in sub-bank {self.subbank}")
        row = self.read_row
        self.read_row = self._advance(row)
        self.count -= 1
        return row


class Ring:
    def __init__(self):
        self.enabled = False
        self.in_flight = 0
        self.configure(0, 0)

    def configure(self, base, size):
        self.base = base
        self.size = size
        self.halves = {EVEN_HALF: Half(EVEN_HALF, base, size), ODD_HALF: Half(ODD_HALF, base, size)}
        self.order = deque()

    @property
    def held(self):
        return sum(half.count for half in self.halves.values())

    @property
    def empty(self):
        return self.held == 0 and self.in_flight == 0

    def choose_half(self, read_subbank):
        """Sub-bank for a new cell, or None when the chosen half is full."""
        if read_subbank in (EVEN_HALF, ODD_HALF):
            chosen = ODD_HALF if read_subbank == EVEN_HALF else EVEN_HALF
        elif self.halves[ODD_HALF].count < self.halves[EVEN_HALF].count:
            chosen = ODD_HALF
        else:
            chosen = EVEN_HALF
        return None if self.halves[chosen].full else chosen

    def push(self, subbank):
        row = self.halves[subbank].push()
        self.order.append(subbank)
        return row

    def head_subbank(self):
        if not self.order:
            raise AssertionError("cell read of a ring that holds no written cell")
        return self.order[0]

    def pop(self):
        subbank = self.order.popleft()
        return subbank, self.halves[subbank].pop()


class Counter:
    def __init__(self):
        self.value = 0

    def increment(self):
        self.value = min(self.value + 1, COUNTER_LIMIT)

    def clear(self):
        self.value = 0


class Bank:
    """Four sub-banks of 256 words, the page written bits and the rings."""

    def __init__(self, num_slices=8):
        self.num_slices = num_slices
        self.memory = [[0] * ROWS for _ in range(4)]
        self.written = [[False] * ROWS for _ in PAGES]
        self.rings = [Ring() for _ in range(RINGS)]
        self.drop_late = Counter()
        self.drop_full = Counter()
        self.drop_egress = Counter()
        self.drop_disabled = Counter()
        self.inject = 0
        self.writes_this_edge = []
        self.reads_this_edge = []

    # Decode of a sampled ingress word
    def decode(self, word, frame_parity):
        """Return ('tdm', slot), ('cell', egress) or None for a dropped word."""
        tag = tag_of(word)
        if tag >> TDM_FLAG & 1:
            if frame_parity is None or (tag >> TDM_PARITY & 1) != frame_parity:
                self.drop_late.increment()
                return None
            return ("tdm", tag & 0xFF)

        egress = tag & 0xF
        if egress >= self.num_slices:
            self.drop_egress.increment()
            return None
        ring = self.rings[egress]
        if not ring.enabled:
            self.drop_disabled.increment()
            return None
        ring.in_flight += 1
        return ("cell", egress)

    # Page control
    def open_write_page(self, page):
        self.written[page] = [False] * ROWS

    def _store(self, subbank, row, word):
        self.writes_this_edge.append(subbank)
        self.memory[subbank][row] = self._apply_inject(ecc.encode_word(word))

    def _apply_inject(self, stored):
        if not self.inject & 1:
            return stored
        double = self.inject >> 1 & 1
        lane = self.inject >> 2 & 3
        position = self.inject >> 4 & 0x7F
        if position >= ecc.CODEWORD_BITS:
            positions = ()
        elif double:
            positions = (position, position + 1)
        else:
            positions = (position,)
        self.inject &= ~1
        return ecc.flip_bits(stored, lane, positions)

    # TDM access
    def write_tdm(self, page, slot, word):
        self._store(page, slot, word)
        self.written[page][slot] = True

    def read_tdm(self, page, slot):
        self.reads_this_edge.append(page)
        return self.written[page][slot], self.memory[page][slot]

    # Cell access
    def cell_read_subbank(self, egress):
        return self.rings[egress].head_subbank()

    def read_cell(self, egress):
        subbank, row = self.rings[egress].pop()
        self.reads_this_edge.append(subbank)
        return self.memory[subbank][row]

    def write_cell(self, egress, word, read_subbank):
        """Write a decoded cell on its macro edge; False when it is dropped."""
        ring = self.rings[egress]
        ring.in_flight -= 1
        subbank = ring.choose_half(read_subbank)
        if subbank is None:
            self.drop_full.increment()
            return False
        row = ring.push(subbank)
        self._store(subbank, row, word)
        return True

    def end_edge(self):
        """Check the access rule of the edge that just ended."""
        writes, reads = self.writes_this_edge, self.reads_this_edge
        self.writes_this_edge, self.reads_this_edge = [], []
        if len(writes) > 1 or len(reads) > 1:
            raise AssertionError(f"bank took {len(writes)} writes and {len(reads)} reads")
        if writes and reads and writes[0] == reads[0]:
            raise AssertionError(f"write and read met in sub-bank {writes[0]}")

    # Ring configuration
    def write_ring_config(self, egress, value):
        """Apply RING_CFG[egress]; return (accepted, pointers reset)."""
        ring = self.rings[egress]
        base = value & 0xFF
        size = value >> 8 & 0x1FF
        enable = bool(value >> 31 & 1)
        reset = (base, size) != (ring.base, ring.size)
        if reset:
            if ring.enabled or not ring.empty or base + size > ROWS:
                return False, False
            ring.configure(base, size)
        ring.enabled = enable
        return True, reset

    def read_ring_config(self, egress):
        ring = self.rings[egress]
        return ring.base | ring.size << 8 | int(ring.enabled) << 31

    def read_ring_status(self, egress):
        ring = self.rings[egress]
        return ring.held & 0x3FF | int(ring.empty) << 31
