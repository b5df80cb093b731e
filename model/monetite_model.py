#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# monetite_model.py
# Transaction-level reference model of the path scheduler
# ----------------------------------------------------------------------------

"""Transaction-level model of Monetite-SCH.

Operations are applied one at a time in issue order. The model holds the
schedule of the whole frame, the retry queue, the demand table, the event
counters and the registers, and it gives the map and grant bursts of a slot as
the block would send them with no operation in flight.
"""

MODULES = 16
SLOTS = 128
BEATS = 8
RETRY_ENTRIES = 8
ALL_CMS = (1 << MODULES) - 1
ID_VALUE = 0x4D530001

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
CM_DISABLE = 0x00C
RETRY_LIMIT = 0x010
LATENCY = 0x014
DEMAND_ADDR = 0x018
DEMAND_COUNT = 0x01C
DEMAND_STATUS = 0x020
BIST_RESULT = 0x024
FRAME = 0x028
PLACED = 0x040
RELEASED = 0x044
MOVED = 0x048
RETRIED = 0x04C
REFUSED = 0x050
RELEASE_ERRORS = 0x054
CANCELLED = 0x058
PARITY_ERRORS = 0x05C
COMPLETED = 0x060

COUNTERS = (PLACED, RELEASED, MOVED, RETRIED, REFUSED, RELEASE_ERRORS,
            CANCELLED, PARITY_ERRORS, COMPLETED)

REGISTER_NAMES = {
    ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", CM_DISABLE: "CM_DISABLE",
    RETRY_LIMIT: "RETRY_LIMIT", LATENCY: "LATENCY", DEMAND_ADDR: "DEMAND_ADDR",
    DEMAND_COUNT: "DEMAND_COUNT", DEMAND_STATUS: "DEMAND_STATUS",
    BIST_RESULT: "BIST_RESULT", FRAME: "FRAME", PLACED: "PLACED",
    RELEASED: "RELEASED", MOVED: "MOVED", RETRIED: "RETRIED",
    REFUSED: "REFUSED", RELEASE_ERRORS: "RELEASE_ERRORS",
    CANCELLED: "CANCELLED", PARITY_ERRORS: "PARITY_ERRORS",
    COMPLETED: "COMPLETED",
}

# access and reset value
REGISTER_ACCESS = {
    ID: ("RO", ID_VALUE), CONTROL: ("WO", 0), STATUS: ("RO", 0),
    CM_DISABLE: ("RW", 0), RETRY_LIMIT: ("RW", 3), LATENCY: ("RO", 0),
    DEMAND_ADDR: ("RW", 0), DEMAND_COUNT: ("RO", 0), DEMAND_STATUS: ("RO", 0),
    BIST_RESULT: ("RO", 0), FRAME: ("RO", 0),
}
for _counter in COUNTERS:
    REGISTER_ACCESS[_counter] = ("RO", 0)

# writable bits of the RW registers
WRITE_MASKS = {CM_DISABLE: 0xFFFF, RETRY_LIMIT: 0xF, DEMAND_ADDR: 0xFF}

OKAY = 0
SLVERR = 2

# ----------------------------------------------------------------------------
# Request words
# ----------------------------------------------------------------------------

RESERVE = 0
RELEASE = 1


def request_word(op, ingress, egress, slot):
    return (op << 15) | (ingress << 11) | (egress << 7) | slot


def decode_request(word):
    return (word >> 15) & 1, (word >> 11) & 0xF, (word >> 7) & 0xF, word & 0x7F


def port_order(beats):
    """Requests in the order the port takes them, lane 0 first in a beat.

    A beat is a list of four lanes, each a request word or None. Requests of
    one IM keep this order through the block. Requests of different IMs keep
    it only where the caller has serialized them, so that each is issued
    before the next one reaches the intake.
    """
    order = []
    for beat in beats:
        for word in beat:
            if word is not None:
                order.append(word)
    return order


def first_from(bits, start):
    """First set bit of a 16-bit mask searching up from start, with wrap."""
    for step in range(MODULES):
        cm = (start + step) % MODULES
        if (bits >> cm) & 1:
            return cm
    return None


def lowest(bits):
    return first_from(bits, 0)


# ----------------------------------------------------------------------------
# Demand word
# ----------------------------------------------------------------------------

