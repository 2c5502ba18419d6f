#!/usr/bin/env python3
# Floating-point test vectors

import argparse
import pathlib

import numpy as np

SEED = 20261222
QNAN32 = 0x7FC00000
QNAN16 = 0x7FC0
SIGN32 = 0x80000000


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def flush32(bits):
    if (bits & 0x7F800000) == 0:
        return bits & SIGN32
    return bits


def reference_add(a, b):
    # numpy float32 add with the project's flush and NaN rules around it
    a = flush32(a)
    b = flush32(b)
    pair = np.array([a, b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = np.float32(pair[0] + pair[1])
    bits = int(np.array([total], dtype=np.float32).view(np.uint32)[0])
    if is_nan32(bits):
        return QNAN32
    return flush32(bits)


def reference_round(bits):
    if is_nan32(bits):
        return QNAN16
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


def reference_widen(half):
    if (half & 0x7F80) == 0:
        return (half & 0x8000) << 16
    return half << 16


class Cases:
    def __init__(self, rng):
        self.rng = rng

    def word(self):
        return int(self.rng.integers(0, 1 << 32))

    def int_in(self, low, high):
        return int(self.rng.integers(low, high + 1))

    def bit(self):
        return self.int_in(0, 1)

    def fraction(self):
        return self.int_in(0, (1 << 23) - 1)

    def normal(self, low=1, high=254):
        return fp32(self.bit(), self.int_in(low, high), self.fraction())

    def nan(self):
        return fp32(self.bit(), 255, self.int_in(1, (1 << 23) - 1))

    def subnormal(self):
        return fp32(self.bit(), 0, self.int_in(1, (1 << 23) - 1))


def add_cases(cases):
    pairs = []

    # random patterns of every class
    for _ in range(600):
        pairs.append((cases.word(), cases.word()))

    # random normals with close exponents
    for _ in range(600):
        exponent = cases.int_in(2, 252)
        a = fp32(cases.bit(), exponent, cases.fraction())
        b = fp32(cases.bit(), exponent + cases.int_in(-2, 2), cases.fraction())
        pairs.append((a, b))

    # near cancellation
    for _ in range(500):
        a = cases.normal(2, 253)
        b = (a ^ SIGN32) + cases.int_in(-3, 3)
        pairs.append((a, b))

    # carries out of the mantissa
    for _ in range(300):
        exponent = cases.int_in(1, 253)
        sign = cases.bit()
        a = fp32(sign, exponent, (1 << 23) - 1 - cases.int_in(0, 15))
        b = fp32(sign, exponent - cases.int_in(0, 3), (1 << 23) - 1 - cases.int_in(0, 255))
        pairs.append((a, b))

    # ties: the smaller operand is exactly half an ulp, or an odd multiple at distance 1
    for _ in range(400):
        exponent = cases.int_in(30, 250)
        sign = cases.bit()
        a = fp32(sign, exponent, cases.fraction())
        if cases.bit():
            b = fp32(sign if cases.bit() else 1 - sign, exponent - 24, 0)
        else:
            b = fp32(sign, exponent - 1, cases.fraction() | 1)
        pairs.append((a, b))

    # exponent gaps of 24 and more
    for _ in range(500):
        exponent = cases.int_in(26, 254)
        gap = cases.int_in(24, min(exponent - 1, 60)) if cases.int_in(0, 3) else cases.int_in(24, exponent - 1)
        a = fp32(cases.bit(), exponent, cases.fraction())
        b = fp32(cases.bit(), exponent - gap, cases.fraction())
        if cases.bit():
            a, b = b, a
        pairs.append((a, b))

    # overflow to infinity
    for _ in range(300):
        sign = cases.bit()
        a = fp32(sign, 254, cases.int_in((1 << 23) - (1 << 16), (1 << 23) - 1))
        b = fp32(sign, cases.int_in(228, 254), cases.fraction())
        pairs.append((a, b))

    # results just below the smallest normal
    for _ in range(300):
        a = fp32(cases.bit(), cases.int_in(1, 3), cases.fraction())
        b = (a ^ SIGN32) + cases.int_in(-(1 << 22), 1 << 22)
        if (b & 0x7F800000) == 0 and cases.bit():
            b = fp32(b >> 31, 1, b & 0x7FFFFF)
        pairs.append((a, b))

    # subnormal inputs
    for _ in range(200):
        a = cases.subnormal()
        b = cases.subnormal() if cases.bit() else cases.normal(1, 30)
        pairs.append((a, b))

    # zeros of both signs
    zeros = [0x00000000, 0x80000000]
    for a in zeros:
        for b in zeros:
            pairs.append((a, b))
    for _ in range(200):
        a = cases.normal()
        choice = cases.int_in(0, 2)
        if choice == 0:
            pairs.append((a, a ^ SIGN32))
        elif choice == 1:
            pairs.append((a, zeros[cases.bit()]))
        else:
            pairs.append((zeros[cases.bit()], a))

    # infinities
    infinities = [0x7F800000, 0xFF800000]
    for a in infinities:
        for b in infinities:
            pairs.append((a, b))
    for _ in range(100):
        other = [cases.normal(), cases.subnormal(), zeros[cases.bit()]][cases.int_in(0, 2)]
        pairs.append((infinities[cases.bit()], other) if cases.bit() else (other, infinities[cases.bit()]))

    # NaN operands
    for _ in range(150):
        other = [cases.normal(), cases.nan(), infinities[cases.bit()], zeros[cases.bit()]][cases.int_in(0, 3)]
        pairs.append((cases.nan(), other) if cases.bit() else (other, cases.nan()))

    return [(a & 0xFFFFFFFF, b & 0xFFFFFFFF, reference_add(a & 0xFFFFFFFF, b & 0xFFFFFFFF)) for a, b in pairs]


def round_cases(cases):
    words = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, QNAN32,
             0x7F7FFFFF, 0xFF7FFFFF, 0x7F7F8000, 0x7F7E8000, 0x7F800001,
             0xFF800001, 0x00800000, 0x007FFFFF, 0x807FFFFF, 0x00000001]

    # random patterns
    for _ in range(1500):
        words.append(cases.word())

    # ties and their neighbours
    for _ in range(1000):
        upper = cases.int_in(0, 0xFFFF)
        words.append((upper << 16) | (0x8000 + cases.int_in(-2, 2)))

    # largest finite values
    for _ in range(200):
        words.append(fp32(cases.bit(), 254, cases.int_in((1 << 23) - (1 << 17), (1 << 23) - 1)))

    # NaN and subnormal inputs
    for _ in range(200):
        words.append(cases.nan())
        words.append(cases.subnormal())

    return [(word, reference_round(word)) for word in words]


def widen_cases():
    return [(half, reference_widen(half)) for half in range(1 << 16)]


def write_vectors(path, columns, rows, fields):
    # Flag each vector with 1 and end the file with F and the vector count
    with open(path, "w") as file:
        file.write(f"// Generated by tests/gen_fp_vectors.py with seed {SEED}. Do not edit.\n")
        file.write(f"// Columns: flag {' '.join(columns)}\n")
        for row in rows:
            file.write("1_" + "_".join(f"{value:0{width}X}" for value, width in zip(row, fields)) + "\n")
        file.write(f"F_{len(rows):0{sum(fields)}X}\n")
    print(f"wrote {path}: {len(rows)} vectors")


def main():
    parser = argparse.ArgumentParser(description="Write the floating-point vectors.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent / "cases"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)
    cases = Cases(rng)
    write_vectors(out / "fp32_add.vec", ["a", "b", "sum"], add_cases(cases), [8, 8, 8])
    write_vectors(out / "bf16_round.vec", ["fp32", "bf16"], round_cases(cases), [8, 4])
    write_vectors(out / "bf16_widen.vec", ["bf16", "fp32"], widen_cases(), [4, 8])


if __name__ == "__main__":
    main()
