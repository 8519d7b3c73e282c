"""Unit tests of the sac model."""

import random
import re
import unittest
from decimal import ROUND_FLOOR, Decimal, localcontext
from fractions import Fraction
from pathlib import Path

import sac_model as M
from tables import EXP, RECIP, RSQRT

SPECIFICATION = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"


def specification_table(caption):
    """Return the 64 entries of a fixed table printed in the specification."""
    lines = SPECIFICATION.read_text().splitlines()
    starts = [n for n, line in enumerate(lines) if line.strip() == f".. table:: {caption}"]
    if len(starts) != 1:
        raise AssertionError(f"table '{caption}' found {len(starts)} times in {SPECIFICATION}")
    body = iter(lines[starts[0] + 1:])
    line = next(body)
    while not line.strip():
        line = next(body)
    if not re.fullmatch(r"\s*=+(\s+=+)*\s*", line):
        raise AssertionError(f"table '{caption}' does not start with a border: {line!r}")
    values = []
    for line in body:
        if re.fullmatch(r"\s*=+(\s+=+)*\s*", line):
            break
        row = line.split()
        if len(row) != 8 or not all(item.isdigit() for item in row):
            raise AssertionError(f"table '{caption}' has an unparsed row: {line!r}")
        values += [int(item) for item in row]
    if len(values) != 64:
        raise AssertionError(f"table '{caption}' has {len(values)} entries, not 64")
    return values


def pack(features):
    return sum((value & 0xFF) << (8 * f) for f, value in enumerate(features))


def identity_weights(scale):
    matrix = [[scale if e == f else 0 for f in range(8)] for e in range(8)]
    return [[matrix] * 4] * 3


def load(macro, weights, dense1, dense2, settings=()):
    for address, data in M.weight_writes(weights) + M.dense_writes(dense1, dense2):
        macro.write(address, data)
    for name, value in dict(settings).items():
        macro.write(M.ADDRESSES[name], value)
    return macro


def random_macro(seed, settings=()):
    rng = random.Random(seed)
    weights = [[[[rng.randint(-80, 80) for _ in range(8)] for _ in range(8)] for _ in range(4)] for _ in range(3)]
    dense1 = [[rng.randint(-60, 60) for _ in range(8)] for _ in range(16)]
    dense2 = [rng.randint(-40, 60) for _ in range(16)]
    return load(M.Macro(), weights, dense1, dense2, {"BIAS2": 12000, **dict(settings)})


def event(tag, objects, end=True):
    words = [M.Word(valid=1, start=int(s == 0), end=int(end and s == len(objects) - 1), tag=tag, data=data)
             for s, data in enumerate(objects)]
    return words + [M.IDLE] * (16 - len(words))


