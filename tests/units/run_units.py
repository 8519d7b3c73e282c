#!/usr/bin/env python3
"""Arithmetic unit benches"""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sac_model as model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
ARITHMETIC = ["sac_requant.sv", "sac_carry_save.sv", "sac_carry_save_tree.sv",
              "sac_exp_table.sv", "sac_recip_table.sv", "sac_rsqrt_table.sv",
              "sac_softmax.sv", "sac_layernorm.sv"]
LINT_TOPS = ["sac_requant", "sac_softmax", "sac_layernorm"]
INTERVAL = model.INTERVAL


def bit_field(value, bits):
    return value & ((1 << bits) - 1)


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def event_starts(rng, events):
    """Return start edges t of the events, at least the interval apart."""
    starts = []
    t = 10
    for _ in range(events):
        starts.append(t)
        t += INTERVAL + rng.choice([0, 0, 0, rng.randrange(1, 40)])
    return starts


def reset_window(rng, t):
    """Return the first edge and length of a core reset inside the event that starts at t."""
    return t + rng.randrange(100, 276), rng.randrange(1, 5)


def valid_mask(rng):
    kind = rng.choice(["all", "first", "only slot 0", "random", "sparse"])
    if kind == "all":
        mask = [True] * 16
    elif kind == "first":
        count = rng.randrange(1, 17)
        mask = [s < count for s in range(16)]
    elif kind == "only slot 0":
        mask = [s == 0 for s in range(16)]
    elif kind == "random":
        mask = [rng.random() < 0.5 for _ in range(16)]
    else:
        mask = [rng.random() < 0.15 for _ in range(16)]
    mask[0] = True
    return mask


# Softmax

def row_scores(rng):
    """Return 16 target scores of one query-key row."""
    kind = rng.choice(["spread", "spread", "spread", "equal", "extreme", "steps", "random"])
    base = rng.randrange(-128, 128)
    if kind == "spread":
        spread = rng.choice([0, 1, 3, 8, 20, 40, 63, 64, 100, 255])
        return [max(-128, min(127, base + rng.randrange(-spread, spread + 1))) for _ in range(16)]
    if kind == "equal":
        return [base] * 16
    if kind == "extreme":
        return [rng.choice([-128, 127]) for _ in range(16)]
    if kind == "steps":
        step = rng.choice([1, 4, 8, 21, 32, 63, 64])
        top = rng.randrange(-128, 128)
        return [max(-128, top - step * rng.randrange(0, 4)) for _ in range(16)]
    return [rng.randrange(-128, 128) for _ in range(16)]


def group_sum_for(rng, score, shift):
    """Return a 20-bit group sum that requantizes near the target score."""
    low, high = -(1 << 19), (1 << 19) - 1
    kind = rng.random()
    if kind < 0.1:
        value = rng.randrange(low, high + 1)
    elif kind < 0.3 and shift > 0:
        value = (score << shift) + rng.choice([1, -1]) * (1 << (shift - 1))
    elif shift == 0:
        value = score + rng.choice([0, 0, 0, rng.randrange(-300, 301)])
    else:
        value = (score << shift) + rng.randrange(-(1 << shift), 1 << shift)
    return max(low, min(high, value))


