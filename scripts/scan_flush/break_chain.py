#!/usr/bin/env python3
"""Broken copy of a netlist for the scan flush"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(SI|SE|QN)\((\\\S+\s|[\w\[\]]+)\s*\)")
TIE_LOW = re.compile(r"^\s*TIELO\w+\s+(?:\\\S+|\w+)\s*\(\s*\.L\((\\\S+\s|[\w\[\]]+)\s*\)\s*\);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=("swap", "cut", "enable"), default="swap",
                        help="swap the scan inputs of two neighbouring flops, leave one scan input open, "
                        "or tie one scan enable low")
    parser.add_argument("--pair", type=int, default=100, help="which neighbouring pair, in netlist order")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    # Find flops whose scan input is the output of the flop before
    text = arguments.netlist.read_text()
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: (net.strip(), match.start(3) + found.start(2), match.start(3) + found.end(2))
                for found in PIN.finditer(match.group(3)) for pin, net in [found.groups()]}
        if "SI" in pins and "QN" in pins:
            flops[match.group(2)] = pins
    by_input = {pins["SI"][0]: name for name, pins in flops.items()}
    pairs = [(name, by_input[pins["QN"][0]]) for name, pins in flops.items() if pins["QN"][0] in by_input]
    if len(pairs) <= arguments.pair:
        print(f"only {len(pairs)} neighbouring scan flops in {arguments.netlist}", file=sys.stderr)
        return 1
    first, second = pairs[arguments.pair]

    # Rewrite the scan inputs from the end of the file backwards
    edits = []
    if arguments.mode == "swap":
        edits.append((flops[first]["SI"], flops[second]["SI"][0]))
        edits.append((flops[second]["SI"], flops[first]["SI"][0]))
        print(f"swapped the scan inputs of {first} and {second}")
    elif arguments.mode == "cut":
        edits.append((flops[second]["SI"], ""))
        print(f"left the scan input of {second} open")
    else:
        tie = TIE_LOW.search(text)
        if tie is None:
            print(f"no tie-low cell in {arguments.netlist}", file=sys.stderr)
            return 1
        edits.append((flops[second]["SE"], tie.group(1).strip()))
        print(f"tied the scan enable of {second} low")
    for (_, start, end), net in sorted(edits, key=lambda edit: -edit[0][1]):
        text = text[:start] + (net + " " if net.startswith("\\") else net) + text[end:]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
