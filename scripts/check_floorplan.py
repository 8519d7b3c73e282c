#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UTILIZATION_MAX = 54.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
PIN_LAYER = "M5"
FILL_NAMES = re.compile(r"^(FILLER|DECAP)")
CHAINS = 9
REGISTER_CHAIN = 8

# The plan's regions: the core edges a memory touches, the side its pins
# face, and the memory it sits under. A memory touches an edge when it stands
# less than one M4 pitch (48 nm) inside it, because the floorplan puts each
# memory origin on the M4 pitch.
EDGE_SLACK_DBU = 48
REGIONS = {
    "u_wmem/u_macro": {"edges": {"north", "west"}, "pins": "east"},
    "u_dmem/u_macro": {"edges": set(), "pins": "east", "under": "u_wmem/u_macro", "align": "east"},
    "u_ibuf/u_macro": {"edges": {"west"}, "pins": "east", "half": "south"},
    "u_bank1/u_macro": {"edges": {"north", "east"}, "pins": "west"},
    "u_bank0/u_macro": {"edges": {"east"}, "pins": "west", "under": "u_bank1/u_macro", "align": "east"},
}


class Report:
    def __init__(self):
        self.failures = 0
        self.allowed = 0

    def result(self, name, ok, detail, allowed=False):
        if ok:
            print(f"check_floorplan: PASS {name}: {detail}")
        elif allowed:
            self.allowed += 1
            print(f"check_floorplan: FAIL {name}: {detail} (allowed by --allow-unstitched)")
        else:
            self.failures += 1
            print(f"check_floorplan: FAIL {name}: {detail}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_port_order(path):
    """Ports west to east, from the Ports table of the interface document."""
    order = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+(\d+)(?:-(\d+))?\s+``(\w+)``\s+(in|out)\s+(\d+)\b", line)
        if not match:
            continue
        first, last, name, bits = int(match[1]), int(match[2] or match[1]), match[3], int(match[5])
        if last - first + 1 != bits:
            sys.exit(f"check_floorplan: {path}: {name} has {bits} bits at positions {first} to {last}")
        for bit in range(bits):
            order[first + bit] = f"{name}[{bit}]" if bits > 1 or name in ("scan_in", "scan_out") else name
    if not order or sorted(order) != list(range(len(order))):
        sys.exit(f"check_floorplan: {path}: no complete Ports table")
    return [order[position] for position in sorted(order)]


def flow_settings(names):
    """Settings as the flow resolves them, from ORFS's own variable printer."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={ROOT}/flow/config.mk"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    settings = dict(re.findall(r"^(\w+): ?(.*)$", output, re.M))
    missing = [name for name in names if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: the flow prints no value for {missing}")
    return settings


def read_facts(odb):
    with tempfile.TemporaryDirectory() as folder:
        facts = Path(folder) / "facts.json"
        env = dict(os.environ, CHECK_ODB=str(odb), CHECK_FACTS=str(facts))
        print(f"check_floorplan: reading {odb}")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/floorplan_facts.tcl")],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not facts.exists():
            sys.exit(f"check_floorplan: openroad failed on {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(facts.read_text())


def halo_of(path):
    text = Path(path).read_text()
    values = {key: float(value) for key, value in re.findall(r"^export (MACRO_ROWS_HALO_[XY]) = (\S+)", text, re.M)}
    if set(values) != {"MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"}:
        sys.exit(f"check_floorplan: {path} gives no macro halo")
    return values["MACRO_ROWS_HALO_X"], values["MACRO_ROWS_HALO_Y"]


def check_utilization(report, facts):
    unit = facts["units"]
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [cell for cell in facts["cells"] if not FILL_NAMES.match(cell[0])]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box, _ in cells)
    area += sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    percent = 100.0 * area / core_area
    report.result("utilization", percent <= UTILIZATION_MAX,
                  f"{percent:.1f}% of {core_area / unit ** 2:.0f} um2 (cells, taps and memories; at most {UTILIZATION_MAX}%)")


def check_keepouts(report, facts, halo):
    unit = facts["units"]
    halo_x, halo_y = round(halo[0] * unit), round(halo[1] * unit)
    zones = [(m["name"], [m["box"][0] - halo_x, m["box"][1] - halo_y, m["box"][2] + halo_x, m["box"][3] + halo_y])
             for m in facts["macros"]]
    inside = collections.Counter()
    for _, _, box, _ in facts["cells"]:
        for name, zone in zones:
            if overlaps(box, zone):
                inside[name] += 1
    rows = sum(1 for row in facts["rows"] for _, zone in zones if overlaps(row, zone))
    unplaced = sum(1 for cell in facts["cells"] if not cell[3])
    report.result("keep-outs", not inside and not rows and not unplaced,
                  f"{sum(inside.values())} cells and {rows} rows inside the {halo[0]} x {halo[1]} um memory halos"
                  f"{' ' + str(dict(inside)) if inside else ''}, {unplaced} cells unplaced")


def check_pins(report, facts, order):
    die = facts["die"]
    pins = [pin for pin in facts["pins"] if pin["name"] not in ("VDD", "VSS")]
    wrong = []
    for pin in pins:
        if pin["status"] not in ("FIRM", "LOCKED", "COVER") or not pin["boxes"]:
            wrong.append(f"{pin['name']} not fixed")
            continue
        if set(pin["layers"]) != {PIN_LAYER}:
            wrong.append(f"{pin['name']} on {pin['layers']}")
        if any(box[1] != die[1] for box in pin["boxes"]):
            wrong.append(f"{pin['name']} off the south edge")
    report.result("pin sides", not wrong, f"{len(pins)} pins on the south edge on {PIN_LAYER}" if not wrong
                  else f"{len(wrong)} pins wrong: {wrong[:5]}")
    placed = sorted((pin["boxes"][0][0], pin["name"]) for pin in pins if pin["boxes"])
    names = [name for _, name in placed]
    missing = sorted(set(order) - set(names))
    extra = sorted(set(names) - set(order))
    first = next((index for index, (a, b) in enumerate(zip(names, order)) if a != b), None)
    detail = f"{len(names)} pins west to east as the interface's Ports table"
    if missing or extra:
        detail = f"missing {missing[:5]}, not in the table {extra[:5]}"
    elif first is not None:
        detail = f"position {first} holds {names[first]}, the table has {order[first]}"
    report.result("pin order", not missing and not extra and first is None, detail)


def check_macros(report, facts):
    core = facts["core"]
    centre = (core[0] + core[2]) / 2
    by_name = {m["name"]: m for m in facts["macros"]}
    wrong = []
    for name, region in REGIONS.items():
        macro = by_name.get(name)
        if macro is None:
            wrong.append(f"{name} missing")
            continue
        box = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED"):
            wrong.append(f"{name} is {macro['status']}")
        middle = (box[0] + box[2]) / 2
        pins = "west" if macro["pin_x"] < middle else "east"
        towards = "east" if middle < centre else "west"
        if pins != region["pins"] or pins != towards:
            wrong.append(f"{name} ({macro['orient']}) has its pins to the {pins}")
        gaps = (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                ("east", core[2] - box[2]), ("north", core[3] - box[3]))
        touching = {side for side, gap in gaps if 0 <= gap < EDGE_SLACK_DBU}
        if not region["edges"] <= touching:
            wrong.append(f"{name} touches {sorted(touching)}, not {sorted(region['edges'])}")
        if region.get("half") == "south" and middle > (core[1] + core[3]) / 2 and box[3] > (core[1] + core[3]) / 2:
            wrong.append(f"{name} is not in the south half")
        above = by_name.get(region.get("under"))
        if above and (box[3] > above["box"][1] or box[2] != above["box"][2]):
            wrong.append(f"{name} is not under {region['under']} at its east side")
    for index, first in enumerate(facts["macros"]):
        for second in facts["macros"][index + 1:]:
            if overlaps(first["box"], second["box"]):
                wrong.append(f"{first['name']} overlaps {second['name']}")
    extra = sorted(set(by_name) - set(REGIONS))
    if extra:
        wrong.append(f"unplanned macros {extra}")
    report.result("macro orientation", not wrong,
                  f"{len(REGIONS)} memories in their regions, pins facing the core" if not wrong else "; ".join(wrong))


def check_layers(report, facts, settings):
    wrong = []
    lowest, highest = facts["routing_layers"]
    for name, value in [("database", lowest), ("database", highest),
                        ("MIN_ROUTING_LAYER", settings["MIN_ROUTING_LAYER"]),
                        ("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"]),
                        ("MIN_CLK_ROUTING_LAYER", settings["MIN_CLK_ROUTING_LAYER"])]:
        if value not in SIGNAL_LAYERS:
            wrong.append(f"{name} routes on {value}")
    above = sorted(set(facts["signal_layers"]) - set(SIGNAL_LAYERS))
    if above:
        wrong.append(f"signal wires on {above}")
    straps = sorted(set(facts["supply_layers"]) - SUPPLY_STRAP_LAYERS)
    if straps:
        wrong.append(f"supply straps on {straps}")
    report.result("routing layers", not wrong,
                  f"signals on {lowest} to {highest} (flow {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}), "
                  f"supply straps on {sorted(set(facts['supply_layers']) & SUPPLY_STRAP_LAYERS)}" if not wrong else "; ".join(wrong))


def check_scan(report, facts, allow_unstitched):
    flops = facts["flops"]
    plain = [flop["name"] for flop in flops if not flop["master"].startswith("SDF")]
    unenabled = [flop["name"] for flop in flops if flop["master"].startswith("SDF") and flop["se_from"] != "port:scan_en"]
    report.result("scan flops", not plain and not unenabled,
                  f"{len(flops)} scan flops, scan enable on scan_en" if not plain and not unenabled
                  else f"{len(plain)} plain flops {plain[:3]}, {len(unenabled)} scan enables off scan_en {unenabled[:3]}")

    open_inputs = [flop["name"] for flop in flops if flop["master"].startswith("SDF") and not flop["si_from"]]
    if open_inputs:
        report.result("scan chains", False, f"not stitched yet: {len(open_inputs)} of {len(flops)} scan inputs are open",
                      allowed=allow_unstitched)
        return

    following = collections.defaultdict(list)
    for flop in flops:
        following[flop["si_from"]].append(flop)
    ends = {pin["name"]: pin["from"] for pin in facts["pins"] if pin["name"].startswith("scan_out")}
    wrong = []
    seen = set()
    for chain in range(CHAINS):
        link = f"port:scan_in[{chain}]"
        length = 0
        clock = f"port:{'clk_reg' if chain == REGISTER_CHAIN else 'clk_core'}"
        while len(following[link]) == 1:
            flop = following[link][0]
            if flop["name"] in seen:
                wrong.append(f"chain {chain} loops at {flop['name']}")
                break
            seen.add(flop["name"])
            if flop["clock"] != clock:
                wrong.append(f"chain {chain} holds {flop['name']} on {flop['clock'] or 'no clock'}")
            link = f"flop:{flop['name']}"
            length += 1
        if len(following[link]) > 1:
            wrong.append(f"chain {chain} forks after {link}")
        if ends.get(f"scan_out[{chain}]") != link or not length:
            wrong.append(f"chain {chain} ends at {link}, scan_out[{chain}] comes from {ends.get(f'scan_out[{chain}]') or 'nothing'}")
        if re.search(r"sync.*stage_q\\?\[0\\?\]", link):
            wrong.append(f"chain {chain} ends on the synchronizer stage {link}")
    stray = len(flops) - len(seen)
    if stray:
        wrong.append(f"{stray} scan flops on no chain")
    report.result("scan chains", not wrong, f"{CHAINS} chains hold all {len(flops)} scan flops" if not wrong else "; ".join(wrong[:6]))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed sac database to the floorplan and scan targets.")
    parser.add_argument("--odb", default=str(ROOT / "build/sac/results/asap7/sac/base/3_place.odb"))
    parser.add_argument("--floorplan", default=str(ROOT / "build/sac/floorplan/floorplan.mk"),
                        help="the generated floorplan settings, for the memory halo")
    parser.add_argument("--interface", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="report open scan inputs as a failure that does not fail the run")
    args = parser.parse_args()

    for path in (args.odb, args.floorplan, args.interface):
        if not Path(path).exists():
            sys.exit(f"check_floorplan: {path} does not exist")
    order = read_port_order(args.interface)
    halo = halo_of(args.floorplan)
    print("check_floorplan: reading the flow settings")
    settings = flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"])
    facts = read_facts(args.odb)

    report = Report()
    check_utilization(report, facts)
    check_keepouts(report, facts, halo)
    check_pins(report, facts, order)
    check_macros(report, facts)
    check_layers(report, facts, settings)
    check_scan(report, facts, args.allow_unstitched)

    if report.failures:
        print(f"check_floorplan: FAILED, {report.failures} checks failed")
        sys.exit(1)
    if report.allowed:
        print(f"check_floorplan: PASSED with {report.allowed} allowed failure: the scan chains are not stitched yet")
    else:
        print("check_floorplan: PASSED")


if __name__ == "__main__":
    main()
