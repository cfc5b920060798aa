"""Calendar arbiter and cell scheduler"""

from dataclasses import dataclass, field

from model.calendar import check_entry

PORTS = 8
DIAGONALS = 8
CREDIT_LIMIT = 0x3F
OCCUPANCY_LIMIT = 0x3FF

# A request of pair (b, e) reserves one credit of egress e. With "request",
# egress e holds as many credits as it has requesting pairs; with "egress",
# it holds one whatever the number of requesting banks.
CREDIT_RESERVATION = "egress"


@dataclass
class Arbitration:
    tdm: dict = field(default_factory=dict)
    losers: set = field(default_factory=set)
    errors: set = field(default_factory=set)

    @property
    def busy_banks(self):
        return {bank for bank, _ in self.tdm.values()}

    @property
    def busy_egresses(self):
        return set(self.tdm) | self.losers


def arbitrate(entries, num_slices=PORTS):
    """Take TDM pairs from the egress entries of one slot."""
    result = Arbitration()
    owners = {}
    for egress in range(num_slices):
        checked = check_entry(entries[egress], num_slices)
        if checked.error:
            result.errors.add(egress)
        if not checked.connected:
            continue
        if checked.bank in owners:
            result.losers.add(egress)
            continue
        owners[checked.bank] = egress
        result.tdm[egress] = (checked.bank, checked.slot)
    return result


def diagonal(bank, egress):
    return (egress - bank) % DIAGONALS


def wavefront(requests, start):
    """Grant requesting pairs diagonal by diagonal from `start`."""
    by_diagonal = [[] for _ in range(DIAGONALS)]
    for bank, egress in requests:
        by_diagonal[diagonal(bank, egress)].append((bank, egress))

    grants = []
    banks_taken = set()
    egresses_taken = set()
    for step in range(DIAGONALS):
        for bank, egress in sorted(by_diagonal[(start + step) % DIAGONALS]):
            if bank in banks_taken or egress in egresses_taken:
                continue
            grants.append((bank, egress))
            banks_taken.add(bank)
            egresses_taken.add(egress)
    return grants


class Scheduler:
    """Occupancy counters, credits and the two-cycle cell matching."""

    def __init__(self, num_slices=PORTS, credit_reservation=CREDIT_RESERVATION):
        self.num_slices = num_slices
        self.credit_reservation = credit_reservation
        self.occupancy = [[0] * PORTS for _ in range(PORTS)]
        self.credit = [0] * PORTS
        self.ceiling = [0] * PORTS
        self.credit_armed = [False] * PORTS
        self.credit_loaded = set()
        self.requests = set()
        self.arbitration = Arbitration()

    # Reservations held by the request register
    def ring_reserved(self, bank, egress):
        return int((bank, egress) in self.requests)

    def credit_reserved(self, egress):
        if egress in self.credit_loaded:
            return 0
        count = sum(1 for _, requester in self.requests if requester == egress)
        if self.credit_reservation == "egress":
            return min(count, 1)
        return count

    def form_requests(self, arbitration):
        busy_banks = arbitration.busy_banks
        busy_egresses = arbitration.busy_egresses
        requests = set()
        for egress in range(self.num_slices):
            if egress in busy_egresses:
                continue
            if self.credit[egress] - self.credit_reserved(egress) <= 0:
                continue
            for bank in range(self.num_slices):
                if bank in busy_banks:
                    continue
                if self.occupancy[bank][egress] - self.ring_reserved(bank, egress) > 0:
                    requests.add((bank, egress))
        return requests

    def edge(self, start, next_arbitration, notices, credit_pulses):
        """Grant the slot in the request register and load the next one.

        Returns the granted slot's arbitration and its cell grants.
        """
        granted_arbitration = self.arbitration
        grants = wavefront(self.requests, start)
        next_requests = self.form_requests(next_arbitration)

        # Spend the granted reservations, return the others
        for bank, egress in grants:
            self.occupancy[bank][egress] -= 1
            if egress not in self.credit_loaded:
                self.credit[egress] -= 1

        # Count notices and credit pulses
        for bank, egress in notices:
            self.occupancy[bank][egress] = min(self.occupancy[bank][egress] + 1, OCCUPANCY_LIMIT)
        for egress in credit_pulses:
            if self.credit_armed[egress]:
                self.credit[egress] = min(self.credit[egress] + 1, self.ceiling[egress])

        self._check_counters()
        self.credit_loaded.clear()
        self.requests = next_requests
        self.arbitration = next_arbitration
        return granted_arbitration, grants

    def _check_counters(self):
        for egress in range(PORTS):
            if self.credit[egress] < 0:
                raise AssertionError(f"credit of egress {egress} went below zero")
            for bank in range(PORTS):
                if self.occupancy[bank][egress] < 0:
                    raise AssertionError(f"occupancy of ring ({bank}, {egress}) went below zero")

    # Register writes. A CREDIT_INIT write absorbs the grant of the request
    # register, which was reserved against the old count.
    def init_credit(self, egress, value):
        value &= CREDIT_LIMIT
        self.credit_loaded.add(egress)
        self.credit[egress] = value
        self.ceiling[egress] = value
        self.credit_armed[egress] = True

    def clear_occupancy(self, bank, egress):
        self.occupancy[bank][egress] = 0
