#!/usr/bin/env python3
# Broken copy of an abstract

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with one pin moved along the edge.")
    parser.add_argument("--pin", default="obj_start")
    parser.add_argument("--to-x", type=float, default=200.0, help="new west edge of the pin's shapes, um")
    parser.add_argument("lef", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    # Shift every shape of the pin
    text = args.lef.read_text()
    block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
    if not block:
        print(f"move_pin: {args.lef} has no pin {args.pin}", file=sys.stderr)
        return 1

    def shift(match):
        x1, y1, x2, y2 = map(float, match.groups())
        return f"RECT  {args.to_x:g} {y1:g} {args.to_x + x2 - x1:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", shift, block[0])
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"move_pin: wrote {args.output} with {args.pin} moved to x = {args.to_x:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