def generate_softmax(rng, events, resets):
    starts = event_starts(rng, events)
    length = starts[-1] + INTERVAL + 40
    stimulus = []
    for _ in range(length):
        stimulus.append({
            "reset": 0,
            "quad_valid": 0,
            "quad_index": rng.randrange(4),
            "shift_qk": rng.randrange(16),
            "key_valid": rng.randrange(1 << 16),
            "group_sum": [rng.randrange(-(1 << 19), 1 << 19) for _ in range(4)],
        })
    for n in range(4):
        stimulus[n]["reset"] = 1

    loads = []
    reset_events = set(rng.sample(range(1, events), min(resets, events - 1)))
    for number, t in enumerate(starts):
        shift = rng.choice([0, 1, 2, 3, 5, 7, 7, 7, 9, 12, 15, rng.randrange(16)])
        mask = valid_mask(rng)
        mask_word = sum(1 << s for s in range(16) if mask[s])
        reset_at, reset_length = reset_window(rng, t) if number in reset_events else (None, 0)
        if reset_at is not None:
            for n in range(reset_at, reset_at + reset_length):
                stimulus[n]["reset"] = 1

        # Hold the shift and the mask while the event's scores pass
        for n in range(t + 118, t + 236):
            stimulus[n]["shift_qk"] = shift
        for n in range(t + 118, t + 240):
            stimulus[n]["key_valid"] = mask_word

        first_burst = t + 17 + 96
        for b in range(4):
            for k in range(4):
                start = first_burst + 34 * b + 4 * k
                targets = row_scores(rng)
                sums = []
                for j in range(16):
                    if mask[j]:
                        sums.append(group_sum_for(rng, targets[j], shift))
                    else:
                        sums.append(rng.randrange(-(1 << 19), 1 << 19))
                complete = True
                for r in range(4):
                    n = start + r + 5
                    if reset_at is not None and n >= reset_at:
                        complete = False
                        continue
                    stimulus[n]["quad_valid"] = 1
                    stimulus[n]["quad_index"] = r
                    stimulus[n]["group_sum"] = [sums[4 * g + r] for g in range(4)]
                load = start + 8 + 11
                if reset_at is not None and load > reset_at:
                    complete = False
                if complete:
                    scores = [model.requant(value, shift, *model.INT8) for value in sums]
                    loads.append((load, model.softmax_row(scores, mask)))

    expected = []
    loads.sort()
    current = None
    pointer = 0
    for n in range(length):
        while pointer < len(loads) and loads[pointer][0] == n:
            current = loads[pointer][1]
            pointer += 1
        if current is None:
            expected.append(0)
        else:
            word = 1 << 112
            for j, weight in enumerate(current):
                word |= weight << (7 * j)
            expected.append(word)

    words = []
    for cycle in stimulus:
        word = cycle["reset"]
        word = (word << 1) | cycle["quad_valid"]
        word = (word << 2) | cycle["quad_index"]
        word = (word << 4) | cycle["shift_qk"]
        word = (word << 16) | cycle["key_valid"]
        for g in (3, 2, 1, 0):
            word = (word << 20) | bit_field(cycle["group_sum"][g], 20)
        words.append(word)
    return words, expected, len(loads)


# Layer normalization and pooling

def row_output(rng):
    kind = rng.choice(["random", "random", "small", "equal", "extreme", "one", "pair"])
    if kind == "random":
        return [rng.randrange(-128, 128) for _ in range(8)]
    if kind == "small":
        scale = rng.randrange(0, 7)
        return [rng.randrange(-128, 128) >> scale for _ in range(8)]
    if kind == "equal":
        return [rng.randrange(-128, 128)] * 8
    if kind == "extreme":
        return [rng.choice([-128, 127]) for _ in range(8)]
    if kind == "one":
        row = [rng.randrange(-2, 3)] * 8
        row[rng.randrange(8)] = rng.choice([-128, 127, rng.randrange(-128, 128)])
        return row
    low, high = rng.randrange(-128, 128), rng.randrange(-128, 128)
    return [rng.choice([low, high]) for _ in range(8)]


def parameter_byte(rng):
    return rng.choice([-128, 127, 0, 64, -64, 1, -1, rng.randrange(-128, 128), rng.randrange(-128, 128)])


def scaled_row(row, gamma, beta, shift):
    normalized = model.normalize_row(row)
    return [model.requant(normalized[e] * gamma[e] + (beta[e] << shift), shift, *model.INT8) for e in range(8)]


