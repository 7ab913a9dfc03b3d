"""Receiver model

Chains the units of the four carrier partitions and the top: ingest,
transform, covariance, engine, combining, then the soft buffer of the top.
"""

from model.carrier import carrier_slot
from model.engine import whiten_beats
from model.ingest import ingest, is_first, split_tag
from model.transform import transform

CARRIERS = 4
TABLE_WORDS = 256
USERS_PER_CARRIER = 64
MAX_USERS = 36
ENTRY_FIELD_MASK = (1 << 19) - 1
ROTATION_FIELD = 19


def open_tail(stream):
    """Elements of a slot that the stream started and did not end, or []."""
    start = None
    for index, (tag, _) in enumerate(stream):
        if is_first(tag):
            start = index
        if split_tag(tag)["last"]:
            start = None
    return [] if start is None else stream[start:]


def list_of(table, carrier):
    """List entries of a carrier and its overflow flag, as the scheduler sends them."""
    entries = []
    for user in range(USERS_PER_CARRIER):
        word = table[carrier * USERS_PER_CARRIER + user]
        if word & 1:
            rotation = (word >> ROTATION_FIELD) & 3
            entries.append((word & ENTRY_FIELD_MASK) | (user << 19) | (rotation << 25))
    overflow = len(entries) > MAX_USERS
    return entries[:MAX_USERS], overflow


class Receiver:
    """Slot-level model of pucch_rx.

    The model has no time. A carrier is missing from a slot (and flagged as
    having missed the deadline) when it is enabled and its elements end no
    slot of that number, while another carrier's elements do.

    A slot that a carrier's elements start and do not end stays open into the
    next run_slot call, as in the ingest. The next first element then
    abandons it and raises that carrier's skipped flag.
    """

    def __init__(self):
        self.enable = [False] * CARRIERS
        self.cell_id = [0] * CARRIERS
        self.group_hop = [False] * CARRIERS
        self.window = [0] * CARRIERS
        self.table = [0] * TABLE_WORDS
        self.open_slot = [[] for _ in range(CARRIERS)]

    def configure(self, carrier, enable, cell_id, group_hop, window):
        self.enable[carrier] = bool(enable)
        if not enable:
            self.open_slot[carrier] = []
        self.cell_id[carrier] = cell_id
        self.group_hop[carrier] = bool(group_hop)
        self.window[carrier] = window

    def write_table(self, address, word):
        self.table[address] = word & 0xFFFFFFFF

    def run_slot(self, slot_ns, elements):
        """Records of one slot in east-edge order, and the status.

        status maps each flag name to a list of four booleans, one a carrier:
        enabled, ended, list_fetched, overflow, flagged, clamped, skipped,
        missing.
        """
        records = []
        per_carrier = []
        ended = []
        for carrier in range(CARRIERS):
            flags = {
                "enabled": self.enable[carrier],
                "ended": False,
                "list_fetched": False,
                "overflow": False,
                "flagged": False,
                "clamped": False,
                "skipped": False,
                "missing": False,
            }
            per_carrier.append(flags)
            stream = elements[carrier] if carrier < len(elements) else None
            if not self.enable[carrier] or stream is None:
                continue

            # ingest after the slot left open by the previous call, keeping
            # the last slot of this number that ended
            stream = self.open_slot[carrier] + list(stream)
            slots, skipped = ingest(stream, self.cell_id[carrier], self.group_hop[carrier])
            self.open_slot[carrier] = open_tail(stream)
            flags["skipped"] = skipped > 0
            matching = [slot for slot in slots if slot["ns"] == slot_ns]
            if not matching:
                continue
            slot = matching[-1]
            flags["ended"] = True
            ended.append(carrier)

            # list fetch, transform, covariance, engine and lanes; software may
            # rewrite the table only once the odd slot of a subframe has fetched it
            entries, overflow = list_of(self.table, carrier)
            flags["list_fetched"] = bool(slot_ns & 1)
            flags["overflow"] = overflow
            store, bins = transform(slot["words"], slot_ns, slot["nprb"], slot["shifts"],
                                    entries, self.window[carrier])
            carrier_records, carrier_status = carrier_slot(carrier, slot_ns, slot["nprb"], entries,
                                                           store, bins, whiten_beats)
            flags["flagged"] = bool(carrier_status["flagged"])
            flags["clamped"] = bool(carrier_status["clamped"])
            records.extend(carrier_records)

        # the top streams only when some carrier ended the slot
        if ended:
            for flags in per_carrier:
                flags["missing"] = flags["enabled"] and not flags["ended"]
        records.sort()

        # status[name][carrier]
        status = {name: [flags[name] for flags in per_carrier] for name in per_carrier[0]}
        return records, status