class TablesTest(unittest.TestCase):

    def check_formula(self, table, formula):
        with localcontext() as context:
            context.prec = 60
            for index, entry in enumerate(table):
                expected = (formula(index) + Decimal("0.5")).to_integral_value(rounding=ROUND_FLOOR)
                self.assertEqual(entry, int(expected), f"index {index}")

    def test_exponent_formula(self):
        self.check_formula(EXP, lambda d: 255 * Decimal(2) ** (Decimal(-d) / 8))

    def test_reciprocal_formula(self):
        self.check_formula(RECIP, lambda t: Decimal(2 ** 14) / (64 + t))

    def test_reciprocal_square_root_formula(self):
        self.check_formula(RSQRT, lambda t: 128 / ((1 + Decimal(t % 32) / 32) * (1 + t // 32)).sqrt())

    def test_tables_match_specification(self):
        captions = {
            "Exponent table EXP, index 0 to 63 in rows of eight": EXP,
            "Reciprocal table RECIP, index 0 to 63 in rows of eight": RECIP,
            "Reciprocal square root table RSQRT, index 0 to 63 in rows of eight": RSQRT,
        }
        for caption, table in captions.items():
            with self.subTest(caption=caption):
                self.assertEqual(specification_table(caption), list(table))


class RequantTest(unittest.TestCase):

    def test_ties_to_even(self):
        cases = {(5, 1): 2, (7, 1): 4, (3, 1): 2, (1, 1): 0, (-5, 1): -2, (-7, 1): -4, (-3, 1): -2, (-1, 1): 0,
                 (10, 2): 2, (-10, 2): -2, (6, 2): 2, (-6, 2): -2, (192, 7): 2, (-192, 7): -2, (64, 7): 0}
        for (x, shift), expected in cases.items():
            with self.subTest(x=x, shift=shift):
                self.assertEqual(M.requant(x, shift, -128, 127), expected)

    def test_away_from_ties(self):
        cases = {(11, 2): 3, (9, 2): 2, (-11, 2): -3, (-9, 2): -2, (65, 7): 1, (-65, 7): -1, (63, 7): 0, (-63, 7): 0}
        for (x, shift), expected in cases.items():
            with self.subTest(x=x, shift=shift):
                self.assertEqual(M.requant(x, shift, -128, 127), expected)

    def test_shift_zero_saturates_only(self):
        self.assertEqual(M.requant(5, 0, -128, 127), 5)
        self.assertEqual(M.requant(-128, 0, -128, 127), -128)
        self.assertEqual(M.requant(128, 0, -128, 127), 127)
        self.assertEqual(M.requant(-129, 0, -128, 127), -128)
        self.assertEqual(M.requant(40000, 0, -32768, 32767), 32767)

    def test_saturation_bounds(self):
        self.assertEqual(M.requant(127 * 128 + 63, 7, -128, 127), 127)
        self.assertEqual(M.requant(127 * 128 + 64, 7, -128, 127), 127)
        self.assertEqual(M.round_shift(127 * 128 + 64, 7), 128)
        self.assertEqual(M.requant(-128 * 128 - 64, 7, -128, 127), -128)
        self.assertEqual(M.round_shift(-128 * 128 - 64, 7), -128)
        self.assertEqual(M.round_shift(-128 * 128 - 65, 7), -129)
        self.assertEqual(M.requant(-5, 3, 0, 127), 0)
        self.assertEqual(M.requant(200 * 256, 8, 0, 127), 127)

    def test_against_fractions(self):
        for shift in range(16):
            for x in list(range(-700, 700)) + [random.Random(shift).randint(-2 ** 23, 2 ** 23) for _ in range(200)]:
                expected = min(max(round(Fraction(x, 2 ** shift)), -128), 127)
                self.assertEqual(M.requant(x, shift, -128, 127), expected, f"x {x} shift {shift}")


class SoftmaxTest(unittest.TestCase):

    def test_one_valid_key(self):
        weights = M.softmax_row([-100] + [127] * 15, [True] + [False] * 15)
        self.assertEqual(weights, [127] + [0] * 15)

    def test_two_equal_keys(self):
        weights = M.softmax_row([5, 5] + [90] * 14, [True, True] + [False] * 14)
        self.assertEqual(weights, [64, 64] + [0] * 14)

    def test_sixteen_equal_keys(self):
        self.assertEqual(M.softmax_row([-7] * 16, [True] * 16), [8] * 16)

    def test_distant_keys_clamp_to_index_63(self):
        weights = M.softmax_row([127, -128, 60, 0], [True] * 4)
        self.assertEqual(weights[0], 127)
        self.assertEqual(weights[1:], [0, 0, 0])

    def test_single_object_event(self):
        macro = random_macro(7)
        evaluation = M.evaluate([pack([50, -3, 8, 1, 0, 9, -40, 2])] + [None] * 15, macro.registers.parameters())
        self.assertEqual(evaluation.w[0], [127] + [0] * 15)


class NormalizationTest(unittest.TestCase):

    def test_flat_row(self):
        self.assertEqual(M.normalize_row([9] * 8), [0] * 8)

    def test_normalized_value_never_saturates(self):
        # Search one element against seven nearly equal ones, which has the largest deviation for its variance.
        # The rows are offset from the INT8 range, which leaves the deviations unchanged.
        largest = 0
        for difference in range(-255, 256):
            for raised in range(8):
                row = [difference] + [1] * raised + [0] * (7 - raised)
                largest = max(largest, max(abs(n) for n in M.normalize_row(row)))
        self.assertLess(largest, 127)


class HandWorkedEventTest(unittest.TestCase):

    def test_two_objects(self):
        dense1 = [[0] * 8 for _ in range(16)]
        dense1[0][0] = 64
        dense1[1][1] = 64
        dense1[2][2] = -100
        dense2 = [100, 10, -50] + [0] * 13
        macro = load(M.Macro(), identity_weights(64), dense1, dense2, {"BIAS1[1]": 1000, "BIAS2": 300})
        slots = [pack([40, -20, 0, 0, 0, 0, 0, 0]), pack([20, 20, 0, 0, 0, 0, 0, 0])] + [None] * 14
        evaluation = M.evaluate(slots, macro.registers.parameters())

        # Projections halve the features
        self.assertEqual(evaluation.q[0], [20, -10, 0, 0, 0, 0, 0, 0])
        self.assertEqual(evaluation.v[1], [10, 10, 0, 0, 0, 0, 0, 0])

        # Scores 500, 100, 100 and 200 shifted by 7
        self.assertEqual([row[:2] for row in evaluation.a[:2]], [[4, 1], [1, 2]])

        # Row 0 sums 255 + 197 = 452, index 49, RECIP 145, shift 9
        self.assertEqual(evaluation.w[0][:3], [72, 56, 0])

        # Row 1 sums 234 + 255 = 489, index 58, RECIP 134, shift 9
        self.assertEqual(evaluation.w[1][:3], [61, 67, 0])

        # Row outputs 2000 and -160, 1890 and 60, shifted by 7
        self.assertEqual(evaluation.o[0], [16, -1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(evaluation.o[1], [15, 0, 0, 0, 0, 0, 0, 0])

        # Variances 14648 and 12600 give RSQRT 68 and 73 at shift 6
        self.assertEqual(evaluation.n[0], [120, -24, -16, -16, -16, -16, -16, -16])
        self.assertEqual(evaluation.n[1], [120, -17, -17, -17, -17, -17, -17, -17])
        self.assertEqual(evaluation.y[:2], evaluation.n[:2])

        # Pool 240, -41 and -33 by 4
        self.assertEqual(evaluation.u, [60, -10, -8, -8, -8, -8, -8, -8])

        # Dense layers give 3840, 360 and 800 by 128, then 3000 + 30 - 300 + 300
        self.assertEqual(evaluation.h, [30, 3, 6] + [0] * 13)
        self.assertEqual(evaluation.score, 3030)


class RegisterMapTest(unittest.TestCase):

    def test_reset_values(self):
        registers = M.RegisterFile()
        expected = {0x0000: 0x5AC00120, 0x0001: 1, 0x0002: 2, 0x0003: 0, 0x0006: 0, 0x0010: 0xFFFF, 0x0013: 0xFFFF,
                    0x0020: 7, 0x0025: 6, 0x0026: 2, 0x0028: 0, 0x0030: 0x40, 0x0037: 0x40, 0x0038: 0, 0x004F: 0,
                    0x0050: 0, 0x0007: 0, 0x0051: 0, 0x3000: 0}
        for address, value in expected.items():
            with self.subTest(address=hex(address)):
                self.assertEqual(registers.read(address), value)

    def test_fields_and_signs(self):
        registers = M.RegisterFile()
        registers.write(0x0020, 0xFFFFFFF3)
        registers.write(0x0030, 0xFFFFFF80)
        registers.write(0x0040, 0x12348000)
        registers.write(0x0000, 0)
        registers.write(0x0051, 5)
        self.assertEqual(registers.read(0x0020), 3)
        self.assertEqual(registers.read(0x0030), 0x80)
        self.assertEqual(registers.value("GAMMA[0]"), -128)
        self.assertEqual(registers.value("BIAS1[0]"), -32768)
        self.assertEqual(registers.read(0x0000), 0x5AC00120)
        self.assertEqual(registers.read(0x0051), 0)

    def test_status_and_counters(self):
        registers = M.RegisterFile()
        registers.status = 3
        registers.write(0x0002, 2)
        self.assertEqual(registers.read(0x0002), 1)
        registers.counters["REFUSED"] = 0xFFFF
        registers.count("REFUSED")
        registers.counters["EVENTS"] = 0xFFFF
        registers.count("EVENTS")
        self.assertEqual((registers.read(0x0004), registers.read(0x0003)), (0xFFFF, 0))
        registers.write(0x0004, 0x1234)
        self.assertEqual(registers.read(0x0004), 0)

    def test_memory_addressing(self):
        registers = M.RegisterFile()
        registers.write(0x1000 + 8 * 5 + 3, 0xA1B2C3D4)
        registers.write(0x1100 + 8 * 5 + 4, 0x01020304)
        registers.write(0x2023, 0x55667788)
        self.assertEqual(registers.read(0x102B), 0xA1B2C3D4)
        self.assertEqual(registers.weight_memory[37][4], 0x01020304)
        self.assertEqual(registers.read(0x2023), 0x55667788)
        self.assertIsNone(registers.read(0x1000))
        with self.assertRaises(ValueError):
            registers.weight_word(5)

    def test_layout_round_trip(self):
        rng = random.Random(3)
        weights = [[[[rng.randint(-128, 127) for _ in range(8)] for _ in range(8)] for _ in range(4)] for _ in range(3)]
        dense1 = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(16)]
        dense2 = [rng.randint(-128, 127) for _ in range(16)]
        params = load(M.Macro(), weights, dense1, dense2).registers.parameters()
        self.assertEqual((params.weights, params.dense1, params.dense2), (weights, dense1, dense2))

        # Check one byte against the memory layout by hand
        registers = load(M.Macro(), weights, dense1, dense2).registers
        word = registers.weight_word(8 * 2 + 5)
        self.assertEqual(M.signed_byte(word, 8 * 3 + 6), weights[2][3][6][5])
        self.assertEqual(M.signed_byte(registers.dense_word(2 * 9 + 1), 2), dense1[9][6])
        self.assertEqual(M.signed_byte(registers.dense_word(34), 3), dense2[11])

    def test_register_reset_keeps_memories(self):
        macro = random_macro(5, {"SHIFT_Q": 3, "THRESHOLD[2]": 10})
        macro.registers.counters["STRAY"] = 4
        macro.register_reset()
        self.assertEqual((macro.read(0x0020), macro.read(0x0012), macro.read(0x0006)), (7, 0xFFFF, 0))
        macro.registers.parameters()


class FramingTest(unittest.TestCase):

    def setUp(self):
        self.macro = random_macro(11, {"THRESHOLD[0]": 0})
        rng = random.Random(12)
        self.objects = [pack([rng.randint(-100, 100) for _ in range(8)]) for _ in range(16)]

    def run_stream(self, words):
        return self.macro.run(words)

    def score(self, slots):
        return M.evaluate(slots + [None] * (16 - len(slots)), self.macro.registers.parameters()).score

    def test_well_formed_event(self):
        results = self.run_stream(event(0x123, self.objects[:6]))
        self.assertEqual(len(results), 1)
        result = results[0]
        self.assertEqual((result.cycle, result.tag, result.error), (299, 0x123, 0))
        self.assertEqual(result.score, self.score(self.objects[:6]))
        self.assertEqual(result.trig & 1, int(result.score > 0))

    def test_missing_word(self):
        words = event(5, self.objects[:6])
        words[2] = M.Word(data=0xDEAD)
        result, = self.run_stream(words)
        self.assertEqual((result.error, result.trig), (1, 0))
        self.assertEqual(result.score, self.score(self.objects[:2] + [None] + self.objects[3:6]))
        self.assertEqual(self.macro.registers.counters["MALFORMED"], 1)

    def test_second_start(self):
        words = event(5, self.objects[:6])
        words[3] = M.Word(valid=1, start=1, tag=9, data=self.objects[3])
        result, = self.run_stream(words)
        self.assertEqual((result.tag, result.error), (5, 1))
        self.assertEqual(result.score, self.score(self.objects[:3] + [None] + self.objects[4:6]))
        self.assertEqual(self.macro.registers.counters, {"EVENTS": 1, "REFUSED": 1, "MALFORMED": 1, "STRAY": 0})

    def test_no_end_word(self):
        words = event(5, self.objects, end=False) + [M.Word(valid=1, data=1)]
        result, = self.run_stream(words)
        self.assertEqual(result.error, 1)
        self.assertEqual(result.score, self.score(self.objects))
        self.assertEqual(self.macro.registers.counters, {"EVENTS": 1, "REFUSED": 0, "MALFORMED": 1, "STRAY": 1})

    def test_end_on_slot_15(self):
        result, = self.run_stream(event(5, self.objects))
        self.assertEqual(result.error, 0)

    def test_end_flag_needs_valid(self):
        words = event(5, self.objects[:8])
        words[4] = M.Word(end=1, data=self.objects[4])
        result, = self.run_stream(words)
        self.assertEqual(result.score, self.score(self.objects[:4] + [None] + self.objects[5:8]))

    def test_spacing(self):
        refused = M.Word(valid=1, start=1, end=1, tag=2, data=self.objects[0])
        words = event(1, self.objects[:1]) + [M.IDLE] * (279 - 16) + [refused] + event(3, self.objects[:2])
        results = self.run_stream(words)
        self.assertEqual([(r.tag, r.cycle) for r in results], [(1, 299), (3, 280 + 299)])
        self.assertEqual(self.macro.registers.counters, {"EVENTS": 2, "REFUSED": 1, "MALFORMED": 0, "STRAY": 0})

    def test_disabled(self):
        self.macro.write(0x0001, 0)
        self.assertEqual(self.run_stream(event(1, self.objects[:3])), [])
        self.assertEqual(self.macro.registers.counters, {"EVENTS": 0, "REFUSED": 1, "MALFORMED": 0, "STRAY": 2})

    def test_stray_word(self):
        words = [M.Word(valid=1, end=1, data=7)] + event(1, self.objects[:2])
        results = self.run_stream(words)
        self.assertEqual([r.cycle for r in results], [1 + 299])
        self.assertEqual(self.macro.registers.counters["STRAY"], 1)

    def test_core_reset(self):
        for word in event(1, self.objects[:4]):
            self.macro.clock(word)
        self.macro.clock(core_reset=True)
        results = []
        starts = event(2, self.objects[:1])[:1]
        for word in starts * 3:
            results += self.macro.clock(word)
        results += self.macro.run([])
        self.assertEqual([(r.tag, r.cycle) for r in results], [(2, 19 + 299)])
        self.assertEqual(self.macro.read(0x0002) & 1, 1)


class EmptySlotTest(unittest.TestCase):

    def test_empty_slots_have_no_effect(self):
        rng = random.Random(21)
        for trial in range(40):
            size = rng.randint(1, 16)
            objects = [pack([rng.randint(-128, 127) for _ in range(8)]) for _ in range(size)]
            missing = {s for s in range(1, size - 1) if rng.random() < 0.2}
            quiet = event(trial, objects)
            noisy = list(quiet)
            for s in missing:
                quiet[s] = M.IDLE
                if rng.random() < 0.3:
                    noisy[s] = M.Word(valid=1, start=1, tag=rng.randrange(4096), data=rng.getrandbits(64))
                else:
                    noisy[s] = M.Word(start=rng.randint(0, 1), end=rng.randint(0, 1), tag=rng.randrange(4096),
                                      data=rng.getrandbits(64))
            for s in range(size, 16):
                noisy[s] = M.Word(valid=1, tag=rng.randrange(4096), data=rng.getrandbits(64))
            scores = []
            for words in (quiet, noisy):
                macro = random_macro(22)
                result, = macro.run(words)
                scores.append((result.score, result.error))
            with self.subTest(trial=trial, size=size, missing=sorted(missing)):
                self.assertEqual(scores[0], scores[1])


if __name__ == "__main__":
    unittest.main()