def generate_layernorm(rng, events, resets):
    starts = event_starts(rng, events)
    length = starts[-1] + INTERVAL + 40
    stimulus = []
    for _ in range(length):
        stimulus.append({
            "reset": 0,
            "row_valid": 0,
            "flags": rng.randrange(8),
            "shift_ln": rng.randrange(16),
            "shift_pool": rng.randrange(16),
            "beta": [rng.randrange(-128, 128) for _ in range(8)],
            "gamma": [rng.randrange(-128, 128) for _ in range(8)],
            "row": [rng.randrange(-128, 128) for _ in range(8)],
        })
    for n in range(4):
        stimulus[n]["reset"] = 1

    results = []
    reset_events = set(rng.sample(range(1, events), min(resets, events - 1)))
    for number, t in enumerate(starts):
        gamma = [parameter_byte(rng) for _ in range(8)]
        beta = [parameter_byte(rng) for _ in range(8)]
        shift_ln = rng.choice([0, 1, 6, 6, 7, 15, rng.randrange(16)])
        shift_pool = rng.choice([0, 2, 2, 4, 12, 15, rng.randrange(16)])
        mask = valid_mask(rng)
        reset_at, reset_length = reset_window(rng, t) if number in reset_events else (None, 0)
        if reset_at is not None:
            for n in range(reset_at, reset_at + reset_length):
                stimulus[n]["reset"] = 1

        # Hold the parameters while the event's rows pass
        for n in range(t + 147, t + 263):
            stimulus[n]["gamma"] = gamma
            stimulus[n]["beta"] = beta
            stimulus[n]["shift_ln"] = shift_ln
        stimulus[t + 264]["shift_pool"] = shift_pool

        first_burst = t + 17 + 96
        pool = [0] * 8
        complete = True
        for b in range(4):
            for k in range(4):
                a = first_burst + 34 * b + 4 * k + 18
                n = a + 10
                if reset_at is not None and n >= reset_at:
                    complete = False
                    continue
                row = row_output(rng)
                slot = 4 * k + b
                stimulus[n]["row_valid"] = 1
                stimulus[n]["flags"] = (int(b == 0 and k == 0) << 2) | (int(b == 3 and k == 3) << 1) | int(mask[slot])
                stimulus[n]["row"] = row
                if mask[slot]:
                    y = scaled_row(row, gamma, beta, shift_ln)
                    pool = [pool[e] + y[e] for e in range(8)]
        done = t + 17 + 247
        if reset_at is not None and reset_at < done:
            complete = False
        if complete:
            pooled = [model.requant(pool[e], shift_pool, *model.INT8) for e in range(8)]
            pulse = reset_at is None or not reset_at <= done < reset_at + reset_length
            results.append((done, pooled, pulse))

    expected = []
    current = None
    pointer = 0
    for n in range(length):
        pulse = False
        while pointer < len(results) and results[pointer][0] == n:
            current = results[pointer][1]
            pulse = results[pointer][2]
            pointer += 1
        word = (1 << 66) if n >= 4 else 0
        if current is not None:
            word |= 1 << 65
            for e in range(8):
                word |= bit_field(current[e], 8) << (8 * e)
        if pulse:
            word |= 1 << 64
        expected.append(word)

    words = []
    for cycle in stimulus:
        word = cycle["reset"]
        word = (word << 1) | cycle["row_valid"]
        word = (word << 3) | cycle["flags"]
        word = (word << 4) | cycle["shift_ln"]
        word = (word << 4) | cycle["shift_pool"]
        for name in ("beta", "gamma", "row"):
            for e in range(7, -1, -1):
                word = (word << 8) | bit_field(cycle[name][e], 8)
        words.append(word)
    return words, expected, sum(1 for result in results if result[2])


# Requantization and tables

REQUANT_SIZES = [(24, 8, False), (20, 8, False), (17, 8, True), (12, 8, False), (19, 8, False), (24, 16, True),
                 (11, 8, True), (8, 8, False), (6, 8, False), (24, 16, False), (16, 8, True), (13, 8, False)]


