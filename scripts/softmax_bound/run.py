#!/usr/bin/env python3
"""Softmax bound check"""

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
ROWS_PER_EVENT = 16
LATENCY = 299

LINE_FORMS = {
    "softmax": re.compile(r"^SOFTMAX (last_quad|weight_load) (\d+)$"),
    "event": re.compile(r"^EVENT (\d+) (\d+) ([0-9a-f]{3})$"),
    "result": re.compile(r"^RESULT (\d+) ([0-9a-fx]{3}) ([0-9a-fx]{4}) ([0-9a-fx]) ([01x])$"),
    "writes": re.compile(r"^WRITES (\d+)$"),
    "done": re.compile(r"^DONE (\d+)$"),
    "harness": re.compile(r"^HARNESS FAIL (.*)$"),
    "simulator": re.compile(r"^- \S.*$"),
}


class CheckError(Exception):
    pass


def step(message):
    print(f"[softmax_bound] {message}", flush=True)


def sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        files.append(rtl / path.name if path.parts[0] == "rtl" else ROOT / path)
    files += sorted((rtl / "models").glob("*.sv"))
    files += [HERE / "softmax_probe.sv", HERE / "softmax_bound_tb.sv"]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")
    return files


def build(files, folder):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")
    step(f"building the harness with {verilator} in {folder}")
    command = [
        verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "softmax_bound_tb", "-Mdir", str(folder / "obj"), "-o", "sim", "-j", "8",
    ] + [str(path) for path in files]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise CheckError(f"Verilator build failed, see {log}")
    return folder / "obj" / "sim"


def simulate(binary, case, folder):
    for name in ("registers.hex", "events.hex"):
        if not (case / name).exists():
            raise CheckError(f"missing {case / name}")
    step(f"simulating {case}")
    log = folder / "sim.log"
    result = subprocess.run([str(binary), f"+case={case}"], capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"simulation exited with {result.returncode}, see {log}")
    return result.stdout.splitlines(), log


def parse(lines, log):
    records = collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        for kind, form in LINE_FORMS.items():
            match = form.match(line.strip())
            if match:
                records[kind].append(match.groups())
                break
        else:
            raise CheckError(f"cannot parse line {number} of {log}: {line!r}")
    if records["harness"]:
        raise CheckError(f"harness: {records['harness'][0][0]}")
    if not records["done"]:
        raise CheckError(f"simulation did not finish, see {log}")
    return records


def read_results(path):
    """Return the model's results by tag, or None when the case has none."""
    if not path.exists():
        return None
    values = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//") or line == "f" * 9:
            continue
        word = int(line, 16)
        tag = f"{(word >> 20) & 0xFFF:03x}"
        values[tag] = (f"{(word >> 4) & 0xFFFF:04x}", f"{word & 0xF:x}", str((word >> 32) & 1))
    return values


def pair_rows(records):
    """Pair each row's last quad with its weight load, oldest first."""
    pending = collections.deque()
    rows = []
    for kind, edge in records["softmax"]:
        edge = int(edge)
        if kind == "last_quad":
            pending.append(edge)
        elif not pending:
            raise CheckError(f"weight load at edge {edge} without a row in the softmax")
        else:
            rows.append((pending.popleft(), edge))
    if pending:
        raise CheckError(f"{len(pending)} rows never loaded their weights, first at edge {pending[0]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to measure")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "softmax_bound")
    parser.add_argument("--bound", type=int, default=12, help="largest distance in cycles")
    arguments = parser.parse_args()

    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        binary = build(sources(arguments.rtl.resolve()), folder)
        lines, log = simulate(binary, arguments.case.resolve(), folder)
        records = parse(lines, log)

        # Match the events and their results
        events = [(int(index), int(edge), tag) for index, edge, tag in records["event"]]
        if not events:
            raise CheckError("no event was driven")
        step(f"{records['writes'][0][0]} register writes, {len(events)} events driven")
        results = {tag: int(edge) for edge, tag, _, _, _ in records["result"]}
        if len(records["result"]) != len(events):
            raise CheckError(f"{len(records['result'])} results for {len(events)} events")
        for index, start, tag in events:
            if results.get(tag) != start + LATENCY:
                raise CheckError(f"event {index} (tag {tag}) has no result at edge {start + LATENCY}")

        # Compare the results with the model's, for information only
        expected = read_results(arguments.case.resolve() / "results.hex")
        if expected is not None:
            got = {tag: (score, trig, error) for _, tag, score, trig, error in records["result"]}
            same = sum(1 for tag, value in expected.items() if got.get(tag) == value)
            step(f"results equal to the model's: {same} of {len(expected)}")

        # Measure each row
        rows = pair_rows(records)
        if not rows:
            raise CheckError("no row was measured")
        per_event = collections.Counter()
        failures = 0
        for last, load in rows:
            owner = [index for index, start, _ in events if start <= last]
            if not owner:
                raise CheckError(f"row with its last quad at edge {last} precedes every event")
            per_event[owner[-1]] += 1
            if load - last > arguments.bound:
                failures += 1
                if failures <= 10:
                    step(f"FAIL event {owner[-1]} row {per_event[owner[-1]] - 1}: last quad at edge {last}, "
                         f"weights at edge {load}, {load - last} cycles")
        for index, _, _ in events:
            if per_event[index] != ROWS_PER_EVENT:
                step(f"FAIL event {index}: {per_event[index]} rows, expected {ROWS_PER_EVENT}")
                failures += 1

        distances = [load - last for last, load in rows]
        histogram = ", ".join(f"{d} cycles: {n}" for d, n in sorted(collections.Counter(distances).items()))
        step(f"{len(rows)} rows in {len(events)} events, largest {max(distances)}, smallest {min(distances)} "
             f"({histogram}), bound {arguments.bound}")
    except (CheckError, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        step(f"FAIL: {error}")
        return 1

    if failures:
        step(f"FAIL: {failures} rows or events outside the bound")
        return 1
    step("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
