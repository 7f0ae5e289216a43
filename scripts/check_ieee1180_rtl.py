#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ieee1180  # noqa: E402
import transform  # noqa: E402

RTL_FILES = [
    "clock_gate.sv",
    "transform_multiplier.sv",
    "transform_engine.sv",
    "transpose_store.sv",
    "error_coefficient_store.sv",
    "inverse_dct.sv",
]
BENCH = ROOT / "tests" / "ieee1180_tb.sv"
CAPACITY = 65536  # blocks the bench can hold
SIGNS = ((1, "+"), (-1, "-"))
LIMITS = {
    "peak error": ieee1180.PEAK_ERROR,
    "peak mean square error": ieee1180.PEAK_MEAN_SQUARE_ERROR,
    "overall mean square error": ieee1180.OVERALL_MEAN_SQUARE_ERROR,
    "peak mean error": ieee1180.PEAK_MEAN_ERROR,
    "overall mean error": ieee1180.OVERALL_MEAN_ERROR,
}
SHOWN_MISMATCHES = 10
SIMULATOR_LINE = r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)"


def fail(message):
    print(message)
    print("IEEE1180 RTL FAIL")
    sys.exit(1)


def data_set(low, high, sign, blocks):
    """Coefficient blocks of one data set and the model's inverse DCT of each."""
    recorded = []

    # The standard's test hands every coefficient block to the transform under test in order,
    # so a recording transform collects the data set exactly as the model's own test sees it.
    def record(block):
        result = transform.inverse_dct(block)
        recorded.append((block, result))
        return result

    ieee1180.run_set(low, high, sign, blocks, record)
    coefficients = numpy.array([block for block, _ in recorded], dtype=numpy.int64)
    model = numpy.array([result for _, result in recorded], dtype=numpy.int64)
    return coefficients, model


def reference_samples(coefficients):
    """Double-precision inverse DCT of the standard, rounded and clipped to -256 to 255."""
    matrix = ieee1180.cosine_matrix()
    samples = numpy.einsum("uk,nuv,vl->nkl", matrix, coefficients, matrix)
    return numpy.clip(ieee1180.round_nearest(samples), -256, 255).astype(numpy.int64)


def write_blocks(path, blocks):
    with open(path, "w") as file:
        for block in blocks:
            file.write("".join(f"{value & 0xFFF:03x}" for value in block.reshape(64)) + "\n")


def run(command, log, timeout):
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as file:
            print("\n".join(file.read().splitlines()[-15:]))
        fail(f"{Path(command[0]).name} stopped with code {result.returncode}, see {log}")


def read_results(log, count):
    """RTL output blocks by index from the simulation log, 64 samples in raster order."""
    results = {}
    done = False
    with open(log) as file:
        for line in file:
            line = line.rstrip("\n")
            block = re.fullmatch(r"BLOCK (\d+) ([0-9a-f]{128})", line)
            if block:
                index = int(block.group(1))
                if index in results or index >= count:
                    fail(f"simulation gave block {index} twice or out of range")
                data = bytes.fromhex(block.group(2))
                results[index] = numpy.frombuffer(data, dtype=numpy.int8).astype(numpy.int64)
            elif re.fullmatch(rf"DONE {count} blocks \d+ cycles", line):
                done = True
            elif line.startswith("IEEE1180_TB "):
                fail(f"bench stopped: {line}")
            elif re.fullmatch(SIMULATOR_LINE, line):
                pass
            else:
                fail(f"unparsed simulation line: {line}")
    missing = [index for index in range(count) if index not in results]
    if missing:
        fail(f"{len(missing)} result blocks missing, the first is block {missing[0]}")
    if not done:
        fail("simulation ended without finishing every block")
    return numpy.array([results[index] for index in range(count)]).reshape(count, 8, 8)


