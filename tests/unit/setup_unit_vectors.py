#!/usr/bin/env python3
"""Random and corner vectors for fp32_add, fp32_mul and two_term_product, with expected results."""

import argparse
import os
import random

import setup_reference as ref

MASK24 = (1 << 24) - 1


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_float(rng, exponent_low=0, exponent_high=255):
    """Operand of any class, weighted towards normal numbers in the given exponent range."""
    kind = rng.random()
    sign = rng.getrandbits(1)
    if kind < 0.03:
        return pack(sign, 0, 0)
    if kind < 0.05:
        return pack(sign, 0, rng.getrandbits(23))
    if kind < 0.06:
        return pack(sign, 255, 0)
    if kind < 0.07:
        return pack(sign, 255, rng.getrandbits(23) | 1)
    if kind < 0.15:
        return rng.getrandbits(32)
    exponent = rng.randint(max(exponent_low, 1), min(exponent_high, 254))
    fraction = rng.getrandbits(23)
    if rng.random() < 0.1:
        fraction = rng.choice([0, 0x7FFFFF, 1, 0x400000, 0x7FFFFE])
    return pack(sign, exponent, fraction)


def near(rng, bits, spread):
    """An operand close to bits: same exponent region, fraction moved a little."""
    exponent = (bits >> 23) & 0xFF
    exponent = min(254, max(1, exponent + rng.randint(-spread, spread)))
    fraction = ((bits & 0x7FFFFF) + rng.randint(-3, 3)) & 0x7FFFFF
    return pack(rng.getrandbits(1), exponent, fraction)


def random_position(rng):
    """Signed position magnitude as the hardware gets it: sign and 24-bit magnitude."""
    choice = rng.random()
    if choice < 0.05:
        magnitude = 0
    elif choice < 0.10:
        magnitude = rng.choice([1, 2, 256, MASK24, MASK24 - 1, 1 << 23])
    elif choice < 0.5:
        magnitude = rng.getrandbits(24)
    else:
        magnitude = rng.getrandbits(rng.randint(1, 24))
    return rng.getrandbits(1), magnitude


def adder_vectors(rng, count):
    vectors = []

    # ties, cancellation and range limits
    one = 0x3F800000
    vectors.append((one, 0x33800000))                      # 1 + 2^-24, tie to even
    vectors.append((one | 1, 0x33800000))                  # tie rounds up
    vectors.append((one, 0xB3800000))                      # 1 - 2^-24 is exact
    vectors.append((one, 0xBF800000))                      # exact zero
    vectors.append((0x80000000, 0x80000000))              # -0 + -0 gives +0
    vectors.append((0x7F7FFFFF, 0x7F7FFFFF))              # overflow
    vectors.append((0xFF7FFFFF, 0xFF7FFFFF))              # negative overflow
    vectors.append((0x7F7FFFFF, 0x73000000))              # tie that rounds up into overflow
    vectors.append((0x00800001, 0x80800000))              # difference below 2^-126
    vectors.append((0x01000000, 0x80800001))              # result just above 2^-126
    vectors.append((0x00800000, 0x00000001))              # subnormal operand
    vectors.append((0x7F800000, 0xFF800000))              # inf - inf
    vectors.append((0x7FC00001, 0x00000000))              # NaN and zero
    vectors.append((0x00000000, 0x3F800000))

    # half an ulp exactly, and half an ulp with a sticky bit far below the window
    for _ in range(40):
        a = pack(rng.getrandbits(1), rng.randint(30, 220), rng.getrandbits(23))
        exponent = ((a >> 23) & 0xFF) - 24
        for fraction in (0, 1, 0x7FFFFF):
            vectors.append((a, pack(rng.getrandbits(1), exponent, fraction)))

    for _ in range(count):
        mode = rng.random()
        a = random_float(rng)
        if mode < 0.3:
            b = near(rng, a, 0)
        elif mode < 0.6:
            b = near(rng, a, 30)
        elif mode < 0.7:
            b = near(rng, a, 2) ^ 0x80000000
        else:
            b = random_float(rng)
        vectors.append((a, b))
    return [(a, b, ref.add(a, b)) for a, b in vectors]


def multiplier_vectors(rng, count):
    vectors = [
        (0x3F800000, 0x3F800000),
        (0x7F7FFFFF, 0x40000000),              # overflow
        (0x00800000, 0x3F000000),              # product below 2^-126
        (0x00800000, 0x3F800001),              # just above
        (0x3F7FFFFF, 0x00800001),              # rounds up to 2^-126
        (0x80000000, 0x3F800000),              # -0 times 1 gives +0
        (0x7F800000, 0x00000000),              # inf times zero
        (0x00000001, 0x7F7FFFFF),              # subnormal operand
        (0x3FFFFFFF, 0x3FFFFFFF),
        (0x5F800000, 0x5F800000),              # 2^64 squared overflows
        (0x1F800000, 0x1F800000),              # 2^-64 squared flushes
    ]
    # ties: 3 m times 1.5 has one bit below the kept 24 when m is odd and below 2^25 / 3
    for _ in range(60):
        significand = rng.randrange(0x800001, 0xAAAAAA, 2)
        a = pack(rng.getrandbits(1), rng.randint(60, 190), significand & 0x7FFFFF)
        b = pack(rng.getrandbits(1), rng.randint(60, 190), 0x400000)
        vectors.append((a, b))

    for _ in range(count):
        mode = rng.random()
        if mode < 0.3:
            # exponents whose sum straddles the range limits
            low = rng.random() < 0.5
            ea = rng.randint(1, 254)
            target = rng.randint(-3, 3) + (127 if low else 127 + 254)
            eb = min(254, max(1, target - ea))
            a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), eb, rng.getrandbits(23))
        else:
            a = random_float(rng)
            b = random_float(rng)
        vectors.append((a, b))
    return [(a, b, ref.multiply(a, b)) for a, b in vectors]


