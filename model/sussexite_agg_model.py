# ============================================================================
# sussexite_agg_model.py : packet-level reference model of Sussexite-AGG
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

AGGREGATION_SLOTS = 56
CORRECTION_SLOTS = 8
SLOTS = AGGREGATION_SLOTS + CORRECTION_SLOTS
FIRST_CORRECTION_SLOT = AGGREGATION_SLOTS
ELEMENTS = 128
CONTRIBUTION_BEATS = 4
CONTRIBUTION_BEAT_ELEMENTS = 32
RESULT_BEATS = 8
RESULT_BEAT_ELEMENTS = 16
MAX_CONTRIBUTORS = 56
COUNTER_MODULUS = 1 << 32
TIME_MODULUS = 1 << 16

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_CONTRIBUTORS = 0x00
ADDRESS_TIMEOUT = 0x01
ADDRESS_GRACE = 0x02
ADDRESS_BIST_CONTROL = 0x03
ADDRESS_BIST_STATUS = 0x04

COUNTER_ADDRESSES = {
    "ACCEPTED":     0x10,
    "DUPLICATE":    0x11,
    "LATE_SUMMED":  0x12,
    "LATE_DROPPED": 0x13,
    "CONFLICT":     0x14,
    "FRAMING":      0x15,
    "INVALID":      0x16,
    "RELEASED":     0x17,
    "CORRECTIONS":  0x18,
}

CONFIGURATION_RESET = {
    ADDRESS_CONTRIBUTORS: 56,
    ADDRESS_TIMEOUT:      1000,
    ADDRESS_GRACE:        1000,
}

CONFIGURATION_MASKS = {
    ADDRESS_CONTRIBUTORS: 0x3F,
    ADDRESS_TIMEOUT:      0xFFFF,
    ADDRESS_GRACE:        0xFFFF,
}

# Range of the core's copies of TIMEOUT and GRACE (release 1.3 on)
CORE_TIME_MINIMUM = 1
CORE_TIME_MAXIMUM = 32767

RING_OP_NONE = 0
RING_OP_WRITE = 1
RING_OP_READ = 2
RING_OP_RESERVED = 3

# Decision rows of the interface specification, section 5.1
ROW_OUTCOMES = {
    1: "INVALID",
    2: "DUPLICATE",
    3: "LATE_SUMMED",
    4: "ACCEPTED",
    5: "DUPLICATE",
    6: "ACCEPTED",
    7: "LATE_DROPPED",
    8: "ACCEPTED",
    9: "CONFLICT",
}


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reciprocal(count):
    if not 1 <= count <= MAX_CONTRIBUTORS:
        raise ModelError(f"reciprocal of count {count}")
    return ((1 << 25) + count) // (2 * count)


def average(total, count):
    value = (total * reciprocal(count) + (1 << 15)) >> 16
    if not -(1 << 15) <= value < (1 << 15):
        raise ModelError(f"average of {total} over {count} needs more than 16 bits")
    return value


def check_average(total, count, value):
    return to_signed(value, 16) == average(total, count)


def job_newer(job, held):
    if (job >> 4) != (held >> 4):
        return False
    return 1 <= (job - held) % 16 <= 7


def job_older(job, held):
    if (job >> 4) != (held >> 4):
        return False
    return 8 <= (job - held) % 16 <= 15


def time_passed(now, mark):
    return to_signed(now - mark, 16) >= 0


def core_time(value):
    """TIMEOUT or GRACE as the core takes it: 0 as 1, above 32,767 as 32,767."""
    return min(max(value, CORE_TIME_MINIMUM), CORE_TIME_MAXIMUM)


def popcount(bitmap):
    return bin(bitmap).count("1")


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def contribution_beats(elements):
    if len(elements) != ELEMENTS:
        raise ModelError("a contribution carries 128 elements")
    beats = []
    for beat in range(CONTRIBUTION_BEATS):
        word = 0
        for index in range(CONTRIBUTION_BEAT_ELEMENTS):
            element = elements[beat * CONTRIBUTION_BEAT_ELEMENTS + index]
            if not -128 <= element <= 127:
                raise ModelError(f"element {element} is not INT8")
            word |= (element & 0xFF) << (8 * index)
        beats.append(word)
    return beats


def contribution_elements(beats):
    elements = []
    for word in beats:
        for index in range(CONTRIBUTION_BEAT_ELEMENTS):
            elements.append(to_signed(word >> (8 * index), 8))
    return elements


def result_beats(averages):
    beats = []
    for beat in range(RESULT_BEATS):
        word = 0
        for index in range(RESULT_BEAT_ELEMENTS):
            word |= (averages[beat * RESULT_BEAT_ELEMENTS + index] & 0xFFFF) << (16 * index)
        beats.append(word)
    return beats


