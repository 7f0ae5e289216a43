#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

import transform

# LIMITS
PEAK_ERROR = 1
PEAK_MEAN_SQUARE_ERROR = 0.06
OVERALL_MEAN_SQUARE_ERROR = 0.02
PEAK_MEAN_ERROR = 0.015
OVERALL_MEAN_ERROR = 0.0015

# DATA SETS (L, H)
RANGES = ((256, 255), (5, 5), (300, 300))
BLOCKS = 10000


class StandardRandom:
    """Random number generator given in the standard, restarted with randx = 1 for each data set."""

    def __init__(self):
        self.state = 1

    def next(self, low, high):
        self.state = (self.state * 1103515245 + 12345) & 0xFFFFFFFF
        value = (self.state & 0x7FFFFFFE) / float(0x7FFFFFFF)
        value *= low + high + 1
        return int(value) - low


def cosine_matrix():
    matrix = numpy.zeros((8, 8))
    for frequency in range(8):
        scale = math.sqrt(0.5) if frequency == 0 else 1.0
        for index in range(8):
            matrix[frequency, index] = scale / 2 * math.cos((2 * index + 1) * frequency * math.pi / 16)
    return matrix


def round_nearest(values):
    """Round to the nearest integer, halves away from zero."""
    return numpy.sign(values) * numpy.floor(numpy.abs(values) + 0.5)


def coarse_inverse_dct(block):
    """Deliberately poor inverse DCT, 2 fraction bits between passes."""
    middle = numpy.zeros((8, 8), dtype=numpy.int64)
    for column in range(8):
        middle[:, column] = transform.inverse_1d([int(block[row][column]) for row in range(8)], 13)
    result = []
    for row in range(8):
        values = transform.inverse_1d([int(value) for value in middle[row]], 17)
        result.append([transform.saturate(value, -256, 255) for value in values])
    return result


def run_set(low, high, sign, blocks, inverse):
    generator = StandardRandom()
    matrix = cosine_matrix()
    data = numpy.zeros((blocks, 8, 8))
    for number in range(blocks):
        for row in range(8):
            for column in range(8):
                data[number, row, column] = generator.next(low, high)
    data *= sign

    # REFERENCE
    coefficients = numpy.einsum("uk,nkl,vl->nuv", matrix, data, matrix)
    coefficients = numpy.clip(round_nearest(coefficients), -2048, 2047).astype(numpy.int64)
    reference = numpy.einsum("uk,nuv,vl->nkl", matrix, coefficients, matrix)
    reference = numpy.clip(round_nearest(reference), -256, 255).astype(numpy.int64)

    # UNDER TEST
    tested = numpy.array([inverse(block.tolist()) for block in coefficients], dtype=numpy.int64)

    return figures(tested, reference)


def figures(tested, reference):
    error = tested - reference
    return {
        "peak error": int(numpy.abs(error).max()),
        "peak mean square error": float((error ** 2).mean(axis=0).max()),
        "overall mean square error": float((error ** 2).mean()),
        "peak mean error": float(numpy.abs(error.mean(axis=0)).max()),
        "overall mean error": float(abs(error.mean())),
    }


def main():
    parser = argparse.ArgumentParser(description="IEEE Std 1180-1990 accuracy test of the inverse DCT model")
    parser.add_argument("--coarse", action="store_true", help="test an inverse DCT with 2 fraction bits between passes, which must fail")
    parser.add_argument("--blocks", type=int, default=BLOCKS)
    arguments = parser.parse_args()
    inverse = coarse_inverse_dct if arguments.coarse else transform.inverse_dct

    limits = {
        "peak error": PEAK_ERROR,
        "peak mean square error": PEAK_MEAN_SQUARE_ERROR,
        "overall mean square error": OVERALL_MEAN_SQUARE_ERROR,
        "peak mean error": PEAK_MEAN_ERROR,
        "overall mean error": OVERALL_MEAN_ERROR,
    }
    failures = 0
    print(f"{'L':>4} {'H':>4} {'sign':>4} {'peak':>5} {'pmse':>7} {'omse':>7} {'pme':>7} {'ome':>8}")
    for low, high in RANGES:
        for sign in (1, -1):
            figures = run_set(low, high, sign, arguments.blocks, inverse)
            missed = [name for name, limit in limits.items() if figures[name] > limit]
            failures += len(missed)
            print(
                f"{low:>4} {high:>4} {sign:>4} {figures['peak error']:>5} "
                f"{figures['peak mean square error']:>7.4f} {figures['overall mean square error']:>7.4f} "
                f"{figures['peak mean error']:>7.4f} {figures['overall mean error']:>8.5f}"
                + ("  MISS " + ", ".join(missed) if missed else "")
            )

    zero = inverse([[0] * 8 for _ in range(8)])
    if any(value != 0 for row in zero for value in row):
        print("zero input gives nonzero output: MISS")
        failures += 1
    else:
        print("zero input gives zero output")

    if failures:
        print(f"IEEE 1180: FAIL, {failures} figures out of limit")
        return 1
    print("IEEE 1180: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
