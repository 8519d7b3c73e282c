#!/usr/bin/env python3
"""Register port unit test"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MODULES = {
    "sac_sync": ["sac_sync.sv"],
    "sac_reset_sync": ["sac_reset_sync.sv"],
    "sac_clock_gate": ["sac_clock_gate.sv"],
    "sac_regport": ["sac_regport.sv", "sac_sync.sv"],
    "sac_config": ["sac_config.sv", "sac_sync.sv"],
    "sac_ram_64x256": ["sac_ram_64x256.sv", "sac_clock_gate.sv"],
    "sac_ram_256x32": ["sac_ram_256x32.sv", "sac_clock_gate.sv"],
    "sac_regfile_64x64": ["sac_regfile_64x64.sv", "sac_clock_gate.sv"],
}

SOURCES = sorted({name for files in MODULES.values() for name in files})

MODELS = ["fakeram7_64x256.sv", "fakeram7_256x32.sv", "fakeregfile_64x64.sv", "ICGx1_ASAP7_75t_R.sv"]

LIBERTY = [
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeram7_64x256.lib",
    "fakeram7_256x32.lib",
    "fakeregfile_64x64.lib",
]


def step(message):
    print(f"[run_regport] {message}", flush=True)


def run(command, log, timeout):
    """Run a command into a log file and return its exit code."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {timeout} s\n")
            return -1
    return result.returncode


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise RuntimeError(f"{name} not found")
    return path


def lint(rtl, models, build):
    failures = 0
    sources = [str(rtl / name) for name in SOURCES] + [str(models / m) for m in MODELS]
    for module in list(MODULES) + [Path(m).stem for m in MODELS]:
        log = build / f"lint_{module}.log"
        code = run(["verilator", "--lint-only", "-Wall", "--top-module", module] + sources, log, 120)
        warnings = [line for line in log.read_text().splitlines() if line.startswith("%")]
        if code != 0 or warnings:
            step(f"lint {module}: FAIL ({len(warnings)} messages, see {log})")
            failures += 1
        else:
            step(f"lint {module}: clean")
    return failures


def synthesize(rtl, build):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise RuntimeError("FLOW_HOME is not set, so the kit's Liberty views cannot be read")
    library = Path(flow) / "platforms" / "asap7" / "lib" / "NLDM"
    failures = 0
    for module, files in MODULES.items():
        commands = []
        for name in LIBERTY:
            view = library / name
            if not view.exists():
                raise RuntimeError(f"missing Liberty view {view}")
            commands.append(f"read_liberty -lib {view}")
        sources = " ".join(str(rtl / f) for f in files)
        commands.append(f"read_slang {sources} --top {module}")
        commands.append(f"synth -top {module}")
        commands.append("stat")
        log = build / f"synth_{module}.log"
        code = run(["yosys", "-p", "; ".join(commands)], log, 300)
        text = log.read_text()
        problems = [line for line in text.splitlines() if line.startswith(("Warning:", "ERROR:"))]
        latches = re.findall(r"\$_DLATCH", text)
        match = re.findall(r"^\s+(\d+) cells$", text, re.MULTILINE)
        if code != 0 or problems or latches or not match:
            step(f"synth {module}: FAIL (see {log})")
            failures += 1
        else:
            step(f"synth {module}: {match[-1]} cells")
    return failures


def simulate(rtl, models, build, seeds, bench):
    sources = [str(bench)] + [str(rtl / name) for name in SOURCES] + [str(models / m) for m in MODELS]
    objects = build / "obj"
    step("building the testbench with Verilator")
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "sac_regport_tb", "-Mdir", str(objects), "-o", "sim", "-j", "4",
    ] + sources
    if run(command, build / "build.log", 1200) != 0:
        step(f"build: FAIL (see {build / 'build.log'})")
        return 1
    failures = 0
    for seed in seeds:
        step(f"simulating seed {seed}")
        log = build / f"sim_{seed}.log"
        with open(log, "w") as handle:
            process = subprocess.Popen([str(objects / "sim"), f"+seed={seed}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            verdict = None
            errors = 0
            for line in process.stdout:
                handle.write(line)
                if line.startswith("[regport]") or line.startswith("ERROR") or line.startswith("FIGURE"):
                    print(f"  {line.rstrip()}", flush=True)
                if line.startswith("ERROR"):
                    errors += 1
                if line.strip() == "PASS" or line.startswith("FAIL"):
                    verdict = line.strip()
            code = process.wait(timeout=1800)
        if code != 0 or verdict != "PASS" or errors:
            step(f"seed {seed}: FAIL ({verdict or 'no verdict'}, exit {code})")
            failures += 1
        else:
            step(f"seed {seed}: pass")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to test")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "regport", help="scratch folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--skip-synth", action="store_true", help="leave out the synthesis step")
    arguments = parser.parse_args()

    rtl = arguments.rtl.resolve()
    models = rtl / "models"
    bench = Path(__file__).resolve().parent / "sac_regport_tb.sv"
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    failures = 0
    try:
        for tool in ("verilator", "yosys"):
            step(f"using {need_tool(tool)}")
        for path in [rtl / name for name in SOURCES] + [models / name for name in MODELS]:
            if not path.exists():
                raise RuntimeError(f"missing {path}")
        failures += lint(rtl, models, build)
        if not arguments.skip_synth:
            failures += synthesize(rtl, build)
        failures += simulate(rtl, models, build, arguments.seeds, bench)
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        step(f"cannot run: {error}")
        failures += 1

    print("PASS" if failures == 0 else f"FAIL: {failures} failing steps", flush=True)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
