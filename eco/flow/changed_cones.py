#!/usr/bin/env python3
"""Changed register cones between two syntheses"""

import argparse
import collections
import concurrent.futures
import hashlib
import itertools
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan_flush"))

import cell_models  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
BUFFER = re.compile(r"^(BUF|HB)")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
BLOCKS = 64
PROOF_PART = 2000


class ConeError(Exception):
    pass


def step(message):
    print(f"[changed_cones] {message}", flush=True)


def bit_key(bit):
    return bit if isinstance(bit, int) else f"c{bit}"


# Flatten a netlist to JSON
# The kept modules carry keep_hierarchy, which flatten obeys, so it is taken
# off first. Names keep the layout's separator.
def flatten(netlist, liberty, output):
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [
        f"read_verilog {netlist}",
        "hierarchy -top sac",
        "setattr -mod -unset keep_hierarchy A:keep_hierarchy",
        "scratchpad -set flatten.separator /",
        "flatten",
        f"write_json {output}",
    ]
    log = output.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise ConeError(f"yosys failed on {netlist}, see {log}")


# Compile a Liberty function for whole words of patterns
def word_function(cell):
    order = sorted(cell.inputs)

    def text(tree):
        kind = tree[0]
        if kind == "name":
            return f"v[{order.index(tree[1])}]"
        if kind == "constant":
            return "m" if tree[1] else "0"
        if kind == "not":
            return f"(m ^ {text(tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(tree[1])} {operator} {text(tree[2])})"

    return {pin: eval(f"lambda v, m: {text(tree)}") for pin, tree in cell.outputs.items()}


