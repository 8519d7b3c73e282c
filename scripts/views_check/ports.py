#!/usr/bin/env python3
# Port table of the views check

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s+(\d+)(?:-(\d+))?\s+``(\w+)``\s+(in|out)\s+(\d+)\s+(``\w+``|async|both)?\s")


def fail(message):
    print(f"views_check: FAIL ports: {message}")
    sys.exit(1)


def read_interface(path):
    """Pins west to east from the Ports table: position, pin, port, direction, clock."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        first, last, port, direction, bits = int(match[1]), int(match[2] or match[1]), match[3], match[4], int(match[5])
        clock = (match[6] or "none").strip("`")
        if last - first + 1 != bits:
            fail(f"{path}: {port} has {bits} bits at positions {first} to {last}")
        for bit in range(bits):
            pin = f"{port}[{bit}]" if bits > 1 else port
            rows[first + bit] = (pin, port, "input" if direction == "in" else "output", clock, bits)
    if not rows or sorted(rows) != list(range(len(rows))):
        fail(f"{path}: no complete Ports table")
    return [rows[position] for position in sorted(rows)]


def read_port_order(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return list(module.PORT_ORDER)


def write_wrapper(path, rows):
    """A top module that holds the macro as a black box, every pin on a port of its own name."""
    ports = {}
    for _, port, direction, _, bits in rows:
        ports.setdefault(port, (direction, bits))
    lines = [f"module sac_top ({', '.join(ports)});"]
    for port, (direction, bits) in ports.items():
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  {direction} {width}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines += ["  sac u_sac (", connections, "  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the port table and black-box wrapper of the views check.")
    parser.add_argument("--interface", required=True, help="interface specification with the Ports table")
    parser.add_argument("--floorplan", required=True, help="floorplan script with PORT_ORDER")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    # Read the order twice and compare
    rows = read_interface(args.interface)
    order = read_port_order(args.floorplan)
    pins = [row[0] for row in rows]
    if pins != order:
        first = next((index for index, (a, b) in enumerate(zip(pins, order)) if a != b), min(len(pins), len(order)))
        fail(f"the Ports table and PORT_ORDER differ at position {first}: "
             f"{pins[first] if first < len(pins) else 'end'} against {order[first] if first < len(order) else 'end'}")
    print(f"views_check: PASS ports: {len(pins)} signal pins, the Ports table and PORT_ORDER agree "
          f"({pins[0]} westmost, {pins[-1]} eastmost)")

    # Write the table and the wrapper
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "ports.tsv", "w") as table:
        for position, (pin, port, direction, clock, _) in enumerate(rows):
            table.write(f"{position}\t{pin}\t{port}\t{direction}\t{clock}\n")
    write_wrapper(out / "sac_top.v", rows)
    print(f"views_check: wrote {out / 'ports.tsv'} and {out / 'sac_top.v'}")


if __name__ == "__main__":
    main()