def generate_requant(rng, vectors):
    stimulus = []
    expected = []
    edges = [0, 1, -1, 2, -2, 127, 128, -128, -129, (1 << 23) - 1, -(1 << 23)]
    for n in range(vectors):
        shift = n % 32 if n < 4096 else rng.randrange(32)
        kind = rng.random()
        if n < 4096 and n // 32 < len(edges):
            value = edges[n // 32]
        elif kind < 0.3:
            value = rng.randrange(-(1 << 23), 1 << 23)
        elif kind < 0.6 and shift > 0:
            value = (rng.randrange(-300, 300) << shift) + rng.choice([0, 1, -1]) * (1 << (shift - 1))
        else:
            value = rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(24)
        value = model.signed(value, 24)
        stimulus.append((shift << 24) | bit_field(value, 24))
        word = 0
        position = 0
        for width, out, relu in REQUANT_SIZES:
            x = model.signed(value, width)
            lo, hi = -(1 << (out - 1)), (1 << (out - 1)) - 1
            result = model.requant(x, shift, lo, hi)
            if relu:
                result = max(0, result)
            word |= bit_field(result, out) << position
            position += out
        expected.append(word)
    return stimulus, expected


def generate_tables():
    return [(model.RSQRT[t] << 17) | (model.RECIP[t] << 8) | model.EXP[t] for t in range(64)]


# Build and run

def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, lines=15):
    text = pathlib.Path(log).read_text().splitlines()
    return "\n".join("    " + line for line in text[-lines:])


def lint(work, rtl):
    failures = 0
    for top in LINT_TOPS:
        log = work / f"lint_{top}.log"
        command = ["verilator", "--lint-only", "-Wall", "--top-module", top] + [str(rtl / name) for name in ARITHMETIC]
        code = run(command, log)
        print(f"  lint {top}: {'clean' if code == 0 else 'FAIL'}", flush=True)
        if code != 0:
            print(tail(log))
            failures += 1
    return failures


def bench(work, rtl, name, arguments, check, simulator):
    sources = [str(HERE / f"{name}.sv")] + [str(rtl / file) for file in ARITHMETIC]
    if simulator == "icarus":
        build = work / f"iv_{name}"
        if build.exists():
            build.unlink()
        command = ["iverilog", "-g2012", "-o", str(build), "-s", name] + sources
        simulate = ["vvp", "-n", str(build)]
    else:
        build = work / f"obj_{name}"
        if build.exists():
            shutil.rmtree(build)
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", name,
                   "-Mdir", str(build)] + sources
        simulate = [str(build / f"V{name}")]
    log = work / f"build_{name}.log"
    started = time.time()
    if run(command, log) != 0:
        print(f"  {name}: build FAIL")
        print(tail(log))
        return False
    print(f"  {name}: built in {time.time() - started:.0f} s, running", flush=True)
    log = work / f"run_{name}.log"
    code = run(simulate + arguments, log)
    text = pathlib.Path(log).read_text()
    passed = code == 0 and f"{name}: PASS" in text and check(text)
    summary = [line for line in text.splitlines() if line.startswith(f"{name}:")]
    print(f"  {summary[-1] if summary else name + ': no summary line'}", flush=True)
    if not passed:
        print(tail(log))
    return passed


