#!/usr/bin/env python3
"""Top-level bench with a write probe on the window macros, which checks that luma lines are split by parity."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cell_models import CLOCK_GATE

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests" / "window_parity_probe.sv"
CASES = ["workload", "field_picture", "core_reset", "slverr"]
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def fail(message):
    print(f"FAIL window_parity: {message}")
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


def judge(name, status, seconds, log, timeout):
    text = log.read_text(errors="replace") if log.is_file() else ""
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.MULTILINE)
    counts = re.findall(r"^window parity: (\d+) luma writes checked", text, re.MULTILINE)
    errors = re.findall(r"^ERROR .*$", text, re.MULTILINE)
    checked = int(counts[-1]) if counts else None

    if status is None:
        verdict = f"timed out after {timeout} s"
    elif status != 0:
        verdict = f"simulation stopped with status {status}"
    elif not verdicts:
        verdict = "no BENCH verdict"
    elif any(line != "PASS" for line in verdicts):
        verdict = f"BENCH {next(line for line in verdicts if line != 'PASS')}"
    elif checked is None:
        verdict = "no window parity line"
    elif checked == 0:
        verdict = "no luma write checked"
    elif errors:
        verdict = f"BENCH PASS but {errors[0]}"
    else:
        verdict = "PASS"

    figure = "no" if checked is None else str(checked)
    print(f"case {name}: {verdict}, {figure} luma writes checked, {seconds:.0f} s, log {log}")
    parity_errors = [line for line in errors if "window parity" in line]
    for line in parity_errors[:4]:
        print(f"  {line}")
    return verdict, checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/window_parity")
    parser.add_argument("--rtl", help="folder whose .sv files replace the RTL files of design.json by name")
    parser.add_argument("--netlist", help="gate netlist to simulate instead of the RTL")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each case")
    args = parser.parse_args()
    if args.rtl and args.netlist:
        fail("--rtl and --netlist exclude each other")

    # TOOLS AND INPUTS
    tools = ["verilator", "yosys"] if args.netlist else ["verilator"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    variables = ["PDK_ROOT", "FLOW_HOME"] if args.netlist else ["PDK_ROOT"]
    for variable in variables:
        if not os.environ.get(variable):
            fail(f"{variable} is not set")

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    bench_files = [ROOT / path for path in bench["files"]]
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    # The kit's SRAM models are read where they lie. FUNCTIONAL selects them without timing checks.
    macro_models = [sram / f"{macro}.v" for macro in design["macros"]]
    macro_models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for needed in macro_models + bench_files + [PROBE]:
        if not needed.is_file():
            fail(f"missing {needed}")

    if args.netlist:
        netlist = ROOT / args.netlist
        liberty = Path(os.environ["FLOW_HOME"]) / CELL_LIBERTY
        for needed in (netlist, liberty):
            if not needed.is_file():
                fail(f"missing {needed}")
        cells = len(re.findall(r"^\s*(?:sg13g2_|RM_IHPSG13_)\w+\s", netlist.read_text(), re.MULTILINE))
        if cells == 0:
            fail(f"{netlist} holds no cells of the kit")
        subject = f"netlist {netlist}"
    else:
        design_files = [ROOT / path for path in design["files"]]
        if args.rtl:
            folder = ROOT / args.rtl
            replacements = {path.name: path for path in sorted(folder.glob("*.sv"))}
            if not replacements:
                fail(f"no .sv file in {folder}")
            names = {path.name for path in design_files}
            strangers = sorted(set(replacements) - names)
            if strangers:
                fail(f"{folder / strangers[0]} replaces no RTL file of design.json")
            design_files = [replacements.get(path.name, path) for path in design_files]
            subject = f"RTL with {len(replacements)} files from {folder}"
        else:
            subject = "RTL"
        for needed in design_files:
            if not needed.is_file():
                fail(f"missing {needed}")

    # The runs take the case's plusargs from the sign-off bench, so the seeds stay those of its runs.
    cases = []
    for case in CASES:
        plusargs = [entry.split() for entry in bench.get("plusargs", []) if f"+test={case}" in entry.split()]
        if len(plusargs) != 1:
            fail(f"design.json lists {len(plusargs)} bench runs of {case}")
        if not (ROOT / "tests" / "cases" / case / "input.hex").is_file():
            fail(f"missing case tests/cases/{case}")
        cases.append((case, plusargs[0]))

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    for stale in build.glob("*.log"):
        stale.unlink()
    clock_gate = build / "clock_gate.v"
    clock_gate.write_text(CLOCK_GATE)

    # CELL MODELS
    if args.netlist:
        cell_models = build / "cells.v"
        command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"]
        status, _ = run(command, build / "cells.log", args.timeout)
        if status != 0:
            fail(f"yosys could not write the cell models, see {build / 'cells.log'}")
        design_files = [netlist, cell_models]

    # COMPILE
    binary = build / "obj" / "window_parity"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", "-O1", "--top-module", bench["top"],
               "-Mdir", str(build / "obj"), "-o", binary.name, str(clock_gate)]
    for model in macro_models:
        command += ["-v", str(model)]
    command += [str(path) for path in design_files + bench_files + [PROBE]]
    compile_log = build / "verilator.log"
    status, compile_seconds = run(command, compile_log, args.timeout)
    if status is None:
        fail(f"compile timed out after {args.timeout} s, see {compile_log}")
    if status != 0 or not binary.is_file():
        errors = re.findall(r"^%Error.*$", compile_log.read_text(errors="replace"), re.MULTILINE)
        fail(f"compile error{', ' + errors[0] if errors else ''}, see {compile_log}")
    print(f"{subject}: compiled in {compile_seconds:.0f} s")

    # CASES
    cases_root = ROOT / "tests" / "cases"
    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        runs = [pool.submit(run, [str(binary)] + plusargs + [f"+cases={cases_root}"], build / f"{name}.log", args.timeout)
                for name, plusargs in cases]
        results = [job.result() for job in runs]

    failures = []
    figures = []
    for (name, plusargs), (status, seconds) in zip(cases, results):
        verdict, checked = judge(f"{name} ({' '.join(plusargs)})", status, seconds, build / f"{name}.log", args.timeout)
        if verdict == "PASS":
            figures.append(f"{name} {checked}")
        else:
            failures.append(f"{name}: {verdict}")

    if failures:
        fail(f"{len(failures)} of {len(cases)} runs on the {subject}, {'; '.join(failures)}")
    print(f"PASS window_parity: {len(cases)} runs on the {subject}, luma writes checked: {', '.join(figures)}")


if __name__ == "__main__":
    main()
