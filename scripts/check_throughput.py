#!/usr/bin/env python3
"""Sustained B-picture throughput of the RTL over picture heights, motion types and picture structures."""

import argparse
import re
import shutil
import sys

from bench_build import ROOT, BenchError, compile_bench, design, require, rtl_files, run

sys.path.insert(0, str(ROOT))

from model.error_frame import frame_bytes  # noqa: E402
from model.generate_cases import Case, Profile, make_macroblock, write_case  # noqa: E402
from model.words import PICTURE_B, PICTURE_I, PICTURE_P, STRUCTURE_FRAME, STRUCTURE_TOP  # noqa: E402

BUDGET = 400
READ_LATENCY = 30
WRITE_RESPONSE = 10

# name, seed, structure, width, height, share of field motion, field selects, the two vectors' field selects
# forced in every macroblock (or None), field DCT forced (or None), offset of both reference frames
# Each picture's vectors stay inside the window and every macroblock is predicted from both directions. A
# field select of one parity alone keeps one luma macro of each window busy through the luma rows, field
# DCT and 16 x 8 prediction read one field in the first luma rows and the other in the last, and frames
# 3.5 KB past a 4 KB boundary split luma and chroma bursts there.
SWEEP = [
    ("frame_8_field_even", 201, STRUCTURE_FRAME, 22, 8, 1.0, (0,), None, None, 0),
    ("frame_8_field_odd", 202, STRUCTURE_FRAME, 22, 8, 1.0, (1,), None, None, 0),
    ("frame_8_frame_motion", 204, STRUCTURE_FRAME, 22, 8, 0.0, (0, 1), None, None, 0),
    ("frame_8_field_dct_top_bottom", 401, STRUCTURE_FRAME, 22, 8, 1.0, (0, 1), (0, 1), 1, 0),
    ("frame_8_field_dct_bottom_top", 402, STRUCTURE_FRAME, 22, 8, 1.0, (0, 1), (1, 0), 1, 0),
    ("frame_10_field_dct_split", 407, STRUCTURE_FRAME, 22, 10, 1.0, (0, 1), (0, 1), 1, 0xE00),
    ("frame_12_mixed", 306, STRUCTURE_FRAME, 22, 12, 0.5, (0, 1), None, None, 0),
    ("frame_18_field_even", 207, STRUCTURE_FRAME, 22, 18, 1.0, (0,), None, None, 0),
    ("field_12_even", 206, STRUCTURE_TOP, 22, 12, 0.0, (0,), None, None, 0),
    ("field_12_odd", 303, STRUCTURE_TOP, 22, 12, 0.0, (1,), None, None, 0),
    ("field_12_mixed", 205, STRUCTURE_TOP, 22, 12, 0.5, (0, 1), None, None, 0),
    ("field_12_16x8_bottom_top", 406, STRUCTURE_TOP, 22, 12, 1.0, (0, 1), (1, 0), None, 0),
    ("field_12_16x8_split", 408, STRUCTURE_TOP, 22, 12, 1.0, (0, 1), (0, 1), None, 0xE00),
    ("field_24_even", 302, STRUCTURE_TOP, 22, 24, 0.0, (0,), None, None, 0),
]

STALE_FRAME = 0x010000
ERROR_FRAME = 0x020000
FORWARD_FRAME = 0x030000
BACKWARD_FRAME = 0x070000


CHECK = "throughput"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def forced_macroblock(selects, field_dct):
    def make(case, header, bases, mb_x, mb_y, profile):
        mb_header, vectors, levels, in_scale = make_macroblock(case, header, bases, mb_x, mb_y, profile)
        if field_dct is not None:
            mb_header.field_dct = field_dct
        if selects is not None:
            for direction in (0, 1):
                for index in (0, 1):
                    vectors[direction][index].field_select = selects[index]
        return mb_header, vectors, levels, in_scale

    return make


def make_case(name, seed, structure, width, height, field_motion, field_select, selects, field_dct, offset):
    case = Case("workload", seed, name)
    case.memory_timing = (READ_LATENCY, WRITE_RESPONSE)
    forward = FORWARD_FRAME + offset
    backward = BACKWARD_FRAME + offset
    case.reference_frame(forward, width, height)
    case.reference_frame(backward, width, height)
    if forward + frame_bytes(width, height) > backward:
        raise ValueError(f"{name}: frames overlap")

    # A short I and P picture first, since the bench gives a figure for each picture type.
    case.stale_frame(STALE_FRAME, 4, 1)
    case.picture(PICTURE_I, STRUCTURE_FRAME, 4, 1, (STALE_FRAME, ERROR_FRAME, ERROR_FRAME), Profile())
    case.picture(PICTURE_P, STRUCTURE_FRAME, 4, 1, (ERROR_FRAME, forward, ERROR_FRAME), Profile())

    sustained = Profile(directions=(0.0, 0.0, 1.0), intra=0.0, field_motion=field_motion, outside=0.0,
                        spread=True, field_select=field_select)
    rows = height if structure == STRUCTURE_FRAME else height // 2
    special = None
    if selects is not None or field_dct is not None:
        special = {index: forced_macroblock(selects, field_dct) for index in range(width * rows)}
    case.picture(PICTURE_B, structure, width, height, (ERROR_FRAME, forward, backward), sustained,
                 special=special)
    return case


