#!/usr/bin/env python3
# ============================================================================
# lane_check.py        Lane adder against NumPy binary32 addition
# ============================================================================

import argparse
import os
import re
import sys

import numpy as np

sys.dont_write_bytecode = True

import reference  # noqa: E402


# ============================================================================
# Vector classes
# ============================================================================

def pack(sign, exponent, fraction):
    sign = np.asarray(sign, dtype=np.uint32)
    exponent = np.asarray(exponent, dtype=np.uint32)
    fraction = np.asarray(fraction, dtype=np.uint32)
    return ((sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)).astype(np.uint32)


def random_bits(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def random_signs(rng, count):
    return rng.integers(0, 2, count)


def random_fractions(rng, count):
    return rng.integers(0, 1 << 23, count)


def near_exponents(rng, count):
    exponent = rng.integers(1, 255, count)
    distance = rng.integers(-30, 31, count)
    other = np.clip(exponent + distance, 0, 254)
    a = pack(random_signs(rng, count), exponent, random_fractions(rng, count))
    b = pack(random_signs(rng, count), other, random_fractions(rng, count))
    return a, b


def cancellation(rng, count):
    a = pack(random_signs(rng, count), rng.integers(0, 255, count), random_fractions(rng, count))
    step = rng.integers(-4, 5, count).astype(np.int64)
    b = ((a.astype(np.int64) + step) & 0x7FFFFFFF) | ((~a.astype(np.int64)) & 0x80000000)
    b = b.astype(np.uint32)
    high = (b >> 23) & 0xFF
    b[high == 0xFF] = a[high == 0xFF] ^ 0x80000000
    return a, b


def subnormals(rng, count):
    a = pack(random_signs(rng, count), 0, random_fractions(rng, count))
    exponent = rng.choice([0, 0, 1, 2, 3, 24, 25], count)
    b = pack(random_signs(rng, count), exponent, random_fractions(rng, count))
    return a, b


def ties(rng, count):
    exponent = rng.integers(1, 255, count)
    a = pack(random_signs(rng, count), exponent, random_fractions(rng, count))
    offset = rng.choice([24, 25, 23, 22, 26], count)
    other = np.clip(exponent - offset, 0, 254)
    fraction = rng.choice([0, 0, 1, 0x400000, 0x7FFFFF], count)
    b = pack(random_signs(rng, count), other, fraction)
    return a, b


def overflow(rng, count):
    exponent = rng.integers(252, 255, count)
    a = pack(np.zeros(count, dtype=np.int64), exponent, random_fractions(rng, count))
    b = pack(np.zeros(count, dtype=np.int64), rng.integers(250, 255, count), random_fractions(rng, count))
    sign = random_signs(rng, count).astype(np.uint32) << 31
    return a | sign, b | sign


def specials(rng):
    values = [
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0xFFBFFFFF, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
        0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
        0x33800000, 0xB3800000, 0x34000000, 0x00400000, 0x80400000,
    ]
    a = np.repeat(np.array(values, dtype=np.uint32), len(values))
    b = np.tile(np.array(values, dtype=np.uint32), len(values))
    return a, b


def float_vectors(rng, count):
    share = count // 7
    parts = [
        (random_bits(rng, share), random_bits(rng, share)),
        near_exponents(rng, share),
        cancellation(rng, share),
        subnormals(rng, share),
        ties(rng, share),
        overflow(rng, share // 4),
        near_exponents(rng, count - 5 * share - share // 4),
        specials(rng),
    ]
    a = np.concatenate([part[0] for part in parts])
    b = np.concatenate([part[1] for part in parts])
    swap = rng.integers(0, 2, len(a)).astype(bool)
    a[swap], b[swap] = b[swap], a[swap].copy()
    return a, b


# ============================================================================
# Vector file
# ============================================================================

def make_vectors(rng, count):
    rows = []

    a, b = float_vectors(rng, count)
    expected = reference.fp32_add(a, b)
    rows.append((np.ones(len(a), dtype=np.uint32), np.full(len(a), reference.KIND_ADD), a, b, expected))

    small = max(count // 50, 100)
    a = random_bits(rng, small)
    b = random_bits(rng, small)
    rows.append((np.zeros(small, dtype=np.uint32), np.full(small, reference.KIND_ADD), a, b, reference.int32_add(a, b)))

    for kind in (reference.KIND_FIRST, reference.KIND_KEEP):
        for fp in (0, 1):
            a = random_bits(rng, small)
            b = random_bits(rng, small)
            expected = reference.element_result(fp, kind, a, b)
            rows.append((np.full(small, fp, dtype=np.uint32), np.full(small, kind), a, b, expected))

    columns = [np.concatenate([row[i] for row in rows]) for i in range(5)]
    order = rng.permutation(len(columns[0]))
    return [column[order] for column in columns]


def write_vectors(path, columns):
    fp, kind, stored, data, expected = columns
    with open(path, "w") as handle:
        for row in zip(fp, kind, stored, data, expected):
            handle.write("%x %x %08x %08x %08x\n" % tuple(int(value) for value in row))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the slice lane adder bit for bit.")
    parser.add_argument("--build", default=os.path.join(reference.REPOSITORY, "build", "slice_dev", "lane"))
    parser.add_argument("--count", type=int, default=200000, help="floating-point add vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=0, help="wrong expected values to plant")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    columns = make_vectors(rng, arguments.count)
    for index in rng.choice(len(columns[4]), arguments.corrupt, replace=False):
        columns[4][index] ^= np.uint32(1)
    path = os.path.join(arguments.build, "lane_vectors.hex")
    write_vectors(path, columns)

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_lane.sv")
    code, output = reference.build_and_run("tb_lane", bench, arguments.build, 16, ["+vectors=" + path])
    print(output.strip()[-3000:])

    found = re.search(r"lane vectors (\d+) mismatches (\d+)", output)
    if code != 0 or found is None:
        print("FAIL: lane bench exit %d" % code)
        return 1
    checked, mismatches = int(found.group(1)), int(found.group(2))
    if checked != len(columns[4]) or mismatches != 0:
        print("FAIL: %d of %d vectors checked, %d mismatches" % (checked, len(columns[4]), mismatches))
        return 1
    print("PASS: %d vectors" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
