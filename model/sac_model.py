"""Reference model of sac."""

from collections import Counter
from dataclasses import dataclass, field

from tables import EXP, RECIP, RSQRT

SLOTS = 16
CLASSES = 4
ELEMENTS = 8
FEATURES = 8
HIDDEN = 16
MATRICES = ("query", "key", "value")
INTERVAL = 280
LATENCY = 299

WEIGHT_PARTS = 8
WEIGHT_BASE = 0x1000
DENSE_BASE = 0x2000

INT8 = (-128, 127)
INT16 = (-32768, 32767)

# Requantization points
POINTS = {
    1: "query Q",
    2: "key K",
    3: "value V",
    4: "score A",
    5: "weight w",
    6: "row output o",
    7: "normalized n",
    8: "scaled y",
    9: "pooled u",
    10: "hidden h",
    11: "score",
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_byte(word, index):
    return signed(word >> (8 * index), 8)


def round_shift(x, shift):
    """Shift x right arithmetically by shift bits, rounding half to even."""
    if shift == 0:
        return x
    q = x >> shift
    r = x - (q << shift)
    half = 1 << (shift - 1)
    if r > half:
        return q + 1
    if r == half:
        return q + (q & 1)
    return q


def requant(x, shift, lo, hi):
    return min(max(round_shift(x, shift), lo), hi)


class SaturationLog:
    """Counts of values that a requantization point clamped, by bound."""

    def __init__(self):
        self.counts = {point: Counter() for point in POINTS}

    def requant(self, point, x, shift, lo, hi):
        rounded = round_shift(x, shift)
        if rounded > hi:
            self.counts[point]["high"] += 1
        elif rounded < lo:
            self.counts[point]["low"] += 1
        return min(max(rounded, lo), hi)

    def relu(self, point, value):
        if value < 0:
            self.counts[point]["zero"] += 1
        return max(0, value)


class _NoLog:

    @staticmethod
    def requant(point, x, shift, lo, hi):
        return requant(x, shift, lo, hi)

    @staticmethod
    def relu(point, value):
        return max(0, value)


# Register map

ID_VALUE = 0x5AC00120
CONTROL = 0x0001
STATUS = 0x0002
COUNTERS = {0x0003: "EVENTS", 0x0004: "REFUSED", 0x0005: "MALFORMED", 0x0006: "STRAY"}
THRESHOLD = 0x0010
SHIFTS = ("SHIFT_Q", "SHIFT_K", "SHIFT_V", "SHIFT_QK", "SHIFT_AV", "SHIFT_LN", "SHIFT_POOL", "SHIFT_D1", "SHIFT_D2")
SHIFT_BASE = 0x0020
GAMMA = 0x0030
BETA = 0x0038
BIAS1 = 0x0040
BIAS2 = 0x0050


@dataclass(frozen=True)
class Field:
    name: str
    bits: int
    reset: int
    signed: bool = False


def _configuration_fields():
    fields = {CONTROL: Field("CONTROL", 1, 1)}
    for k in range(4):
        fields[THRESHOLD + k] = Field(f"THRESHOLD[{k}]", 16, 0xFFFF)
    resets = (7, 7, 7, 7, 7, 6, 2, 7, 0)
    for index, (name, reset) in enumerate(zip(SHIFTS, resets)):
        fields[SHIFT_BASE + index] = Field(name, 4, reset)
    for e in range(ELEMENTS):
        fields[GAMMA + e] = Field(f"GAMMA[{e}]", 8, 0x40, True)
        fields[BETA + e] = Field(f"BETA[{e}]", 8, 0, True)
    for k in range(HIDDEN):
        fields[BIAS1 + k] = Field(f"BIAS1[{k}]", 16, 0, True)
    fields[BIAS2] = Field("BIAS2", 16, 0, True)
    return fields


CONFIGURATION = _configuration_fields()
ADDRESSES = {register.name: address for address, register in CONFIGURATION.items()}


@dataclass
class Parameters:
    """Decoded configuration and memories that one event reads."""

    weights: list  # weights[m][c][e][f]
    dense1: list  # dense1[k][e]
    dense2: list  # dense2[k]
    shifts: dict
    gamma: list
    beta: list
    bias1: list
    bias2: int
    thresholds: list


class RegisterFile:
    """Registers and memories as seen through the register port."""

    def __init__(self):
        self.weight_memory = [[None] * WEIGHT_PARTS for _ in range(64)]
        self.dense_memory = [None] * 256
        self.reset()

    def reset(self):
        """Apply a register port reset, which keeps the memories."""
        self.fields = {address: register.reset for address, register in CONFIGURATION.items()}
        self.status = 0x2
        self.counters = {name: 0 for name in COUNTERS.values()}

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address in CONFIGURATION:
            self.fields[address] = data & ((1 << CONFIGURATION[address].bits) - 1)
        elif address == STATUS:
            self.status &= ~data & 0x3
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif 0x1000 <= address <= 0x11FF:
            self.weight_memory[(address >> 3) % 64][address % 8] = data
        elif 0x2000 <= address <= 0x20FF:
            self.dense_memory[address % 256] = data

    def read(self, address):
        """Return the read data, or None for a memory part never written."""
        address &= 0xFFFF
        if address == 0x0000:
            return ID_VALUE
        if address in CONFIGURATION:
            return self.fields[address]
        if address == STATUS:
            return self.status
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if 0x1000 <= address <= 0x11FF:
            return self.weight_memory[(address >> 3) % 64][address % 8]
        if 0x2000 <= address <= 0x20FF:
            return self.dense_memory[address % 256]
        return 0

    def value(self, name):
        """Return a configuration field by name, sign-extended where signed."""
        address = ADDRESSES[name]
        register = CONFIGURATION[address]
        raw = self.fields[address]
        return signed(raw, register.bits) if register.signed else raw

    def count(self, name):
        limit = 0xFFFF
        if name == "EVENTS":
            self.counters[name] = (self.counters[name] + 1) & limit
        else:
            self.counters[name] = min(self.counters[name] + 1, limit)

    def weight_word(self, index):
        parts = self.weight_memory[index]
        if None in parts:
            raise ValueError(f"weight word {index} is not fully written")
        return sum(part << (32 * p) for p, part in enumerate(parts))

    def dense_word(self, index):
        word = self.dense_memory[index]
        if word is None:
            raise ValueError(f"dense word {index} is not written")
        return word

    def parameters(self):
        weights = [[[[0] * FEATURES for _ in range(ELEMENTS)] for _ in range(CLASSES)] for _ in MATRICES]
        for m in range(len(MATRICES)):
            for f in range(FEATURES):
                word = self.weight_word(8 * m + f)
                for c in range(CLASSES):
                    for e in range(ELEMENTS):
                        weights[m][c][e][f] = signed_byte(word, 8 * c + e)
        dense1 = [[signed_byte(self.dense_word(2 * k + e // 4), e % 4) for e in range(ELEMENTS)] for k in range(HIDDEN)]
        dense2 = [signed_byte(self.dense_word(32 + k // 4), k % 4) for k in range(HIDDEN)]
        return Parameters(
            weights=weights,
            dense1=dense1,
            dense2=dense2,
            shifts={name: self.value(name) for name in SHIFTS},
            gamma=[self.value(f"GAMMA[{e}]") for e in range(ELEMENTS)],
            beta=[self.value(f"BETA[{e}]") for e in range(ELEMENTS)],
            bias1=[self.value(f"BIAS1[{k}]") for k in range(HIDDEN)],
            bias2=self.value("BIAS2"),
            thresholds=[self.value(f"THRESHOLD[{k}]") for k in range(4)],
        )


def weight_writes(weights):
    """Return the register writes of weight words 0 to 23 for weights[m][c][e][f]."""
    writes = []
    for m in range(len(MATRICES)):
        for f in range(FEATURES):
            word = 0
            for c in range(CLASSES):
                for e in range(ELEMENTS):
                    word |= (weights[m][c][e][f] & 0xFF) << (8 * (8 * c + e))
            for p in range(WEIGHT_PARTS):
                writes.append((WEIGHT_BASE + 8 * (8 * m + f) + p, (word >> (32 * p)) & 0xFFFFFFFF))
    return writes


def dense_writes(dense1, dense2):
    """Return the register writes of dense words 0 to 35."""
    writes = []
    for w in range(32):
        k, half = divmod(w, 2)
        word = sum((dense1[k][4 * half + b] & 0xFF) << (8 * b) for b in range(4))
        writes.append((DENSE_BASE + w, word))
    for v in range(4):
        word = sum((dense2[4 * v + b] & 0xFF) << (8 * b) for b in range(4))
        writes.append((DENSE_BASE + 32 + v, word))
    return writes


# Event arithmetic

@dataclass
class Evaluation:
    """Every intermediate value of one event."""

    valid: list
    x: list
    q: list = None
    k: list = None
    v: list = None
    a: list = None
    w: list = None
    o: list = None
    n: list = None
    y: list = None
    u: list = None
    h: list = None
    score: int = 0


def softmax_row(scores, valid, log=_NoLog, point=5):
    """Return the weights of one row from its scores and the key mask."""
    peak = max(a for a, ok in zip(scores, valid) if ok)
    exponents = [EXP[min(peak - a, 63)] if ok else 0 for a, ok in zip(scores, valid)]
    total = sum(exponents)
    p = total.bit_length() - 1
    t = (total >> (p - 6)) % 64
    return [log.requant(point, e * RECIP[t], p + 1, 0, 127) for e in exponents]


def normalize_row(row, log=_NoLog, point=7):
    """Return the normalized values n of one row output."""
    total = sum(row)
    deviation = [8 * value - total for value in row]
    variance = sum(d * d for d in deviation)
    p = variance.bit_length() - 1 if variance else 0
    if p >= 5:
        f = (variance >> (p - 5)) % 32
    else:
        f = (variance << (5 - p)) % 32
    t = 32 * (p % 2) + f
    return [log.requant(point, d * RSQRT[t], p >> 1, *INT8) for d in deviation]


def evaluate(slots, params, log=None):
    """Compute an event from its 16 slots, each an object word or None when empty."""
    if len(slots) != SLOTS or slots[0] is None:
        raise ValueError("an event has 16 slots and slot 0 holds an object")
    log = log or _NoLog
    shifts = params.shifts
    valid = [word is not None for word in slots]
    x = [[signed_byte(word, f) for f in range(FEATURES)] if word is not None else [0] * FEATURES for word in slots]
    result = Evaluation(valid=valid, x=x)

    # Project with the weights of each slot's class
    projections = []
    for m, name in enumerate(("SHIFT_Q", "SHIFT_K", "SHIFT_V")):
        vectors = []
        for s in range(SLOTS):
            weight = params.weights[m][s // 4]
            sums = [sum(weight[e][f] * x[s][f] for f in range(FEATURES)) for e in range(ELEMENTS)]
            vectors.append([log.requant(m + 1, total, shifts[name], *INT8) for total in sums])
        projections.append(vectors)
    query, key, value = projections
    result.q, result.k, result.v = projections

    # Score every query against every key
    result.a = []
    for i in range(SLOTS):
        row = []
        for j in range(SLOTS):
            total = sum(query[i][e] * key[j][e] for e in range(ELEMENTS))
            row.append((log if valid[i] and valid[j] else _NoLog).requant(4, total, shifts["SHIFT_QK"], *INT8))
        result.a.append(row)

    # Weight the values and normalize row by row
    result.w, result.o, result.n, result.y = [], [], [], []
    scale = shifts["SHIFT_LN"]
    for i in range(SLOTS):
        row_log = log if valid[i] else _NoLog
        weights = softmax_row(result.a[i], valid, row_log)
        sums = [sum(weights[j] * value[j][e] for j in range(SLOTS)) for e in range(ELEMENTS)]
        output = [row_log.requant(6, total, shifts["SHIFT_AV"], *INT8) for total in sums]
        normalized = normalize_row(output, row_log)
        sums = [normalized[e] * params.gamma[e] + (params.beta[e] << scale) for e in range(ELEMENTS)]
        result.w.append(weights)
        result.o.append(output)
        result.n.append(normalized)
        result.y.append([row_log.requant(8, total, scale, *INT8) for total in sums])

    # Pool the valid rows
    sums = [sum(result.y[i][e] for i in range(SLOTS) if valid[i]) for e in range(ELEMENTS)]
    result.u = [log.requant(9, total, shifts["SHIFT_POOL"], *INT8) for total in sums]

    # Apply the two dense layers
    sums = [sum(params.dense1[k][e] * result.u[e] for e in range(ELEMENTS)) + params.bias1[k] for k in range(HIDDEN)]
    result.h = [log.relu(10, log.requant(10, total, shifts["SHIFT_D1"], *INT8)) for total in sums]
    total = sum(params.dense2[k] * result.h[k] for k in range(HIDDEN)) + params.bias2
    result.score = log.relu(11, log.requant(11, total, shifts["SHIFT_D2"], *INT16))
    return result


def trigger_bits(score, thresholds, malformed):
    if malformed:
        return 0
    return sum(1 << k for k, threshold in enumerate(thresholds) if score > threshold)


# Framing of the object stream

@dataclass(frozen=True)
class Word:
    """Object port inputs taken at one clk_core edge."""

    valid: int = 0
    start: int = 0
    end: int = 0
    tag: int = 0
    data: int = 0


IDLE = Word()


@dataclass(frozen=True)
class Result:
    cycle: int
    tag: int
    error: int
    score: int
    trig: int


@dataclass
class Event:
    tag: int
    start: int
    slots: list = field(default_factory=lambda: [None] * SLOTS)
    malformed: bool = False


class Macro:
    """The object port, register map and event arithmetic, clocked cycle by cycle."""

    def __init__(self):
        self.registers = RegisterFile()
        self.cycle = 0
        self.open = None
        self.last_start = None
        self.ignore = 0
        self.pending = []
        self.closed = []
        self.log = None

    def write(self, address, data):
        self.registers.write(address, data)

    def read(self, address):
        return self.registers.read(address)

    def register_reset(self):
        self.registers.reset()

    def clock(self, word=IDLE, core_reset=False):
        """Take one edge of clk_core and return the results a receiver takes at it."""
        cycle = self.cycle
        self.cycle += 1

        # Drop everything in flight while the core is in reset
        if core_reset:
            self.registers.status |= 0x1
            self.open = None
            self.last_start = None
            self.pending = []
            self.ignore = 2
            return []

        results = [r for r in self.pending if r.cycle == cycle]
        self.pending = [r for r in self.pending if r.cycle != cycle]

        # Ignore the two edges after the reset is released
        if self.ignore:
            self.ignore -= 1
            return results

        event = self.open
        if event is not None:
            slot = cycle - event.start
            if word.valid and word.start:
                self.registers.count("REFUSED")
                event.malformed = True
            elif word.valid:
                event.slots[slot] = word.data
                if word.end:
                    self._close()
            else:
                event.malformed = True
            if self.open is not None and slot == SLOTS - 1:
                event.malformed = True
                self._close()
        elif word.valid and word.start:
            spaced = self.last_start is None or cycle - self.last_start >= INTERVAL
            if self.registers.value("CONTROL") & 1 and spaced:
                self.registers.count("EVENTS")
                self.last_start = cycle
                self.open = Event(tag=word.tag, start=cycle)
                self.open.slots[0] = word.data
                if word.end:
                    self._close()
            else:
                self.registers.count("REFUSED")
        elif word.valid:
            self.registers.count("STRAY")
        return results

    def _close(self):
        event = self.open
        self.open = None
        if event.malformed:
            self.registers.count("MALFORMED")
        params = self.registers.parameters()
        score = evaluate(event.slots, params, self.log).score
        result = Result(
            cycle=event.start + LATENCY,
            tag=event.tag,
            error=int(event.malformed),
            score=score,
            trig=trigger_bits(score, params.thresholds, event.malformed),
        )
        self.pending.append(result)
        self.closed.append(event)

    def run(self, words):
        """Clock a sequence of words, then idle until every result is out."""
        results = []
        for word in words:
            results += self.clock(word)
        while self.open is not None or self.pending:
            results += self.clock()
        return results
