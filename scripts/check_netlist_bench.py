#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from cell_models import CLOCK_GATE

ROOT = Path(__file__).resolve().parent.parent
CASES = ["workload", "matrix_programs"]
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Each mutation swaps the D inputs of two operand flops in the column pass of one transform.
MUTATIONS = {
    "drift": ("drift_transform.column_pass.operands[0][20]", "drift_transform.column_pass.operands[0][21]"),
    "error": ("error_transform.column_pass.operands[0][14]", "error_transform.column_pass.operands[0][15]"),
}


def fail(message):
    print(f"NETLIST BENCH FAIL {message}")
    sys.exit(1)


# A timeout stops the whole process group, since Verilator leaves its make and compiler jobs running otherwise.
def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as file:
        process = subprocess.Popen(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - started


def mutate(netlist, mutated, flops):
    lines = netlist.read_text().splitlines(keepends=True)
    found = {}
    instance = None
    for number, line in enumerate(lines):
        start = re.match(r"\s*sg13g2_\w+\s+\\?(\S+?)(\$\S*)?\s+\($", line)
        if start:
            instance = start.group(1) if start.group(1) in flops else None
            continue
        pin = re.match(r"(\s*\.D\()(.*)(\),?\s*)$", line)
        if instance and pin:
            found[instance] = (number, pin)
            instance = None
    missing = [flop for flop in flops if flop not in found]
    if missing:
        fail(f"cannot mutate, no flop {missing[0]} with a D pin in {netlist}")
    (first_line, first_pin), (second_line, second_pin) = (found[flop] for flop in flops)
    if first_pin.group(2).strip() == second_pin.group(2).strip():
        fail(f"cannot mutate, {flops[0]} and {flops[1]} share the D net {first_pin.group(2).strip()}")
    lines[first_line] = first_pin.group(1) + second_pin.group(2) + first_pin.group(3)
    lines[second_line] = second_pin.group(1) + first_pin.group(2) + second_pin.group(3)
    mutated.write_text("".join(lines))
    print(f"mutated netlist {mutated}: D of {flops[0]} is {second_pin.group(2).strip()}, "
          f"D of {flops[1]} is {first_pin.group(2).strip()}")


def main():
    parser = argparse.ArgumentParser(description="Top-level bench on the synthesized gate netlist in Verilator.")
    parser.add_argument("--netlist", default="build/helvetios_rq/synth.v")
    parser.add_argument("--cases", nargs="+", default=CASES, help="case names in tests/cases or case folders")
    parser.add_argument("--build", default="build/netlist_bench")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each case")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), help="run on a copy of the netlist with a swapped pair of D inputs")
    args = parser.parse_args()

    # TOOLS AND INPUTS
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / CELL_LIBERTY
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    # The kit's SRAM models are read where they lie, as in the RTL bench. FUNCTIONAL selects them without timing checks.
    macro_models = [sram / f"{macro}.v" for macro in design["macros"]]
    macro_models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    bench_files = [ROOT / path for path in bench["files"]]
    netlist = ROOT / args.netlist
    for needed in [netlist, liberty] + macro_models + bench_files:
        if not needed.is_file():
            fail(f"missing {needed}")

    cases = []
    for case in args.cases:
        folder = Path(case) if "/" in case else ROOT / "tests" / "cases" / case
        folder = folder if folder.is_absolute() else ROOT / folder
        if not (folder / "input.hex").is_file():
            fail(f"missing case {folder}")
        plusargs = [f"+test={folder.name}"]
        for entry in bench.get("plusargs", []):
            words = entry.split()
            if f"+test={folder.name}" in words:
                plusargs = words
        cases.append((folder.name, folder.parent, plusargs))

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    if args.mutate:
        mutated = build / f"synth_mutated_{args.mutate}.v"
        mutate(netlist, mutated, MUTATIONS[args.mutate])
        netlist = mutated
    cells = len(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s", netlist.read_text(), re.MULTILINE))
    if cells == 0:
        fail(f"{netlist} holds no cells of the kit")

    # CELL MODELS
    cell_models = build / "cells.v"
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"]
    status, _ = run(command, build / "cells.log", args.timeout)
    if status != 0:
        fail(f"yosys could not write the cell models, see {build / 'cells.log'}")
    clock_gate = build / "clock_gate.v"
    clock_gate.write_text(CLOCK_GATE)

    # COMPILE
    binary = build / "obj" / "netlist_bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", "-O1", "--top-module", bench["top"],
               "-Mdir", str(build / "obj"), "-o", binary.name, str(netlist), str(cell_models), str(clock_gate)]
    for model in macro_models:
        command += ["-v", str(model)]
    command += [str(path) for path in bench_files]
    compile_log = build / "verilator.log"
    status, compile_seconds = run(command, compile_log, args.timeout)
    if status is None:
        fail(f"compile timed out after {args.timeout} s, see {compile_log}")
    if status != 0 or not binary.is_file():
        fail(f"compile error, see {compile_log}")
    print(f"netlist {netlist}: {cells} cells, compiled in {compile_seconds:.0f} s")

    # CASES
    failures = []
    figures = []
    for name, root, plusargs in cases:
        log = build / f"{name}.log"
        status, seconds = run([str(binary)] + plusargs + [f"+cases={root}"], log, args.timeout)
        text = log.read_text(errors="replace")
        verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.MULTILINE)
        cycles = re.findall(r"^FIGURE cycles (\d+)", text, re.MULTILINE)
        if status is None:
            verdict = f"timed out after {args.timeout} s"
        elif status != 0:
            verdict = f"simulation stopped with status {status}"
        elif not verdicts:
            verdict = "no BENCH PASS line"
        else:
            verdict = f"BENCH {next((line for line in verdicts if line != 'PASS'), 'PASS')}"
        print(f"case {name} ({' '.join(plusargs)}): {verdict}, {cycles[-1] if cycles else 'no'} cycles, "
              f"{seconds:.0f} s, log {log}")
        if verdict == "BENCH PASS" and cycles:
            figures.append(f"{name} {cycles[-1]}")
        else:
            failures.append(f"{name}: {verdict}")

    if failures:
        fail(f"{len(failures)} of {len(cases)} cases, {'; '.join(failures)}")
    print(f"NETLIST BENCH PASS {len(cases)} cases, cycles: {', '.join(figures)}")


if __name__ == "__main__":
    main()