def result_averages(beats):
    averages = []
    for word in beats:
        for index in range(RESULT_BEAT_ELEMENTS):
            averages.append(to_signed(word >> (16 * index), 16))
    return averages


def split_packets(beats):
    """Group a beat stream of (in_last, data, header) into packets.

    A packet ends at the first beat with in_last high, so a packet is well
    framed only when that beat is its fourth.
    """
    packets = []
    current = []
    for in_last, data, header in beats:
        current.append((in_last, data, header))
        if in_last:
            packets.append(current)
            current = []
    return packets, current


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Packet:
    time: int
    slot: int
    job: int
    contributor: int
    elements: tuple = (0,) * ELEMENTS
    lasts: tuple = (False, False, False, True)


@dataclass(frozen=True)
class TimeBase:
    time: int
    value: int


@dataclass(frozen=True)
class Grant:
    time: int


@dataclass(frozen=True)
class Drain:
    time: int


@dataclass(frozen=True)
class RingWrite:
    time: int
    address: int
    value: int


@dataclass(frozen=True)
class RingRead:
    time: int
    address: int


@dataclass(frozen=True)
class CoreReset:
    time: int


@dataclass(frozen=True)
class RingReset:
    time: int


@dataclass(frozen=True)
class BistDone:
    time: int
    failing: int = 0


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Decision:
    row: int
    counter: str
    target: object = None


@dataclass(frozen=True)
class ResultPacket:
    slot: int
    job: int
    count: int
    bitmap: int
    correction: bool
    averages: tuple

    def beats(self):
        return result_beats(self.averages)


def check_result(expected, observed):
    """List every difference between an expected and an observed result."""
    mismatches = []
    for name in ("slot", "job", "count", "bitmap", "correction"):
        if getattr(expected, name) != getattr(observed, name):
            mismatches.append(
                f"{name}: expected {getattr(expected, name)}, observed {getattr(observed, name)}")
    for index, (want, got) in enumerate(zip(expected.averages, observed.averages)):
        if (want & 0xFFFF) != (got & 0xFFFF):
            mismatches.append(f"element {index}: expected {want}, observed {to_signed(got, 16)}")
    if len(expected.averages) != len(observed.averages):
        mismatches.append("element count differs")
    return mismatches


# ----------------------------------------------------------------------------
# Slot records
# ----------------------------------------------------------------------------

@dataclass
class AggregationSlot:
    state: str = "idle"
    job: int = 0
    deadline: int = 0
    bitmap: int = 0
    count: int = 0
    sums: list = field(default_factory=lambda: [0] * ELEMENTS)


