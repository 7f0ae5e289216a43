#!/usr/bin/env python3
"""Top-level bench with a write probe on the window macros, which checks that luma lines are split by parity."""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from bench_build import ROOT, BenchError, compile_bench, design, netlist_files, require, require_files, rtl_files, run

PROBE = ROOT / "tests" / "window_parity_probe.sv"
CASES = ["workload", "field_picture", "core_reset", "slverr"]


def fail(message):
    print(f"FAIL window_parity: {message}")
    sys.exit(1)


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
    settings = design()
    bench = settings["bench"]

    try:
        # TOOLS AND INPUTS
        if args.netlist:
            require(["verilator", "yosys"], ["PDK_ROOT", "FLOW_HOME"])
        else:
            require(["verilator"], ["PDK_ROOT"])
        require_files([PROBE])

        # The runs take the case's plusargs from the sign-off bench, so the seeds stay those of its runs.
        cases = []
        for case in CASES:
            plusargs = [entry.split() for entry in bench.get("plusargs", []) if f"+test={case}" in entry.split()]
            if len(plusargs) != 1:
                raise BenchError(f"design.json lists {len(plusargs)} bench runs of {case}")
            require_files([ROOT / "tests" / "cases" / case / "input.hex"])
            cases.append((case, plusargs[0]))

        build = ROOT / args.build
        build.mkdir(parents=True, exist_ok=True)
        for stale in build.glob("*.log"):
            stale.unlink()

        # COMPILE
        if args.netlist:
            sources = netlist_files(args.netlist, build, args.timeout)
            subject = f"netlist {ROOT / args.netlist}"
        else:
            sources = rtl_files(settings, args.rtl)
            subject = f"RTL with the files of {ROOT / args.rtl}" if args.rtl else "RTL"
        binary, compile_seconds = compile_bench(settings, build, "window_parity", sources, [PROBE], args.timeout, jobs=8)
    except BenchError as error:
        fail(str(error))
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