class Design:
    """Flat netlist with a structural signature and a simulated value of every bit."""

    def __init__(self, path):
        data = json.loads(path.read_text())
        modules = data["modules"]
        top = modules["sac"]
        self.directions = {name: {pin: port["direction"] for pin, port in module["ports"].items()}
                           for name, module in modules.items() if name != "sac"}
        self.cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
        self.ports = top["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, pin, index)
        self.net_names = {}
        for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.net_names:
                    self.net_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell["type"]):
                key = FLOP_SUFFIX.sub("", name)
                if key in self.registers:
                    raise ConeError(f"registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        self.structures = {}
        self.values = {}

    def direction(self, cell, pin):
        directions = self.directions.get(cell["type"])
        if directions is None or pin not in directions:
            raise ConeError(f"no direction for pin {pin} of cell type {cell['type']}")
        return directions[pin]

    def inputs(self, cell):
        return sorted((pin, bits) for pin, bits in cell["connections"].items()
                      if self.direction(cell, pin) == "input")

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if SEQUENTIAL.match(cell_type):
            return "register"
        if MACRO.match(cell_type):
            return "macro"
        return "gate"

    def leaf(self, bit):
        """Return the leaf that a bit stands for, or None if a gate drives it."""
        if isinstance(bit, str):
            return ("constant", bit)
        driver = self.drivers.get(bit)
        if driver is None:
            return ("undriven",)
        if driver[0] == "port":
            return driver
        _, name, pin, index = driver
        kind = self.kind(name)
        if kind == "register":
            return ("register", FLOP_SUFFIX.sub("", name), pin)
        if kind == "macro":
            return ("macro", name, pin, index)
        return None

    # Visit the cone of a bit, inputs first
    # Iterative, since adder cones run deep; leaf_value gives each leaf's
    # result and gate_value each gate output's from its input results.
    def evaluate(self, bit, memo, leaf_value, gate_value):
        stack = [(bit, False)]
        while stack:
            current, ready = stack.pop()
            key = bit_key(current)
            if key in memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[key] = leaf_value(leaf)
                continue
            _, name, pin, _ = self.drivers[current]
            cell = self.cells[name]
            if ready:
                memo[key] = gate_value(cell, pin, [[memo[bit_key(b)] for b in bits] for _, bits in self.inputs(cell)])
                continue
            stack.append((current, True))
            for _, bits in self.inputs(cell):
                stack.extend((b, False) for b in bits if bit_key(b) not in memo)
        return memo[bit_key(bit)]

    # Sign each bit by its structure
    # A gate's signature covers its type, output pin and the signatures of
    # its inputs by pin name, down to register outputs, ports, macro pins and
    # constants.
    def structure(self, bit):
        def leaf_value(leaf):
            return hashlib.sha1(repr(leaf).encode()).hexdigest()

        def gate_value(cell, pin, inputs):
            parts = [cell["type"], pin] + [",".join(values) for values in inputs]
            return hashlib.sha1("|".join(parts).encode()).hexdigest()

        return self.evaluate(bit, self.structures, leaf_value, gate_value)

    def simulate(self, bit, leaf_words, functions):
        def gate_value(cell, pin, inputs):
            return functions[cell["type"]][pin]([values[0] for values in inputs], MASK)

        return self.evaluate(bit, self.values, leaf_words, gate_value)

    def cone(self, bits, stop=lambda bit: False):
        """Return the gates between the given bits and their leaves or stop bits."""
        gates = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if self.leaf(bit) is not None or stop(bit):
                continue
            name = self.drivers[bit][1]
            if name in gates:
                continue
            gates.add(name)
            for _, input_bits in self.inputs(self.cells[name]):
                stack.extend(input_bits)
        return gates


class LeafWords:
    """The same random patterns for the same leaf in both designs."""

    def __init__(self, seed=20261223):
        self.random = random.Random(seed)
        self.words = {}
        self.densities = {}

    # Draw dense and sparse patterns by bus
    # The patterns come in blocks, and each block gives every bit of a bus
    # the same density: half, one in sixteen or fifteen in sixteen. Decodes
    # of wide fields such as addresses are then hit.
    def __call__(self, leaf):
        if leaf[0] == "constant":
            return MASK if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        if leaf not in self.words:
            group = re.sub(r"\[\d+\]", "", str(leaf[1])) + str(leaf[2:3])
            if group not in self.densities:
                self.densities[group] = [self.random.randrange(3) for _ in range(BLOCKS)]
            draw = self.random.getrandbits
            size = PATTERNS // BLOCKS
            word = 0
            for block, density in enumerate(self.densities[group]):
                if density == 0:
                    bits = draw(size)
                elif density == 1:
                    bits = draw(size) & draw(size) & draw(size) & draw(size)
                else:
                    bits = draw(size) | draw(size) | draw(size) | draw(size)
                word |= bits << (block * size)
            self.words[leaf] = word
        return self.words[leaf]


class Prover:
    """Equivalence of pairs of bits by SAT sweeping in ABC, the registers cut."""

    def __init__(self, old, new, liberty, work, jobs):
        self.old, self.new = old, new
        self.jobs = jobs
        self.liberty = liberty
        self.work = work
        self.runs = 0

    # Collect the gates of a cone down to the leaves
    def gather(self, design, targets):
        leaves = {}
        cells = {}
        stack = list(targets)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            leaf = design.leaf(bit)
            if leaf is not None:
                leaves.setdefault(leaf, bit)
                continue
            name = design.drivers[bit][1]
            if name not in cells:
                cells[name] = design.cells[name]
                for _, input_bits in design.inputs(design.cells[name]):
                    stack.extend(input_bits)
        return leaves, cells

    # Write the miter of a part
    # Both cones go into one module. Each leaf is one input, and each pair
    # gives an output that is the difference of its two bits.
    def write(self, pairs, source):
        old_leaves, old_cells = self.gather(self.old, [o for o, _ in pairs])
        new_leaves, new_cells = self.gather(self.new, [n for _, n in pairs])
        offset = 1 + max(b for b in self.old.drivers if isinstance(b, int))
        leaf_bits = {}
        fresh = itertools.count(offset + 2 + max(b for b in self.new.drivers if isinstance(b, int)))

        def old_bit(bit):
            return bit

        def new_bit(bit):
            if isinstance(bit, str):
                return bit
            leaf = self.new.leaf(bit)
            if leaf is not None and leaf in leaf_bits:
                return leaf_bits[leaf]
            return bit + offset

        ports, cells = {}, {}
        for leaf, bit in old_leaves.items():
            leaf_bits[leaf] = bit
        for leaf, bit in new_leaves.items():
            leaf_bits.setdefault(leaf, bit + offset)
        for index, (leaf, bit) in enumerate(sorted(leaf_bits.items(), key=repr)):
            ports[f"leaf_{index}"] = {"direction": "input", "bits": [bit]}
        for prefix, design, found, remap in (("old", self.old, old_cells, old_bit), ("new", self.new, new_cells, new_bit)):
            for index, cell in enumerate(found.values()):
                cells[f"${prefix}_{index}"] = {
                    "type": cell["type"], "port_directions": design.directions[cell["type"]],
                    "connections": {pin: [remap(b) for b in bits] for pin, bits in cell["connections"].items()}}
        for index, (old, new) in enumerate(pairs):
            output = next(fresh)
            cells[f"$difference_{index}"] = {"type": "$_XOR_", "connections": {"A": [old_bit(old)], "B": [new_bit(new)],
                                             "Y": [output]},
                                             "port_directions": {"A": "input", "B": "input", "Y": "output"}}
            ports[f"difference_{index}"] = {"direction": "output", "bits": [output]}
        netnames = {name: {"bits": port["bits"]} for name, port in ports.items()}
        source.write_text(json.dumps({"modules": {"miter": {"ports": ports, "cells": cells, "netnames": netnames}}}))

    # Prove one part
    # SAT sweeping merges every pair of nodes it proves equal, so a
    # difference that ends as constant zero is proved. One that does not is
    # taken as a change.
    def part(self, number, pairs):
        source = self.work / f"proof_{self.runs}_{number}.json"
        self.write(pairs, source)
        aiger = source.with_suffix(".aig")
        script = [f"read_liberty -ignore_miss_func {path}" for path in self.liberty
                  if "_SEQ_" not in path.name and not MACRO.match(path.name)]
        script += [f"read_json {source}", "hierarchy -top miter", "flatten -noscopeinfo", "techmap", "opt_clean",
                   "aigmap", f"write_aiger -map {source.with_suffix('.map')} {aiger}"]
        log = source.with_suffix(".log")
        with open(log, "w") as handle:
            if subprocess.run(["yosys", "-p", "; ".join(script)], stdout=handle, stderr=subprocess.STDOUT).returncode:
                raise ConeError(f"yosys failed on the miter, see {log}")
            swept = source.with_suffix(".blif")
            command = f"read_aiger {aiger}; strash; fraig -C 20000; write_blif {swept}"
            if subprocess.run(["yosys-abc", "-c", command], stdout=handle, stderr=subprocess.STDOUT).returncode:
                raise ConeError(f"ABC failed on the miter, see {log}")
        # Pair the swept outputs, in order, with the miter's
        names = {}
        for line in source.with_suffix(".map").read_text().splitlines():
            fields = line.split()
            if fields[0] == "output":
                names[int(fields[1])] = fields[3]
        if sorted(names) != list(range(len(pairs))):
            raise ConeError(f"the miter has {len(names)} outputs for {len(pairs)} pairs, see {log}")
        text = swept.read_text().replace("\\\n", " ")
        outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
        zero = set()
        for signals, cover in re.findall(r"^\.names ([^\n]*)\n((?:[ 01-]+\n)*)", text, re.M):
            signals = signals.split()
            if len(signals) == 1 and cover.strip() in ("", "0"):
                zero.add(signals[0])
        proved = {int(names[index].split("_")[1]) for index, output in enumerate(outputs) if output in zero}
        return proved

    # Prove the pairs in parts side by side
    def prove_all(self, pairs):
        """Return the indices of the pairs (old bit, new bit) that are proved equal."""
        if not pairs:
            return set()
        self.runs += 1
        started = time.monotonic()
        size = max(1, min(PROOF_PART, -(-len(pairs) // self.jobs)))
        parts = [list(range(first, min(first + size, len(pairs)))) for first in range(0, len(pairs), size)]
        proved = set()
        with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
            futures = [pool.submit(self.part, number, [pairs[index] for index in part])
                       for number, part in enumerate(parts)]
            for part, future in zip(parts, futures):
                proved |= {part[position] for position in future.result()}
        step(f"proof {self.runs}: {len(proved)} of {len(pairs)} pairs equal, {len(parts)} parts "
             f"({time.monotonic() - started:.0f} s)")
        return proved


def compare(old, new, prover, functions, leaf_words):
    """Return the changed, new and removed registers and the changed outputs and macro pins."""
    for design in (old, new):
        for bit in design.drivers:
            design.simulate(bit, leaf_words, functions)

    # Compare the register inputs by structure, then by simulation
    changed, added, unsure = [], [], []
    for key, name in sorted(new.registers.items()):
        if key not in old.registers:
            added.append(key)
            continue
        old_cell, new_cell = old.cells[old.registers[key]], new.cells[name]
        pins = [pin for pin, _ in new.inputs(new_cell) if pin != "CLK"]
        if old_cell["type"] != new_cell["type"] or pins != [pin for pin, _ in old.inputs(old_cell) if pin != "CLK"]:
            changed.append(key)
            continue
        if old.leaf(old_cell["connections"]["CLK"][0]) != new.leaf(new_cell["connections"]["CLK"][0]):
            raise ConeError(f"register {key} changes its clock")
        for pin in pins:
            old_bit, new_bit = old_cell["connections"][pin][0], new_cell["connections"][pin][0]
            if old.structure(old_bit) == new.structure(new_bit):
                continue
            if old.values[bit_key(old_bit)] != new.values[bit_key(new_bit)]:
                changed.append(key)
                break
            unsure.append((key, old_bit, new_bit))
    removed = sorted(set(old.registers) - set(new.registers))
    step(f"{len(changed)} registers differ in simulation, {len(unsure)} register inputs to prove")

    # Prove the inputs that simulate alike
    proved = prover.prove_all([(old_bit, new_bit) for _, old_bit, new_bit in unsure])
    for index, (key, _, _) in enumerate(unsure):
        if index not in proved and key not in changed:
            changed.append(key)
    changed.sort()

    # Stop on a changed output or macro input, which the stage does not handle
    others = []
    for port, entry in new.ports.items():
        if entry["direction"] == "output":
            old_port = old.ports.get(port)
            if old_port is None or [old.values[bit_key(b)] for b in old_port["bits"]] != \
                    [new.values[bit_key(b)] for b in entry["bits"]]:
                others.append(f"output {port}")
    for name, cell in new.cells.items():
        if MACRO.match(cell["type"]):
            old_cell = old.cells.get(name)
            if old_cell is None or any([old.values[bit_key(b)] for b in old_cell["connections"][pin]] !=
                                       [new.values[bit_key(b)] for b in bits] for pin, bits in new.inputs(cell)):
                others.append(f"macro {name}")
    return changed, added, removed, others


def reuse_map(old, new, prover, d_bits):
    """Return the release's bit to use for each new bit of the changed cones that the release already has."""
    by_structure, by_value = {}, {}
    for bit, driver in old.drivers.items():
        if driver[0] != "cell" or old.kind(driver[1]) != "gate" or BUFFER.match(old.cells[driver[1]]["type"]):
            continue
        by_structure.setdefault(old.structure(bit), bit)
        value = old.values[bit_key(bit)]
        if 16 <= bin(value).count("1") <= PATTERNS - 16:
            by_value.setdefault(value, []).append(bit)

    def same_module(candidates, bit):
        module = new.drivers[bit][1].split("/")[0]
        return sorted(candidates, key=lambda o: (old.drivers[o][1].split("/")[0] != module, o))[0]

    # Take bits of the same structure at once, and prove those of the same value
    # The search runs from the register inputs down, so the bits nearest the
    # registers are taken first and their cones are not copied.
    reuse, refused = {}, set()
    while True:
        candidates = {}

        def stop(bit):
            return bit in reuse

        for bit in sorted({b for gate in new.cone(d_bits, stop) for _, bits in new.inputs(new.cells[gate]) for b in bits
                           if isinstance(b, int)} | set(b for b in d_bits if isinstance(b, int))):
            if bit in reuse or bit in refused or new.leaf(bit) is not None:
                continue
            structure = new.structure(bit)
            if structure in by_structure:
                reuse[bit] = by_structure[structure]
            elif new.values[bit_key(bit)] in by_value:
                candidates[bit] = same_module(by_value[new.values[bit_key(bit)]], bit)
        candidates = {bit: old_bit for bit, old_bit in candidates.items() if bit not in reuse}
        if not candidates:
            return reuse
        pairs = sorted(candidates.items())
        proved = prover.prove_all([(old_bit, bit) for bit, old_bit in pairs])
        for index, (bit, old_bit) in enumerate(pairs):
            if index in proved:
                reuse[bit] = old_bit
            else:
                refused.add(bit)
        step(f"{len(reuse)} bits of the changed cones taken from the release, {len(refused)} refused")


def write_patch(path, old, new, changed, added, reuse, prefix):
    """Write the cells, nets and registers that the stage copies into the layout."""
    registers = changed + added
    d_bits = {}
    for key in registers:
        cell = new.cells[new.registers[key]]
        pins = {pin for pin, _ in new.inputs(cell)}
        if not cell["type"].startswith("DFF") or pins != {"D", "CLK"}:
            raise ConeError(f"register {new.registers[key]} is a {cell['type']}; only plain flops can be copied")
        clock = new.leaf(cell["connections"]["CLK"][0])
        if key not in old.registers and (clock is None or clock[0] != "port"):
            raise ConeError(f"new register {key} takes its clock from {clock or 'a gate'}, not from a port")
        d_bits[key] = cell["connections"]["D"][0]
    gates = new.cone(d_bits.values(), lambda bit: bit in reuse)

    # Name every net of the copy
    nets = {}
    leaves = []

    def copy_name(name):
        path_name, _, local = name.rpartition("/")
        return f"{path_name}/{prefix}{local}" if path_name else f"{prefix}{local}"

    def net(bit):
        if bit in nets:
            return nets[bit]
        leaf = new.leaf(bit)
        if leaf is not None and leaf[0] in ("constant", "undriven"):
            raise ConeError(f"a copied cell reads {leaf[0]} {bit}; synthesis ties constants with cells")
        name = f"{prefix}leaf_{len(leaves)}"
        if bit in reuse:
            _, driver, pin, _ = old.drivers[reuse[bit]]
            leaves.append(f"leaf {name} pin {driver} {pin}")
        elif leaf is None or (leaf[0] == "register" and leaf[1] not in old.registers):
            name = copy_name(new.net_names.get(bit, f"_{bit}_"))
        elif leaf[0] == "register":
            leaves.append(f"leaf {name} pin {old.registers[leaf[1]]} {leaf[2]}")
        elif leaf[0] == "port":
            width = len(new.ports[leaf[1]]["bits"])
            leaves.append(f"leaf {name} port {leaf[1] if width == 1 else f'{leaf[1]}[{leaf[2]}]'}")
        else:
            bits = new.cells[leaf[1]]["connections"][leaf[2]]
            leaves.append(f"leaf {name} pin {leaf[1]} {leaf[2] if len(bits) == 1 else f'{leaf[2]}[{leaf[3]}]'}")
        nets[bit] = name
        return name

    lines = []
    for name in sorted(gates):
        cell = new.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                raise ConeError(f"cell {name} has a bus pin {pin}")
            pins += [pin, net(bits[0])]
        lines.append(f"cell {copy_name(name)} {cell['type']} {' '.join(pins)}")
    for key in registers:
        name = new.registers[key]
        cell = new.cells[name]
        if key in old.registers:
            lines.append(f"register {old.registers[key]} changed {cell['type']} D {net(d_bits[key])}")
        else:
            clock = new.leaf(cell["connections"]["CLK"][0])[1]
            lines.append(f"register {name} new {cell['type']} D {net(d_bits[key])} "
                         f"QN {net(cell['connections']['QN'][0])} CLK {clock}")
    with open(path, "w") as handle:
        handle.write("# Changed cones, written by eco/flow/changed_cones.py\n")
        for line in leaves + lines:
            handle.write(line + "\n")
    return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True, help="the frozen release's synthesized netlist")
    parser.add_argument("--new", type=Path, required=True, help="the changed design's synthesized netlist")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--work", type=Path, required=True, help="folder for the flat netlists and proofs")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--patch", type=Path, help="cells, nets and registers to copy into the layout")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the copied cells and nets")
    parser.add_argument("--jobs", type=int, default=4, help="proofs run side by side")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        designs = []
        for label, netlist in (("old", arguments.old), ("new", arguments.new)):
            output = arguments.work / f"{label}.json"
            step(f"flattening {netlist}")
            flatten(netlist, arguments.liberty, output)
            designs.append(Design(output))
            step(f"{label}: {len(designs[-1].cells)} cells, {len(designs[-1].registers)} registers")
        old, new = designs

        # Read the cell functions
        types = {cell["type"] for design in designs for name, cell in design.cells.items() if design.kind(name) == "gate"}
        cells = cell_models.read_cells([path for path in arguments.liberty if path.exists()], types)
        missing = types - set(cells)
        if missing:
            raise ConeError(f"no Liberty function for {', '.join(sorted(missing))}")
        functions = {name: word_function(cell) for name, cell in cells.items()}

        # Compare every register's cone
        prover = Prover(old, new, arguments.liberty, arguments.work, arguments.jobs)
        changed, added, removed, others = compare(old, new, prover, functions, LeafWords())
        step(f"{len(changed)} changed registers, {len(added)} new, {len(removed)} removed")
        if others:
            raise ConeError(f"cones of {len(others)} outputs or macro pins changed: {', '.join(others[:10])}")
        if removed:
            raise ConeError(f"registers missing from the new synthesis: {', '.join(removed[:10])}")

        # Find the parts of the changed cones that the release has
        d_bits = [new.cells[new.registers[key]]["connections"]["D"][0] for key in changed + added]
        reuse = reuse_map(old, new, prover, d_bits)

        # Report the registers and their cones
        sizes = {key: len(new.cone([new.cells[new.registers[key]]["connections"]["D"][0]], lambda bit: bit in reuse))
                 for key in changed + added}
        gates, leaves = set(), []
        if arguments.patch:
            arguments.patch.parent.mkdir(parents=True, exist_ok=True)
            gates, leaves = write_patch(arguments.patch, old, new, changed, added, reuse, arguments.prefix)
            step(f"wrote {arguments.patch}: {len(gates)} gates, {len(changed) + len(added)} registers, "
                 f"{len(leaves)} leaf nets")
        usage = collections.Counter(new.cells[name]["type"] for name in gates)
        lines = [
            "Changed register cones",
            f"old netlist: {arguments.old}",
            f"new netlist: {arguments.new}",
            f"registers compared: {len(set(old.registers) & set(new.registers))}",
            f"changed registers: {len(changed)}",
            f"new registers: {len(added)}",
            f"removed registers: {len(removed)}",
            f"gates to copy: {len(gates)}",
            f"bits taken from the release: {len(reuse)}",
            f"leaf nets: {len(leaves)}",
            f"proofs: {prover.runs}",
            f"run time: {time.monotonic() - started:.0f} s",
            "",
            "register  state  gates copied for its cone",
        ]
        for key in changed + added:
            lines.append(f"{new.registers[key]}  {'changed' if key in changed else 'new'}  {sizes[key]}")
        lines += ["", "copied cells by type"]
        lines += [f"{cell_type}  {count}" for cell_type, count in sorted(usage.items())]
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
        step(f"wrote {arguments.report}")
        for line in lines[3:12]:
            step(line)
    except (ConeError, OSError, json.JSONDecodeError, cell_models.LibertyError) as error:
        print(f"[changed_cones] FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
