#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from bench_build import ROOT, BenchError, compile_bench, design, netlist_files, require, run

CASES = ["workload", "matrix_programs"]

# Each mutation swaps the D inputs of two operand flops in the column pass of one transform.
MUTATIONS = {
    "drift": ("drift_transform.column_pass.operands[0][20]", "drift_transform.column_pass.operands[0][21]"),
    "error": ("error_transform.column_pass.operands[0][14]", "error_transform.column_pass.operands[0][15]"),
}


def fail(message):
    print(f"NETLIST BENCH FAIL {message}")
    sys.exit(1)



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
    settings = design()
    bench = settings["bench"]
    try:
        require(["verilator", "yosys"], ["PDK_ROOT", "FLOW_HOME"])
    except BenchError as error:
        fail(str(error))
    netlist = ROOT / args.netlist
    if not netlist.is_file():
        fail(f"missing {netlist}")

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

    # COMPILE
    try:
        sources = netlist_files(netlist, build, args.timeout)
        binary, compile_seconds = compile_bench(settings, build, "netlist_bench", sources, timeout=args.timeout)
    except BenchError as error:
        fail(str(error))
    print(f"netlist {netlist}: {cells} cells, compiled in {compile_seconds:.0f} s")

    # CASES
    failures = []
    figures = []
    for name, root, plusargs in cases:
        log = build / f"{name}.log"
        status, seconds = run([binary] + plusargs + [f"+cases={root}"], log, args.timeout)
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