def corrupt_one(rng, expected, mask):
    """Flip one checked bit so that a working bench must fail."""
    checked = [n for n, word in enumerate(expected) if word & mask]
    n = rng.choice(checked)
    expected[n] ^= 1
    return n


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "units")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL under test")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=150)
    parser.add_argument("--vectors", type=int, default=300000)
    parser.add_argument("--only", choices=["lint", "tables", "requant", "softmax", "layernorm"])
    parser.add_argument("--corrupt", choices=["tables", "requant", "softmax", "layernorm"],
                        help="flip one expected bit of a bench, which must then fail")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="simulator of the benches; the lint always runs Verilator")
    options = parser.parse_args()

    tools = ["verilator"] + (["iverilog", "vvp"] if options.simulator == "icarus" else [])
    for tool in tools:
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    work = options.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = options.rtl.resolve()
    results = {}
    print(f"unit benches, seed {options.seed}, {options.simulator}, RTL {rtl}, work folder {work}", flush=True)

    def wanted(name):
        return options.only in (None, name)

    if wanted("lint"):
        print("[lint] verilator -Wall", flush=True)
        results["lint"] = lint(work, rtl) == 0

    if wanted("tables"):
        rng = random.Random(f"{options.seed} tables")
        print("[tables] EXP, RECIP and RSQRT against the model's formulas", flush=True)
        expected = generate_tables()
        if options.corrupt == "tables":
            print(f"  corrupting the expected value of index {corrupt_one(rng, expected, (1 << 25) - 1)}")
        write_hex(work / "tables_expected.hex", expected, 25)
        arguments = [f"+expected={work / 'tables_expected.hex'}"]
        results["tables"] = bench(work, rtl, "sac_tables_tb", arguments, lambda text: True, options.simulator)

    if wanted("requant"):
        rng = random.Random(f"{options.seed} requant")
        print(f"[requant] {options.vectors} vectors over {len(REQUANT_SIZES)} sizes", flush=True)
        stimulus, expected = generate_requant(rng, options.vectors)
        if options.corrupt == "requant":
            print(f"  corrupting the expected value of vector {corrupt_one(rng, expected, (1 << 112) - 1)}")
        write_hex(work / "requant_stimulus.hex", stimulus, 29)
        write_hex(work / "requant_expected.hex", expected, 112)
        arguments = [f"+stimulus={work / 'requant_stimulus.hex'}", f"+expected={work / 'requant_expected.hex'}",
                     f"+vectors={len(stimulus)}"]
        results["requant"] = bench(work, rtl, "sac_requant_tb", arguments, lambda text: True, options.simulator)

    if wanted("softmax"):
        rng = random.Random(f"{options.seed} softmax")
        print(f"[softmax] {options.events} events with core resets", flush=True)
        stimulus, expected, rows = generate_softmax(rng, options.events, resets=max(1, options.events // 10))
        print(f"  {len(stimulus)} cycles, {rows} weight rows expected", flush=True)
        if options.corrupt == "softmax":
            print(f"  corrupting the expected weights after edge {corrupt_one(rng, expected, 1 << 112)}")
        write_hex(work / "softmax_stimulus.hex", stimulus, 104)
        write_hex(work / "softmax_expected.hex", expected, 113)
        arguments = [f"+stimulus={work / 'softmax_stimulus.hex'}", f"+expected={work / 'softmax_expected.hex'}",
                     f"+cycles={len(stimulus)}"]
        results["softmax"] = bench(work, rtl, "sac_softmax_tb", arguments, lambda text: True, options.simulator)

    if wanted("layernorm"):
        rng = random.Random(f"{options.seed} layernorm")
        print(f"[layernorm] {options.events} events with core resets", flush=True)
        stimulus, expected, pulses = generate_layernorm(rng, options.events, resets=max(1, options.events // 10))
        print(f"  {len(stimulus)} cycles, {pulses} pooled vectors expected", flush=True)
        if options.corrupt == "layernorm":
            print(f"  corrupting the expected pooled vector after edge {corrupt_one(rng, expected, 1 << 65)}")
        write_hex(work / "layernorm_stimulus.hex", stimulus, 205)
        write_hex(work / "layernorm_expected.hex", expected, 67)
        arguments = [f"+stimulus={work / 'layernorm_stimulus.hex'}", f"+expected={work / 'layernorm_expected.hex'}",
                     f"+cycles={len(stimulus)}"]
        results["layernorm"] = bench(work, rtl, "sac_layernorm_tb", arguments,
                                     lambda text: f"{pulses} pooled vectors" in text, options.simulator)

    failed = [name for name, passed in results.items() if not passed]
    print("PASS" if not failed else f"FAIL: {', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
