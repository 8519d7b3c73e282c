#!/usr/bin/env python3
# Port slacks of the flat sign-off timing

import argparse
import sys
from pathlib import Path


def stop(message):
    print(f"views_check: FAIL flat: {message}")
    sys.exit(1)


def group_of(port, direction):
    prefix = port.split("[")[0].split("_")[0]
    if prefix == "reg":
        return f"reg_* {'in' if direction == 'input' else 'out'}"
    return f"{prefix}_*"


def main():
    parser = argparse.ArgumentParser(description="Worst port slack per group from a sign-off run's timing facts.")
    parser.add_argument("--facts", required=True, help="sta.tsv of one mode and corner of the sign-off run")
    parser.add_argument("--ports", required=True, help="port table of the views check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.facts, args.ports):
        if not Path(path).is_file():
            stop(f"missing file {path}")
    directions = {}
    for line in Path(args.ports).read_text().splitlines():
        _, pin, _, direction, _ = line.split("\t")
        directions[pin] = direction

    # Read the clock references and the slack of each endpoint
    # Each endpoint has one line, for its worst path, so a port counts where
    # it starts or ends that path.
    references, worst = {}, {}
    with open(args.facts) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
            elif fields[0] == "slack":
                side, kind, is_output, slack, end, start = fields[1], fields[2], fields[3], fields[4], fields[5], fields[6]
                port = end if is_output == "1" else start
                if port not in directions:
                    continue
                check = "setup" if side == "max" else "hold"
                key = (group_of(port, directions[port]), check)
                value = float(slack) * 1000.0
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, port)
    if set(references) != {"clk_core", "clk_reg"}:
        stop(f"{args.facts} gives no reference register for both clocks")
    if not worst:
        stop(f"{args.facts} holds no port path")

    # Write them in picoseconds
    with open(args.out, "w") as out:
        for clock, (pin, latency) in sorted(references.items()):
            out.write(f"reference\t{clock}\t{latency:.1f}\t{pin}\n")
            print(f"views_check: flat {clock} mean arrival {latency:.1f} ps at {pin}")
        for (group, check), (slack, port) in sorted(worst.items()):
            out.write(f"slack\t{group}\t{check}\t{slack:.1f}\t{port}\n")
    print(f"views_check: flat: {len(worst)} group slacks from {args.facts}")


if __name__ == "__main__":
    main()