@dataclass
class CorrectionSlot:
    state: str = "free"
    original: int = 0
    job: int = 0
    released: int = 0
    late_bitmap: int = 0
    late_count: int = 0
    grace_end: int = 0
    original_granted: bool = False
    sums: list = field(default_factory=lambda: [0] * ELEMENTS)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class SussexiteAggModel:
    """Sussexite-AGG at the packet level.

    Each event is applied at the cycle of its effect: a packet at its
    decision, a grant at the arbiter's grant, a drain when the reader has read
    the last pair of the oldest granted slot. Expiry and grace end are taken
    at the first time-base value that passes the deadline, grace ends before
    expiries, and expiries in ascending slot order.
    """

    def __init__(self):
        self.registers = dict(CONFIGURATION_RESET)
        self.time = 0
        self.results = []
        self.decisions = []
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self):
        self.slots = [AggregationSlot() for _ in range(AGGREGATION_SLOTS)]
        self.corrections = [CorrectionSlot() for _ in range(CORRECTION_SLOTS)]
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}
        self.last_granted = SLOTS - 1
        self.draining = []
        self.bist_started = False
        self.bist_status = 0

    def ring_reset(self):
        self.registers = dict(CONFIGURATION_RESET)

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def contributors(self):
        value = self.registers[ADDRESS_CONTRIBUTORS]
        if value == 0 or value > MAX_CONTRIBUTORS:
            return MAX_CONTRIBUTORS
        return value

    # A register read returns the value written. The core's copy is held to
    # 1 to 32,767, because deadlines are compared as signed 16-bit differences.
    def timeout(self):
        return core_time(self.registers[ADDRESS_TIMEOUT])

    def grace(self):
        return core_time(self.registers[ADDRESS_GRACE])

    def count_event(self, name):
        self.counters[name] = (self.counters[name] + 1) % COUNTER_MODULUS

    # ------------------------------------------------------------------
    # Contributions
    # ------------------------------------------------------------------

    def grace_correction(self, slot, job):
        for index, correction in enumerate(self.corrections):
            if correction.state == "grace" and correction.original == slot and correction.job == job:
                return index
        return None

    def classify(self, slot, job, contributor):
        """Row of the decision table that applies, and its target."""
        if slot >= AGGREGATION_SLOTS or contributor >= self.contributors():
            return 1, None

        index = self.grace_correction(slot, job)
        if index is not None:
            correction = self.corrections[index]
            bit = 1 << contributor
            if (correction.late_bitmap | correction.released) & bit:
                return 2, None
            return 3, FIRST_CORRECTION_SLOT + index

        record = self.slots[slot]
        if record.state == "idle":
            return 4, slot
        if job == record.job and record.bitmap >> contributor & 1:
            return 5, None
        if record.state == "open" and job == record.job:
            return 6, slot
        if job == record.job or job_older(job, record.job):
            return 7, None
        if record.state == "closed":
            return 8, slot
        return 9, None

    def packet(self, slot, job, contributor, elements=None, lasts=(False, False, False, True)):
        if self.bist_started:
            raise ModelError("in_ready stays low after a BIST start until a core reset")
        if tuple(lasts) != (False, False, False, True):
            self.count_event("FRAMING")
            decision = Decision(0, "FRAMING")
            self.decisions.append(decision)
            return decision

        if elements is None:
            elements = [0] * ELEMENTS
        if len(elements) != ELEMENTS:
            raise ModelError("a contribution carries 128 elements")
        row, target = self.classify(slot, job, contributor)
        counter = ROW_OUTCOMES[row]
        self.count_event(counter)
        bit = 1 << contributor

        if row == 3:
            correction = self.corrections[target - FIRST_CORRECTION_SLOT]
            self.accumulate(correction.sums, elements, correction.late_count == 0)
            correction.late_bitmap |= bit
            correction.late_count += 1

        if row in (4, 8):
            record = self.slots[slot]
            record.state = "open"
            record.job = job
            record.deadline = (self.time + self.timeout()) % TIME_MODULUS
            record.bitmap = bit
            record.count = 1
            self.accumulate(record.sums, elements, True)
            self.ready_on_count(record)

        if row == 6:
            record = self.slots[slot]
            record.bitmap |= bit
            record.count += 1
            self.accumulate(record.sums, elements, False)
            self.ready_on_count(record)

        decision = Decision(row, counter, target)
        self.decisions.append(decision)
        return decision

    @staticmethod
    def accumulate(sums, elements, first):
        for index, element in enumerate(elements):
            if not -128 <= element <= 127:
                raise ModelError(f"element {element} is not INT8")
            total = element if first else sums[index] + element
            sums[index] = to_signed(total, 16)

    def ready_on_count(self, record):
        if record.count >= self.contributors():
            record.state = "ready"

    # ------------------------------------------------------------------
    # Time base
    # ------------------------------------------------------------------

    def time_base(self, value):
        self.time = value % TIME_MODULUS

        for correction in self.corrections:
            if correction.state == "grace" and time_passed(self.time, correction.grace_end):
                if correction.late_count == 0:
                    correction.state = "free"
                elif correction.original_granted:
                    correction.state = "ready"
                else:
                    correction.state = "waiting"

        for slot, record in enumerate(self.slots):
            if record.state == "open" and time_passed(self.time, record.deadline):
                record.state = "ready"
                self.link_correction(slot, record)

    def link_correction(self, slot, record):
        for correction in self.corrections:
            if correction.state == "free":
                correction.state = "grace"
                correction.original = slot
                correction.job = record.job
                correction.released = record.bitmap
                correction.late_bitmap = 0
                correction.late_count = 0
                correction.grace_end = (self.time + self.grace()) % TIME_MODULUS
                correction.original_granted = False
                return

    # ------------------------------------------------------------------
    # Release
    # ------------------------------------------------------------------

    def ready_slots(self):
        ready = [slot for slot, record in enumerate(self.slots) if record.state == "ready"]
        ready += [FIRST_CORRECTION_SLOT + index
                  for index, correction in enumerate(self.corrections)
                  if correction.state == "ready"]
        return ready

    def grant(self):
        ready = set(self.ready_slots())
        if not ready:
            return None
        for step in range(1, SLOTS + 1):
            number = (self.last_granted + step) % SLOTS
            if number in ready:
                break
        self.last_granted = number

        if number < AGGREGATION_SLOTS:
            record = self.slots[number]
            record.state = "drain"
            for correction in self.corrections:
                if (correction.state in ("grace", "waiting") and correction.original == number
                        and correction.job == record.job and not correction.original_granted):
                    correction.original_granted = True
                    if correction.state == "waiting":
                        correction.state = "ready"
            result = ResultPacket(number, record.job, record.count, record.bitmap, False,
                                  tuple(average(total, record.count) for total in record.sums))
            self.count_event("RELEASED")
        else:
            correction = self.corrections[number - FIRST_CORRECTION_SLOT]
            correction.state = "drain"
            result = ResultPacket(correction.original, correction.job, correction.late_count,
                                  correction.late_bitmap, True,
                                  tuple(average(total, correction.late_count)
                                        for total in correction.sums))
            self.count_event("CORRECTIONS")

        self.draining.append(number)
        self.results.append(result)
        return result

    def drain(self):
        if not self.draining:
            raise ModelError("drain with no slot granted")
        number = self.draining.pop(0)
        if number < AGGREGATION_SLOTS:
            self.slots[number].state = "closed"
        else:
            self.corrections[number - FIRST_CORRECTION_SLOT].state = "free"
        return number

    def release_all(self):
        released = []
        while self.ready_slots():
            released.append(self.grant())
            self.drain()
        return released

    # ------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------

    def ring_write(self, address, value):
        """Write one register. Returns the error bit of the frame."""
        if address in CONFIGURATION_MASKS:
            self.registers[address] = value & CONFIGURATION_MASKS[address]
            return False
        if address == ADDRESS_BIST_CONTROL:
            if value & 1 and not self.bist_started:
                self.bist_started = True
                self.bist_status = 1
            return False
        return True

    def ring_read(self, address):
        """Read one register. Returns the value and the error bit."""
        if address in CONFIGURATION_MASKS:
            return self.registers[address], False
        if address == ADDRESS_BIST_CONTROL:
            return 0, False
        if address == ADDRESS_BIST_STATUS:
            return self.bist_status, False
        for name, counter_address in COUNTER_ADDRESSES.items():
            if counter_address == address:
                return self.counters[name], False
        return 0, True

    def ring_frame(self, command, data):
        """Words that this node passes on for one frame addressed to the ring."""
        op = command >> 30 & 3
        hop = command >> 24 & 0x3F
        address = command >> 16 & 0xFF
        done = command & 1
        if done or op in (RING_OP_NONE, RING_OP_RESERVED):
            return command, data
        if hop > 0:
            return (command & ~(0x3F << 24)) | ((hop - 1) << 24), data
        if op == RING_OP_WRITE:
            error = self.ring_write(address, data)
            out_data = data
        else:
            out_data, error = self.ring_read(address)
        return command | 1 | (int(error) << 1), out_data & 0xFFFFFFFF

    def bist_done(self, failing=0):
        if not self.bist_started:
            raise ModelError("BIST end with no BIST started")
        self.bist_status = 0b10 | (0 if failing else 0b100) | (failing << 4 & 0x3FF0)

    # ------------------------------------------------------------------
    # Event list
    # ------------------------------------------------------------------

    def run(self, events, auto_release=False):
        """Apply events in time order. Returns results, counters and reads.

        With auto_release every ready slot is granted and drained after each
        event, as when the result port is never held and no contribution
        meets a release.
        """
        reads = []
        for event in sorted(events, key=lambda item: item.time):
            if isinstance(event, Packet):
                self.packet(event.slot, event.job, event.contributor, event.elements, event.lasts)
            elif isinstance(event, TimeBase):
                self.time_base(event.value)
            elif isinstance(event, Grant):
                self.grant()
            elif isinstance(event, Drain):
                self.drain()
            elif isinstance(event, RingWrite):
                self.ring_write(event.address, event.value)
            elif isinstance(event, RingRead):
                reads.append((event.time, event.address) + self.ring_read(event.address))
            elif isinstance(event, CoreReset):
                self.core_reset()
            elif isinstance(event, RingReset):
                self.ring_reset()
            elif isinstance(event, BistDone):
                self.bist_done(event.failing)
            else:
                raise ModelError(f"unknown event {event!r}")
            if auto_release:
                self.release_all()
        return list(self.results), dict(self.counters), reads

    def snapshot(self):
        """Everything that a packet can change, for comparisons in tests."""
        return (
            [(record.state, record.job, record.deadline, record.bitmap, record.count,
              tuple(record.sums)) for record in self.slots],
            [(correction.state, correction.original, correction.job, correction.released,
              correction.late_bitmap, correction.late_count, correction.grace_end,
              correction.original_granted, tuple(correction.sums))
             for correction in self.corrections],
            dict(self.counters),
        )