class DemandWord:
    def __init__(self):
        self.needed = 0
        self.allocated = 0
        self.retries = 0
        self.moves = 0

    def count_register(self):
        return ((self.allocated & 0xFFF) << 12) | (self.needed & 0xFFF)

    def parity(self):
        low = self.count_register() & 0xFFFF
        high = (self.count_register() >> 16) | (self.retries << 8) | (self.moves << 12)
        return (bin(low).count("1") & 1) | ((bin(high).count("1") & 1) << 1)

    def status_register(self):
        return self.retries | (self.moves << 4) | (self.parity() << 8) | (1 << 31)

    def add_retry(self):
        self.retries = min(self.retries + 1, 15)

    def add_move(self):
        self.moves = min(self.moves + 1, 15)


class RetryEntry:
    def __init__(self, ingress, egress, slot, ready_frame):
        self.ingress = ingress
        self.egress = egress
        self.slot = slot
        self.entries = 1
        self.ready_frame = ready_frame

    def key(self):
        return (self.ingress, self.egress, self.slot)


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

class Outcome:
    """Result of one operation, for the generator's own assertions."""

    def __init__(self, kind, cm=None, moved_from=None, moved_to=None, moved_ingress=None):
        self.kind = kind
        self.cm = cm
        self.moved_from = moved_from
        self.moved_to = moved_to
        self.moved_ingress = moved_ingress

    def __repr__(self):
        if self.kind == "moved":
            return "moved(cm %d, IM %d from %d to %d)" % (
                self.cm, self.moved_ingress, self.moved_from, self.moved_to)
        if self.cm is not None:
            return "%s(cm %d)" % (self.kind, self.cm)
        return self.kind