# The memory model's line in the bounded mode: bursts begun out of AR order, beats interleaved, longest first
# beat, bursts timed and the bound, longest write response and its bound
REORDER_LINE = re.compile(r"^AXI memory bounded reorder: (\d+) read bursts begun out of AR order, (\d+) beats "
                          r"interleaved, first beat after (\d+) cycles at most in (\d+) bursts that rready did not "
                          r"hold \(bound (\d+)\), write response after (\d+) cycles at most \(bound (\d+)\)$",
                          re.MULTILINE)


# A run in the bounded mode must have reordered and interleaved, and kept the case's timing.
def reorder_figures(seed, text, log):
    found = REORDER_LINE.search(text)
    if not found:
        return "", [f"no line from the memory model's bounded mode, see {log}"]
    overtaken, interleaved, read, timed, read_bound, write, write_bound = (int(value) for value in found.groups())
    problems = []
    if (read_bound, write_bound) != (READ_LATENCY, WRITE_RESPONSE):
        problems.append(f"memory bounds {read_bound} and {write_bound}, not {READ_LATENCY} and {WRITE_RESPONSE}")
    if read > read_bound or write > write_bound:
        problems.append(f"first beat after {read} and write response after {write} cycles, over the bounds")
    if overtaken == 0 or interleaved == 0 or timed == 0:
        problems.append(f"{overtaken} bursts out of AR order, {interleaved} beats interleaved, {timed} bursts timed")
    summary = (f", memory seed {seed}, {overtaken} bursts out of AR order, {interleaved} beats interleaved, "
               f"first beat within {read} in {timed} bursts, write response within {write}")
    return summary, problems


def main():
    global CHECK
    parser = argparse.ArgumentParser(description="Sustained B-picture throughput of the RTL bench over a sweep of pictures.")
    parser.add_argument("--build", default="build/throughput")
    parser.add_argument("--rtl", help="folder whose .sv files replace rtl/ of design.json (a changed RTL)")
    parser.add_argument("--cases", nargs="+", help="names from the sweep; all by default")
    parser.add_argument("--reorder", action="store_true",
                        help="memory returns bursts out of order within the read latency and write response, "
                             "seeded by each picture's seed")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the compile and for each run")
    args = parser.parse_args()
    if args.reorder:
        CHECK = "throughput_reorder"

    sweep = [entry for entry in SWEEP if not args.cases or entry[0] in args.cases]
    if args.cases and len(sweep) != len(args.cases):
        fail(f"unknown case among {' '.join(args.cases)}")
    settings = design()
    build = (ROOT / args.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)

    # CASES
    for entry in sweep:
        write_case(make_case(*entry), build / "cases" / entry[0] / "workload")

    # COMPILE
    try:
        require(["verilator"], ["PDK_ROOT"])
        binary, seconds = compile_bench(settings, build, "throughput_bench", rtl_files(settings, args.rtl),
                                        timeout=args.timeout)
    except BenchError as error:
        fail(str(error))
    print(f"bench compiled in {seconds:.0f} s")

    # RUNS
    misses = []
    for name, seed, structure, width, height, *_ in sweep:
        log = build / f"{name}.log"
        command = [binary, "+test=workload", f"+cases={build / 'cases' / name}"]
        if args.reorder:
            command.append(f"+bounded_reorder={seed}")
        status, seconds = run(command, log, args.timeout)
        text = log.read_text(errors="replace")
        inner = re.search(r"^inner rows .*, (\d+)\.(\d) cycles a macroblock$", text, re.MULTILINE)
        verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.MULTILINE)
        kind = "frame" if structure == STRUCTURE_FRAME else "field"
        if status is None:
            misses.append(f"{name}: timed out")
        elif status != 0 or not verdict:
            misses.append(f"{name}: simulation ended without a verdict (status {status}), see {log}")
        elif not inner:
            misses.append(f"{name}: no inner-row figure, see {log}")
        else:
            cycles = float(f"{inner.group(1)}.{inner.group(2)}")
            summary, problems = reorder_figures(seed, text, log) if args.reorder else ("", [])
            print(f"case {name}: B {kind} picture {width} x {height}, {cycles:.1f} cycles a macroblock{summary}, "
                  f"BENCH {verdict[-1]}, {seconds:.0f} s")
            if verdict[-1] != "PASS":
                problems.append(f"BENCH {verdict[-1]}")
            elif cycles > BUDGET:
                problems.append(f"{cycles:.1f} cycles a macroblock, more than {BUDGET}")
            if problems:
                misses.append(f"{name}: {', '.join(problems)}")

    if misses:
        fail(f"{len(misses)} of {len(sweep)} pictures: {'; '.join(misses)}")
    print(f"PASS {CHECK}: {len(sweep)} B pictures within {BUDGET} cycles a macroblock")


if __name__ == "__main__":
    main()