def signed(sign, magnitude):
    return -magnitude if sign else magnitude


def two_term_vectors(rng, count):
    vectors = []

    def add(f0, s0, m0, f1, s1, m1):
        vectors.append((f0, s0, m0, f1, s1, m1))

    one = 0x3F800000
    add(one, 0, 256, 0x33800000, 0, 256)          # 1 + 2^-24, tie to even
    add(one | 1, 0, 256, 0x33800000, 0, 256)      # tie rounds up
    add(one, 0, 256, one, 1, 256)                 # exact zero
    add(one, 0, MASK24, one, 1, MASK24)           # exact zero at full width
    add(one, 0, MASK24, one | 1, 1, MASK24)       # deep cancellation
    add(0x7F7FFFFF, 0, MASK24, 0x7F7FFFFF, 0, MASK24)   # overflow
    add(0x00800000, 0, 1, 0, 0, 0)                # below 2^-126
    add(0x04000000, 0, 256, 0x84000000, 0, 255)   # small difference
    add(0x7FC00000, 0, 0, one, 0, 1)              # NaN with a zero position
    add(0x00000005, 0, 77, one, 0, 3)             # subnormal operand
    add(one, 0, 0, one, 1, 0)                     # both positions zero
    add(0x4B7FFFFF, 0, 1, 0x3F800000, 1, 1)       # exponent difference 23
    add(0x3F800000, 0, 1, 0x2F800000, 1, MASK24)  # larger exponent, smaller product

    # a tie in the first product alone, then the same with a far smaller second product of either sign
    for _ in range(20):
        significand = rng.randrange(0x800001, 0xAAAAAA, 2)
        exponent = rng.randint(100, 200)
        first = pack(rng.getrandbits(1), exponent, significand & 0x7FFFFF)
        add(first, rng.getrandbits(1), 3, 0, 0, 0)
        for difference in range(20, 90, 3):
            second = pack(rng.getrandbits(1), exponent - difference, rng.getrandbits(23))
            add(first, rng.getrandbits(1), 3, second, rng.getrandbits(1), rng.choice([1, MASK24, 3]))

    # 2^23 minus a product 2^(d-2) + 1 shifted by d: the far bit alone decides between a tie and
    # rounding down, so the sticky bit must cover it at every shift where it falls out of the window
    for shift in range(26, 50):
        product = (1 << (shift - 2)) + 1
        for position in range(1, 1 << 12, 2):
            if product % position == 0 and 1 << 23 <= product // position < 1 << 24:
                significand = product // position
                for sign in (0, 1):
                    add(pack(sign, 127, 0), 0, 1, pack(sign ^ 1, 127 - shift, significand & 0x7FFFFF), 0, position)
                break

    for _ in range(count):
        mode = rng.random()
        s0, m0 = random_position(rng)
        s1, m1 = random_position(rng)
        f0 = random_float(rng)
        if mode < 0.25:
            # cancellation: f1 q1 close to -f0 q0
            f1 = near(rng, f0, 0)
            s1 = s0 ^ (f0 >> 31) ^ (f1 >> 31) ^ 1
            m1 = max(0, min(MASK24, m0 + rng.randint(-2, 2)))
        elif mode < 0.55:
            f1 = near(rng, f0, rng.choice([1, 4, 24, 30, 60, 90]))
        elif mode < 0.65:
            f1 = random_float(rng, 1, 30) if rng.random() < 0.5 else random_float(rng, 225, 254)
            f0 = random_float(rng, 1, 30) if rng.random() < 0.5 else random_float(rng, 225, 254)
        else:
            f1 = random_float(rng)
        add(f0, s0, m0, f1, s1, m1)

    result = []
    for f0, s0, m0, f1, s1, m1 in vectors:
        expected = ref.two_term_product(f0, signed(s0, m0), f1, signed(s1, m1))
        result.append((f0, s0, m0, f1, s1, m1, expected))
    return result


def write(path, rows, widths):
    with open(path, "w") as out:
        out.write("%08x\n" % len(rows))
        for row in rows:
            out.write(" ".join(format(value, "0%dx" % width) for value, width in zip(row, widths)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "add.hex"), adder_vectors(rng, args.count), (8, 8, 8))
    write(os.path.join(args.out, "mul.hex"), multiplier_vectors(rng, args.count), (8, 8, 8))
    write(os.path.join(args.out, "two_term.hex"), two_term_vectors(rng, args.count),
          (8, 1, 6, 8, 1, 6, 8))


if __name__ == "__main__":
    main()