class Scheduler:
    def __init__(self):
        self.source = [[[0] * MODULES for _ in range(MODULES)] for _ in range(SLOTS)]
        self.core_reset()

    # reset and BIST
    def core_reset(self):
        self.clear_schedule()
        self.pointer = 0
        self.pointer_known = True
        self.cm_disable = 0
        self.retry_limit = 3
        self.demand_addr = 0
        self.demand_count = 0
        self.demand_status = 0
        self.bist_result = 0
        self.bist_done = False
        self.bist_failed = False
        self.frame = 0
        self.counters = dict.fromkeys(COUNTERS, 0)

    def clear_schedule(self):
        """The sweep clears occupancy and demand, never the map banks."""
        self.ingress = [[0] * MODULES for _ in range(SLOTS)]
        self.egress = [[0] * MODULES for _ in range(SLOTS)]
        self.demand = [DemandWord() for _ in range(MODULES * MODULES)]
        self.retry_queue = []

    def bist(self, result):
        """BIST with the given per-macro result, then the sweep.

        The interface leaves the pointer and the counters across a BIST
        unstated, so the pointer is marked unknown and exact CM choices are
        not checked until the next core reset.
        """
        self.bist_mode()
        self.bist_result = result
        self.bist_done = True
        self.bist_failed = result != 0

    def bist_mode(self):
        """The BIST mode entered and left with no run. The sweep clears the
        schedule and restarts the frame count, and BIST_RESULT and STATUS keep
        the last run's result."""
        self.clear_schedule()
        self.pointer_known = False
        self.frame = 0

    # counters
    def count(self, offset):
        self.counters[offset] = (self.counters[offset] + 1) & 0xFFFFFFFF
        if offset in (PLACED, RELEASED):
            self.counters[COMPLETED] = (self.counters[COMPLETED] + 1) & 0xFFFFFFFF

    def enabled(self):
        return ALL_CMS & ~self.cm_disable

    # operations in issue order
    def operate(self, word):
        op, ingress, egress, slot = decode_request(word)
        if op == RESERVE:
            return self.reserve(ingress, egress, slot)
        return self.release(ingress, egress, slot)

    def reserve(self, ingress, egress, slot, entry=None):
        demand = self.demand[ingress * MODULES + egress]
        enabled = self.enabled()
        free = enabled & ~self.ingress[slot][ingress] & ~self.egress[slot][egress]
        outcome = None

        # direct placement
        if free:
            cm = first_from(free, self.pointer)
            self.ingress[slot][ingress] |= 1 << cm
            self.egress[slot][egress] |= 1 << cm
            self.source[slot][cm][egress] = ingress
            outcome = Outcome("placed", cm)

        # single move
        if outcome is None:
            candidates = enabled & ~self.ingress[slot][ingress] & self.egress[slot][egress]
            for step in range(MODULES):
                a = (self.pointer + step) % MODULES
                if not (candidates >> a) & 1:
                    continue
                other = self.source[slot][a][egress]
                options = enabled & ~self.egress[slot][egress] & ~self.ingress[slot][other]
                if not options:
                    continue
                b = first_from(options, self.pointer)
                self.ingress[slot][ingress] |= 1 << a
                self.ingress[slot][other] |= 1 << b
                self.ingress[slot][other] &= ~(1 << a)
                self.egress[slot][egress] |= 1 << b
                self.source[slot][a][egress] = ingress
                self.source[slot][b][egress] = other
                outcome = Outcome("moved", a, a, b, other)
                break

        if outcome is not None:
            self.pointer = (self.pointer + 1) % MODULES
            self.count(PLACED)
            demand.allocated += 1
            if entry is None:
                demand.needed += 1
            else:
                self.retry_queue.remove(entry)
            if outcome.kind == "moved":
                self.count(MOVED)
                demand.add_move()
            return outcome

        # retry or refusal
        if entry is None:
            if self.retry_limit == 0 or len(self.retry_queue) >= RETRY_ENTRIES:
                self.count(REFUSED)
                return Outcome("refused")
            self.retry_queue.append(RetryEntry(ingress, egress, slot, self.frame + 1))
            self.count(RETRIED)
            demand.needed += 1
            demand.add_retry()
            return Outcome("retry")
        if entry.entries >= self.retry_limit:
            self.retry_queue.remove(entry)
            self.count(REFUSED)
            demand.needed -= 1
            return Outcome("refused")
        entry.entries += 1
        entry.ready_frame = self.frame + 1
        self.count(RETRIED)
        demand.add_retry()
        return Outcome("retry")

    def release(self, ingress, egress, slot):
        demand = self.demand[ingress * MODULES + egress]
        matches = 0
        for cm in range(MODULES):
            if (self.egress[slot][egress] >> cm) & 1 and self.source[slot][cm][egress] == ingress:
                matches |= 1 << cm

        # free one path, a disabled CM first
        if matches:
            disabled = matches & self.cm_disable
            cm = lowest(disabled) if disabled else lowest(matches)
            self.ingress[slot][ingress] &= ~(1 << cm)
            self.egress[slot][egress] &= ~(1 << cm)
            self.count(RELEASED)
            demand.needed -= 1
            demand.allocated -= 1
            return Outcome("freed", cm)

        # cancel the oldest waiting reserve
        for entry in self.retry_queue:
            if entry.key() == (ingress, egress, slot):
                self.retry_queue.remove(entry)
                self.count(CANCELLED)
                demand.needed -= 1
                return Outcome("cancelled")
        self.count(RELEASE_ERRORS)
        return Outcome("error")

    def frame_advance(self):
        """The frame count advances and every eligible retry entry is issued."""
        self.frame += 1
        outcomes = []
        for entry in list(self.retry_queue):
            if entry in self.retry_queue and entry.ready_frame <= self.frame:
                outcomes.append((entry.key(), self.reserve(entry.ingress, entry.egress, entry.slot, entry)))
        return outcomes

    def demand_read(self, pair):
        word = self.demand[pair]
        self.demand_count = word.count_register()
        self.demand_status = word.status_register()
        return self.demand_count, self.demand_status

    # registers
    def status(self):
        value = 1
        value |= int(self.bist_done) << 1
        value |= int(self.bist_failed) << 2
        value |= len(self.retry_queue) << 8
        return value

    def read(self, address):
        """Register read as (data, response); None marks an unmodelled value."""
        if address == ID:
            return ID_VALUE, OKAY
        if address == CONTROL:
            return 0, OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address == CM_DISABLE:
            return self.cm_disable, OKAY
        if address == RETRY_LIMIT:
            return self.retry_limit, OKAY
        if address in (LATENCY, FRAME):
            return None, OKAY
        if address == DEMAND_ADDR:
            return self.demand_addr, OKAY
        if address == DEMAND_COUNT:
            return self.demand_count, OKAY
        if address == DEMAND_STATUS:
            return self.demand_status, OKAY
        if address == BIST_RESULT:
            return self.bist_result, OKAY
        if address in self.counters:
            return self.counters[address], OKAY
        return 0, SLVERR

    def write(self, address, data, strobes=0xF):
        if address not in REGISTER_ACCESS:
            return SLVERR
        byte_mask = 0
        for byte in range(4):
            if (strobes >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        if address == CONTROL:
            value = data & byte_mask
            if value & 1:
                self.counters = dict.fromkeys(COUNTERS, 0)
            return OKAY
        if address not in WRITE_MASKS:
            return OKAY
        mask = WRITE_MASKS[address] & byte_mask
        old = self.read(address)[0]
        value = (old & ~mask) | (data & mask)
        if address == CM_DISABLE:
            self.cm_disable = value
        elif address == RETRY_LIMIT:
            self.retry_limit = value
        elif address == DEMAND_ADDR:
            self.demand_addr = value
            self.demand_read(value)
        return OKAY

    # bursts
    def map_burst(self, slot):
        """Eight (data, valid) beats of the map burst of a slot."""
        beats = []
        shown = set()
        enabled = self.enabled()
        for beat in range(BEATS):
            data = 0
            valid = 0
            for cm in range(MODULES):
                for half in range(2):
                    egress = 2 * beat + half
                    if not ((self.egress[slot][egress] >> cm) & 1 and (enabled >> cm) & 1):
                        continue
                    ingress = self.source[slot][cm][egress]
                    if (ingress, cm) in shown:
                        continue
                    shown.add((ingress, cm))
                    data |= ingress << (8 * cm + 4 * half)
                    valid |= 1 << (2 * cm + half)
            beats.append((data, valid))
        return beats

    @staticmethod
    def grant_burst(map_beats):
        """Grant beats as the inverse of a map burst."""
        fields = {}
        for beat, (data, valid) in enumerate(map_beats):
            for cm in range(MODULES):
                for half in range(2):
                    if (valid >> (2 * cm + half)) & 1:
                        ingress = (data >> (8 * cm + 4 * half)) & 0xF
                        fields[(ingress, cm)] = 2 * beat + half
        beats = []
        for beat in range(BEATS):
            data = 0
            valid = 0
            for ingress in range(MODULES):
                for half in range(2):
                    cm = 2 * beat + half
                    if (ingress, cm) in fields:
                        data |= fields[(ingress, cm)] << (8 * ingress + 4 * half)
                        valid |= 1 << (2 * ingress + half)
            beats.append((data, valid))
        return beats

    def shown_entries(self, slot):
        """Valid map entries of a slot as (cm, egress, ingress)."""
        entries = []
        for beat, (data, valid) in enumerate(self.map_burst(slot)):
            for cm in range(MODULES):
                for half in range(2):
                    if (valid >> (2 * cm + half)) & 1:
                        ingress = (data >> (8 * cm + 4 * half)) & 0xF
                        entries.append((cm, 2 * beat + half, ingress))
        return entries

    def frame_entries(self):
        """Every valid map entry of the frame as (slot, cm, egress, ingress)."""
        return [(slot,) + entry for slot in range(SLOTS) for entry in self.shown_entries(slot)]

    def pair_counts(self):
        """Paths shown per (slot, ingress, egress), for order-free checks."""
        counts = {}
        for slot, _cm, egress, ingress in self.frame_entries():
            key = (slot, ingress, egress)
            counts[key] = counts.get(key, 0) + 1
        return counts

    def paths(self, slot, ingress, egress):
        """CMs that hold a path of the pair in the slot, disabled ones too."""
        cms = []
        for cm in range(MODULES):
            if (self.egress[slot][egress] >> cm) & 1 and self.source[slot][cm][egress] == ingress:
                cms.append(cm)
        return cms

    def check_tables(self):
        """Occupancy and map agree: every link holds at most one path."""
        for slot in range(SLOTS):
            ingress_from_map = [0] * MODULES
            for egress in range(MODULES):
                for cm in range(MODULES):
                    if (self.egress[slot][egress] >> cm) & 1:
                        ingress = self.source[slot][cm][egress]
                        if (ingress_from_map[ingress] >> cm) & 1:
                            raise AssertionError("slot %d: link IM %d to CM %d used twice" % (slot, ingress, cm))
                        ingress_from_map[ingress] |= 1 << cm
            if ingress_from_map != self.ingress[slot]:
                raise AssertionError("slot %d: ingress occupancy differs from the map" % slot)
