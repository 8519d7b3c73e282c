#!/usr/bin/env python3
# Timing of the ECO against the release
"""Compare the endpoint slacks and clock arrivals of two sign-off runs.

Reads the timing tables (timing/MODE/CORNER/sta.tsv) of the release's and the
ECO's sign-off runs and prints, per mode and corner, the worst setup and hold
slack of each, the clock insertion delay and skew of each clock, and every
endpoint that both runs time whose slack fell by more than the threshold.
"""

import argparse
import csv
import statistics
import sys
from pathlib import Path


def read_table(path):
    slacks = {}
    sinks = {}
    worst = {}
    ended = False
    with open(path, newline="") as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if not row:
                continue
            if row[0] == "slack":
                kind, endpoint, start = row[2], row[5], row[6] if len(row) > 6 else ""
                value = float(row[4]) * 1000.0
                key = (kind, endpoint)
                if key not in slacks or value < slacks[key][0]:
                    slacks[key] = (value, start)
            elif row[0] == "sink":
                sinks.setdefault(row[1], []).append(float(row[3]) * 1000.0)
            elif row[0] == "worst":
                worst[row[1]] = float(row[2]) * 1000.0
            elif row[0] == "end":
                ended = True
    if not ended or "max" not in worst or "min" not in worst:
        raise SystemExit(f"compare_timing: {path} is incomplete (no end line or no worst slack)")
    return slacks, sinks, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="timing folder of the release's sign-off run")
    parser.add_argument("--after", required=True, help="timing folder of the ECO's sign-off run")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--new-prefix", action="append", default=[],
                        help="endpoint prefix of cells that the ECO added or changed")
    args = parser.parse_args()

    # Pair the modes and corners
    pairs = []
    for table in sorted(Path(args.before).glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        other = Path(args.after) / mode / corner / "sta.tsv"
        if not other.exists():
            raise SystemExit(f"compare_timing: {other} is missing")
        pairs.append((mode, corner, table, other))
    if not pairs:
        raise SystemExit(f"compare_timing: no timing tables under {args.before}")

    for mode, corner, before_path, after_path in pairs:
        print(f"compare_timing: reading {mode} {corner}", file=sys.stderr)
        before, before_sinks, before_worst = read_table(before_path)
        after, after_sinks, after_worst = read_table(after_path)
        print(f"{mode} {corner}: setup {before_worst['max']:.2f} -> {after_worst['max']:.2f} ps, "
              f"hold {before_worst['min']:.2f} -> {after_worst['min']:.2f} ps")

        # Clock arrivals at the sinks
        for clock in sorted(before_sinks):
            old = before_sinks[clock]
            new = after_sinks.get(clock, [])
            if not new:
                raise SystemExit(f"compare_timing: no sinks of {clock} in {after_path}")
            print(f"  {clock}: sinks {len(old)} -> {len(new)}, insertion min {min(old):.1f} -> {min(new):.1f}, "
                  f"mean {statistics.mean(old):.1f} -> {statistics.mean(new):.1f}, "
                  f"max {max(old):.1f} -> {max(new):.1f} ps, "
                  f"skew {max(old) - min(old):.1f} -> {max(new) - min(new):.1f} ps")

        # Endpoints that lost slack
        for kind in ("setup", "hold"):
            lost = []
            for key, (value, start) in before.items():
                if key[0] != kind or key not in after:
                    continue
                new_value, new_start = after[key]
                if value - new_value > args.threshold_ps:
                    lost.append((new_value - value, key[1], value, new_value, new_start))
            lost.sort()
            changed = [item for item in lost if any(item[1].startswith(prefix) for prefix in args.new_prefix)]
            print(f"  {kind}: {len(lost)} endpoints lost more than {args.threshold_ps} ps "
                  f"({len(changed)} of them on changed registers), "
                  f"{sum(1 for item in lost if item[3] < 0)} now negative")
            for delta, endpoint, value, new_value, start in lost[:40]:
                print(f"    {delta:8.2f}  {value:8.2f} -> {new_value:8.2f}  {endpoint}  from {start}")


if __name__ == "__main__":
    main()