def main():
    parser = argparse.ArgumentParser(description="IEEE Std 1180-1990 test of the RTL inverse DCT")
    parser.add_argument("--blocks", type=int, default=ieee1180.BLOCKS, help="blocks per data set")
    parser.add_argument("--multipliers", type=int, default=4, help="TRANSFORM_MULTIPLIERS, 3 to 6")
    parser.add_argument("--stall-percent", type=int, default=0, help="cycles with residual_ready low")
    parser.add_argument("--inject-block", type=int, default=-1, help="result block that the bench corrupts")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    parser.add_argument("--build", default="build/ieee1180_rtl", help="build folder")
    arguments = parser.parse_args()

    sets = len(ieee1180.RANGES) * len(SIGNS)
    count = 1 + sets * arguments.blocks
    if arguments.blocks < 1 or count > CAPACITY:
        fail(f"--blocks must be 1 to {(CAPACITY - 1) // sets}")
    if arguments.multipliers not in range(3, 7):
        fail("--multipliers must be 3 to 6")
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    if not (kit / "sg13g2_stdcell.v").exists():
        fail(f"cannot run, no cell models in {kit}")
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    if arguments.blocks < ieee1180.BLOCKS:
        print(f"{arguments.blocks} blocks a set, fewer than the standard's {ieee1180.BLOCKS}")
    else:
        print(f"{arguments.blocks} blocks a set")

    # DATA SETS
    # Block 0 is the all-zero block, and the six sets follow it.
    names = []
    coefficients = [numpy.zeros((1, 8, 8), dtype=numpy.int64)]
    model = [numpy.zeros((1, 8, 8), dtype=numpy.int64)]
    for low, high in ieee1180.RANGES:
        for sign, symbol in SIGNS:
            names.append(f"{low} {high} {symbol}")
            set_coefficients, set_model = data_set(low, high, sign, arguments.blocks)
            coefficients.append(set_coefficients)
            model.append(set_model)
    coefficients = numpy.concatenate(coefficients)
    model = numpy.concatenate(model)
    if numpy.any(transform.inverse_dct(coefficients[0].tolist())):
        fail("the model gives nonzero output for zero input")
    input_file = build / "coefficients.hex"
    write_blocks(input_file, coefficients)

    # SIMULATION
    sources = [str(ROOT / "rtl" / name) for name in RTL_FILES] + [str(BENCH)]
    models = ["-v", str(kit / "sg13g2_stdcell.v"), "-v", str(kit / "sg13g2_udp.v")]
    objects = build / f"obj_{arguments.multipliers}"
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
         "--top-module", "ieee1180_tb", f"-GTRANSFORM_MULTIPLIERS={arguments.multipliers}",
         "--Mdir", str(objects), "-o", "ieee1180_tb"] + sources + models,
        build / "verilator.log", arguments.timeout)
    simulation_log = build / "simulation.log"
    run([str(objects / "ieee1180_tb"), f"+input={input_file}", f"+blocks={count}",
         f"+stall_percent={arguments.stall_percent}", f"+inject_block={arguments.inject_block}"],
        simulation_log, arguments.timeout)
    tested = read_results(simulation_log, count)

    # MODEL COMPARISON
    # The port carries the model's samples saturated to 8 bits.
    expected = numpy.clip(model, transform.SAMPLE_MINIMUM, transform.SAMPLE_MAXIMUM)
    mismatches = numpy.argwhere(tested != expected)
    for index, row, column in mismatches[:SHOWN_MISMATCHES]:
        if index == 0:
            where = "zero block"
        else:
            where = f"set {names[(index - 1) // arguments.blocks]} block {(index - 1) % arguments.blocks}"
        print(f"mismatch {where} position {8 * row + column} (row {row}, column {column}): "
              f"model {expected[index, row, column]}, RTL {tested[index, row, column]}")
    print(f"RTL against model: {len(mismatches)} of {count * 64} samples differ")
    failures = 1 if len(mismatches) else 0

    # ZERO INPUT
    if numpy.any(tested[0]):
        print("zero input gives nonzero output: FAIL")
        failures += 1
    else:
        print("zero input gives zero output")

    # ACCURACY
    # The port saturates to -128 to 127, so the standard's reference is clipped to that range
    # as well. Samples whose reference lies outside it are counted on each set's first line.
    for number, name in enumerate(names):
        first = 1 + number * arguments.blocks
        reference = reference_samples(coefficients[first:first + arguments.blocks])
        outside = (reference < transform.SAMPLE_MINIMUM) | (reference > transform.SAMPLE_MAXIMUM)
        clipped = int(numpy.count_nonzero(outside))
        reference = numpy.clip(reference, transform.SAMPLE_MINIMUM, transform.SAMPLE_MAXIMUM)
        print(f"set {name}: {clipped} reference samples clipped to -128 to 127")
        for figure, value in ieee1180.figures(tested[first:first + arguments.blocks], reference).items():
            verdict = "pass" if value <= LIMITS[figure] else "FAIL"
            failures += verdict == "FAIL"
            print(f"set {name} {figure} {value:.5f} limit {LIMITS[figure]} {verdict}")

    print(f"{count} blocks in {time.monotonic() - start:.0f} s")
    if failures:
        print("IEEE1180 RTL FAIL")
        return 1
    print("IEEE1180 RTL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
