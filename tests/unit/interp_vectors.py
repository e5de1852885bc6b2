#!/usr/bin/env python3
"""Vectors for the interpolator's unit tests, from an exact transcription of the interpolation arithmetic."""

import argparse
import os
import random
import sys
from fractions import Fraction

NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


def exponent_of(value):
    return (value >> 23) & 0xFF


def round_fp32(exact):
    """Round a rational once to FP32: nearest even, overflow to infinity, below 2^-126 to +0."""
    if exact == 0:
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = -exact if exact < 0 else exact
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    if Fraction(2) ** (power + 1) <= magnitude:
        power += 1
    scaled = magnitude / Fraction(2) ** (power - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa % 2 == 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        power += 1
    if power > 127:
        return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY
    if power < -126:
        return 0
    return (sign << 31) | ((power + 127) << 23) | (mantissa - (1 << 23))


def aligned_mantissa(value, emax):
    """Step 3: 28-bit two's complement mantissa aligned to emax, magnitude truncated."""
    exponent = exponent_of(value)
    if exponent == 0:
        return 0
    significand = (1 << 23) | (value & 0x7FFFFF)
    shift = emax - exponent
    magnitude = (significand << 3) >> shift if shift < 27 else 0
    return -magnitude if value >> 31 else magnitude


def plane_emax(a, b, c):
    return max(exponent_of(a), exponent_of(b), exponent_of(c))


def plane_special(a, b, c):
    return any(exponent_of(v) == 255 for v in (a, b, c))


def interpolate_sum(a_aligned, b_aligned, c_aligned, emax, special, x, y):
    """Steps 4 and 5 from aligned mantissas."""
    if special:
        return NAN
    total = a_aligned * x + b_aligned * y + 2 * c_aligned
    return round_fp32(Fraction(total) * Fraction(2) ** (emax - 154))


def interpolate(a, b, c, px, py):
    """The whole interpolation of one plane at pixel (px, py)."""
    emax = plane_emax(a, b, c)
    if plane_special(a, b, c):
        return NAN
    if emax == 0:
        return 0
    return interpolate_sum(aligned_mantissa(a, emax), aligned_mantissa(b, emax), aligned_mantissa(c, emax),
                           emax, False, 2 * px + 1, 2 * py + 1)


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_operand(rng, exponent):
    return fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))


def random_plane(rng, emax=None, spread=30):
    """Three operands whose exponents lie up to spread below emax; one of them reaches emax."""
    if emax is None:
        emax = rng.randint(1, 254)
    exponents = [max(1, emax - rng.randint(0, spread)) for _ in range(3)]
    exponents[rng.randrange(3)] = emax
    return [random_operand(rng, e) for e in exponents]


# Lane vectors: aligned mantissas, emax, special flag, pixel and expected result


def pack_lane_vector(a_aligned, b_aligned, c_aligned, emax, special, px, py, expected):
    assert 0 <= emax <= 255 and 0 <= px < 32 and 0 <= py < 32
    mask = (1 << 28) - 1
    word = a_aligned & mask
    word |= (b_aligned & mask) << 28
    word |= (c_aligned & mask) << 56
    word |= emax << 84
    word |= int(special) << 92
    word |= px << 93
    word |= py << 98
    word |= expected << 103
    return word


class LaneVectors:
    def __init__(self):
        self.words = []
        self.classes = {}

    def add_aligned(self, a_aligned, b_aligned, c_aligned, emax, special, px, py):
        assert all(abs(v) <= ALIGNED_LIMIT for v in (a_aligned, b_aligned, c_aligned))
        expected = interpolate_sum(a_aligned, b_aligned, c_aligned, emax, special, 2 * px + 1, 2 * py + 1)
        self.words.append(pack_lane_vector(a_aligned, b_aligned, c_aligned, emax, special, px, py, expected))
        self.count_class(a_aligned, b_aligned, c_aligned, emax, special, px, py, expected)

    def add_plane(self, a, b, c, px, py):
        emax = plane_emax(a, b, c)
        special = plane_special(a, b, c)
        aligned = [aligned_mantissa(v, emax) for v in (a, b, c)]
        self.add_aligned(*aligned, emax, special, px, py)
        assert self.words[-1] >> 103 == interpolate(a, b, c, px, py)

    def count_class(self, a_aligned, b_aligned, c_aligned, emax, special, px, py, expected):
        total = a_aligned * (2 * px + 1) + b_aligned * (2 * py + 1) + 2 * c_aligned
        names = []
        if special:
            names.append("nan")
        elif total == 0:
            names.append("exact zero")
        elif expected in (POSITIVE_INFINITY, NEGATIVE_INFINITY):
            names.append("overflow")
        elif expected == 0:
            names.append("underflow")
        else:
            names.append("normal")
            if expected >> 31:
                names.append("negative")
        if not special and total != 0:
            magnitude = abs(total)
            extra = magnitude.bit_length() - 24
            if extra > 0:
                low = magnitude & ((1 << extra) - 1)
                half = 1 << (extra - 1)
                if low == half:
                    names.append("tie")
                if (magnitude >> extra) == (1 << 24) - 1 and low >= half:
                    names.append("carry out")
            names.append("width %d" % min(magnitude.bit_length(), 34))
        for name in names:
            self.classes[name] = self.classes.get(name, 0) + 1


ALIGNED_LIMIT = (1 << 27) - 8
LARGEST_TOTAL = ALIGNED_LIMIT * 128


def craft_total(rng, total, emax):
    """Aligned mantissas and a pixel whose sum S is exactly total, or None when no pixel reaches it."""
    pixels = [(px, py) for px in range(32) for py in range(32)
              if ALIGNED_LIMIT * (2 * px + 2 * py + 4) >= abs(total) + 8]
    for _ in range(1000):
        if not pixels:
            return None
        px, py = rng.choice(pixels)
        x = 2 * px + 1
        y = 2 * py + 1
        a_aligned = max(-ALIGNED_LIMIT, min(ALIGNED_LIMIT, total // x - rng.randint(0, 3)))
        rest = total - a_aligned * x
        b_aligned = max(-ALIGNED_LIMIT, min(ALIGNED_LIMIT, rest // y))
        rest -= b_aligned * y
        if rest % 2:
            b_aligned += 1 if b_aligned < ALIGNED_LIMIT else -1
            rest = total - a_aligned * x - b_aligned * y
        c_aligned = rest // 2
        if rest % 2 == 0 and abs(c_aligned) <= ALIGNED_LIMIT and abs(b_aligned) <= ALIGNED_LIMIT:
            return a_aligned, b_aligned, c_aligned, emax, False, px, py
    return None


def add_total(vectors, rng, total, emax):
    crafted = craft_total(rng, total, emax)
    if crafted:
        vectors.add_aligned(*crafted)


def lane_vectors(rng):
    vectors = LaneVectors()

    # Random planes with exponents up to 30 apart
    for _ in range(3000):
        vectors.add_plane(*random_plane(rng), rng.randrange(32), rng.randrange(32))

    # Every exponent difference from 0 to 30 on each operand
    for difference in range(31):
        for position in range(3):
            for _ in range(6):
                emax = rng.randint(31, 220)
                exponents = [emax, emax, emax]
                exponents[position] = emax - difference
                plane = [random_operand(rng, e) for e in exponents]
                vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))

    # Zero operands, subnormal patterns among them, and all-zero planes
    for _ in range(300):
        plane = random_plane(rng)
        for position in range(3):
            if rng.random() < 0.4:
                plane[position] = fp32(rng.getrandbits(1), 0, rng.getrandbits(23) if rng.random() < 0.5 else 0)
        vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))
    for _ in range(20):
        plane = [fp32(rng.getrandbits(1), 0, rng.getrandbits(23)) for _ in range(3)]
        vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))

    # Opposite signs that cancel exactly or nearly, down to single bits
    for _ in range(600):
        emax = rng.randint(1, 254)
        fraction = rng.getrandbits(23)
        px = rng.randrange(32)
        a = fp32(0, emax, fraction)
        b = fp32(1, emax, fraction)
        c = fp32(rng.getrandbits(1), max(1, emax - rng.randint(20, 60)), rng.getrandbits(23))
        if rng.random() < 0.3:
            c = 0
        vectors.add_plane(a, b, c, px, px if rng.random() < 0.7 else rng.randrange(32))
    for _ in range(600):
        emax = rng.randint(1, 254)
        width = rng.randint(1, 34)
        total = rng.choice((-1, 1)) * rng.randint(1 << (width - 1), (1 << width) - 1)
        add_total(vectors, rng, total, emax)

    # Results that overflow, including by the rounding carry
    for _ in range(300):
        plane = random_plane(rng, emax=rng.randint(245, 254), spread=4)
        vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))
    for _ in range(200):
        width = rng.randint(28, 34)
        extra = width - 24
        total = (((1 << 24) - 1) << extra) | rng.randint(1 << (extra - 1), (1 << extra) - 1)
        emax = 255 - width + 27 + rng.choice((-1, 0, 0))
        if emax <= 254:
            add_total(vectors, rng, rng.choice((-1, 1)) * total, emax)

    # Results near and below 2^-126, including a rounding carry into the smallest normal
    for _ in range(300):
        plane = random_plane(rng, emax=rng.randint(1, 40), spread=6)
        vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))
    for _ in range(100):
        width = rng.randint(25, 34)
        extra = width - 24
        total = (((1 << 24) - 1) << extra) | rng.randint(0, (1 << extra) - 1)
        emax = 27 - width + rng.choice((0, 1, 2))
        if emax >= 1:
            add_total(vectors, rng, rng.choice((-1, 1)) * total, emax)

    # Ties to even and carries out of the mantissa
    for _ in range(400):
        width = rng.randint(25, 34)
        extra = width - 24
        mantissa = rng.choice((rng.randint(1 << 23, (1 << 24) - 1), (1 << 24) - 1, (1 << 24) - 2))
        total = (mantissa << extra) | (1 << (extra - 1))
        if rng.random() < 0.3:
            total |= rng.randint(1, (1 << (extra - 1)) - 1) if extra > 1 else 0
        add_total(vectors, rng, rng.choice((-1, 1)) * total, rng.randint(30, 220))

    # One sticky bit at each position below the guard bit, on an even mantissa, rounds up rather than to even
    for width in range(26, 35):
        extra = width - 24
        for position in list(range(extra - 1)) * 3:
            mantissa = rng.randint(1 << 22, (1 << 23) - 2) * 2
            total = (mantissa << extra) | (1 << (extra - 1)) | (1 << position)
            add_total(vectors, rng, rng.choice((-1, 1)) * total, rng.randint(30, 220))

    # Largest sums of both signs
    for sign in (1, -1):
        vectors.add_aligned(sign * ALIGNED_LIMIT, sign * ALIGNED_LIMIT, sign * ALIGNED_LIMIT, 200, False, 31, 31)

    # Infinity and NaN operands
    for _ in range(150):
        plane = random_plane(rng)
        plane[rng.randrange(3)] = fp32(rng.getrandbits(1), 255, rng.getrandbits(23) if rng.random() < 0.5 else 0)
        vectors.add_plane(*plane, rng.randrange(32), rng.randrange(32))

    # Every pixel of a tile for two planes
    for plane in (random_plane(rng, spread=3), random_plane(rng, spread=12)):
        for py in range(32):
            for px in range(32):
                vectors.add_plane(*plane, px, py)

    return vectors


# Interpolator scenario: tiles, coefficient rows, quads and the beats expected at frag_data

TILES = [
    # tag, K, triangles, pages
    (10, 16, 8, [5, 2]),
    (11, 2, 24, [7]),
    (12, 1, 16, [0]),
    (13, 5, 11, [3, 6]),
    (14, 15, 4, [1]),
    (15, 4, 8, [4]),
]

SETUP_TAG = 200


def plane_row_word(a, b, c):
    return a | (b << 32) | (c << 64) | (plane_emax(a, b, c) << 96) | (int(plane_special(a, b, c)) << 104)


def scenario_plane(rng):
    kind = rng.random()
    if kind < 0.04:
        plane = random_plane(rng)
        plane[rng.randrange(3)] = fp32(rng.getrandbits(1), 255, rng.getrandbits(23))
        return plane
    if kind < 0.10:
        plane = random_plane(rng)
        plane[rng.randrange(3)] = 0
        return plane
    if kind < 0.14:
        return random_plane(rng, emax=rng.randint(240, 254), spread=3)
    if kind < 0.18:
        return random_plane(rng, emax=rng.randint(1, 30), spread=3)
    return random_plane(rng, emax=rng.randint(100, 154), spread=rng.choice((2, 8, 30)))


def swept_plane(rng, index):
    """Plane number index of a sweep that puts each operand at every shift from 0 to 27 and beyond."""
    position = index % 3
    difference = index // 3
    if difference == 28:
        difference = rng.randint(28, 60)
    emax = rng.randint(70, 200)
    exponents = [emax - rng.randint(0, 3) for _ in range(3)]
    exponents[(position + 1) % 3] = emax
    exponents[position] = max(1, emax - difference)
    return [random_operand(rng, e) for e in exponents]


def build_coefficients(rng):
    ram = [[rng.getrandbits(128) for _ in range(256)] for _ in range(2)]
    planes = {}
    swept = 0
    for tag, components, triangles, pages in TILES:
        beats = (components + 1) // 2
        for triangle in range(triangles):
            for component in range(components):
                plane = scenario_plane(rng) if swept >= 3 * 29 else swept_plane(rng, swept)
                swept += 1
                planes[(tag, triangle, component)] = plane
                block_row = triangle * beats + component // 2
                row = pages[block_row // 32] * 32 + block_row % 32
                ram[component % 2][row] = plane_row_word(*plane)
            if components % 2:
                # The unused odd plane of the last row holds stale data, special flag included.
                block_row = triangle * beats + beats - 1
                row = pages[block_row // 32] * 32 + block_row % 32
                ram[1][row] = rng.getrandbits(105) | (1 << 104)
    return ram, planes


def quad_word(tag, triangle, qx, qy, mask, release):
    return mask | (qx << 4) | (qy << 8) | (triangle << 12) | (tag << 20) | (release << 28)


def expected_beats(planes, tag, components, triangle, qx, qy):
    beats = []
    count = (components + 1) // 2
    for beat in range(count):
        data = 0
        for slot in range(2):
            component = 2 * beat + slot
            for pixel in range(4):
                px = 2 * qx + pixel % 2
                py = 2 * qy + pixel // 2
                value = 0
                if component < components:
                    value = interpolate(*planes[(tag, triangle, component)], px, py)
                data |= value << (32 * (4 * slot + pixel))
        beats.append(data | (int(beat == count - 1) << 256))
    return beats


class Scenario:
    def __init__(self, planes):
        self.planes = planes
        self.components = {tag: components for tag, components, _, _ in TILES}
        self.quads = []
        self.beats = []
        self.stalls_from = 0

    def add(self, tag, triangle, qx, qy, mask, release=0, gate=None, wait=0, window=False):
        """gate: (setup tag, written) while the quad is offered, for wait cycles when wait is not zero.
        window: the quad belongs to the throughput window."""
        setup_tag, written = gate if gate else (SETUP_TAG, 0)
        word = quad_word(tag, triangle, qx, qy, mask, release)
        word |= wait << 32
        word |= setup_tag << 40
        word |= written << 48
        word |= int(window) << 56
        self.quads.append(word)
        if mask:
            self.beats += expected_beats(self.planes, tag, self.components[tag], triangle, qx, qy)


def build_quads(rng, planes):
    scenario = Scenario(planes)
    tiles = {tag: triangles for tag, _, triangles, _ in TILES}

    def random_quad(tag, triangle, window=False):
        scenario.add(tag, triangle, rng.randrange(16), rng.randrange(16), rng.randint(1, 15), window=window)

    # Every triangle of every tile, several quads each, two tiles interleaved
    order = [tag for tag, _, _, _ in TILES]
    for first, second in zip(order[0::2], order[1::2]):
        for triangle in range(max(tiles[first], tiles[second])):
            for tag in (first, second):
                if triangle < tiles[tag]:
                    for _ in range(rng.choice((1, 2, 4, 5))):
                        random_quad(tag, triangle)

    # Quads alternating between triangles, so that the register file reloads each time
    for _ in range(60):
        tag = rng.choice(order)
        random_quad(tag, rng.randrange(tiles[tag]))

    # Two-quad triangles back to back at K = 1 and 2, and long runs at K = 16 and 2
    for tag in (11, 12, 11, 12):
        for triangle in range(tiles[tag]):
            random_quad(tag, triangle)
            random_quad(tag, triangle)
    for tag in (10, 11):
        for triangle in range(tiles[tag]):
            for _ in range(4):
                random_quad(tag, triangle, window=True)
    scenario.stalls_from = len(scenario.quads)

    # Admission: the tile in setup with triangles not yet written, its release, S + 1, empty masks
    for _ in range(40):
        tag = rng.choice(order)
        triangle = rng.randrange(tiles[tag])
        qx = rng.randrange(16)
        qy = rng.randrange(16)
        case = rng.randrange(4)
        if case == 0:
            scenario.add(tag, triangle, qx, qy, rng.randint(1, 15), gate=(tag, triangle), wait=rng.randint(1, 6))
        elif case == 1:
            scenario.add(tag, triangle, qx, qy, rng.randint(1, 15), gate=(tag, triangle + rng.randint(1, 3)))
        elif case == 2:
            scenario.add(tag, triangle, qx, qy, rng.randint(1, 15), gate=((tag - 1) % 256, 255), wait=rng.randint(1, 6))
        else:
            scenario.add(tag, triangle, qx, qy, 0, release=1, gate=(tag, 255), wait=rng.randint(1, 6))

    # Releases: a last quad with beats, then markers for tiles that were released by it
    for tag in order:
        scenario.add(tag, rng.randrange(tiles[tag]), rng.randrange(16), rng.randrange(16), rng.randint(1, 15),
                     release=1)
    for _ in range(6):
        scenario.add(rng.choice(order), rng.randrange(256), 0, 0, 0, release=1)

    # A released tag that comes back, as the tile 256 tags on would, reads the SRAMs again: after a last quad
    # with beats, and after a release marker
    for tag in (10, 13, 11):
        triangle = rng.randrange(tiles[tag])
        random_quad(tag, triangle)
        scenario.add(tag, triangle, rng.randrange(16), rng.randrange(16), rng.randint(1, 15), release=1)
        random_quad(tag, triangle)
        scenario.add(tag, rng.randrange(256), 0, 0, 0, release=1)
        random_quad(tag, triangle)

    # After the releases every tag reads the SRAMs again
    for _ in range(80):
        tag = rng.choice(order)
        random_quad(tag, rng.randrange(tiles[tag]))

    return scenario


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    rng = random.Random(arguments.seed)

    vectors = lane_vectors(rng)
    required = ["nan", "exact zero", "overflow", "underflow", "normal", "negative", "tie", "carry out"]
    required += ["width %d" % width for width in range(1, 35)]
    missing = [name for name in required if vectors.classes.get(name, 0) < 5]
    if missing:
        sys.exit("lane vectors miss: " + ", ".join(missing))
    write_hex(os.path.join(arguments.folder, "lane_vectors.hex"), vectors.words, 34)
    write_hex(os.path.join(arguments.folder, "lane_count.hex"), [len(vectors.words)], 8)
    summary = ", ".join("%s %d" % item for item in sorted(vectors.classes.items()) if not item[0].startswith("width"))
    print("lane vectors: %d (%s)" % (len(vectors.words), summary))

    ram, planes = build_coefficients(rng)
    scenario = build_quads(rng, planes)
    tiles = [0] * 256
    for tag, components, _, pages in TILES:
        page_list = 0
        for index, page in enumerate(pages):
            page_list |= page << (3 * index)
        tiles[tag] = components | (page_list << 5)
    write_hex(os.path.join(arguments.folder, "tiles.hex"), tiles, 5)
    write_hex(os.path.join(arguments.folder, "sram_0.hex"), ram[0], 32)
    write_hex(os.path.join(arguments.folder, "sram_1.hex"), ram[1], 32)
    write_hex(os.path.join(arguments.folder, "quads.hex"), scenario.quads, 14)
    write_hex(os.path.join(arguments.folder, "beats.hex"), scenario.beats, 65)
    # Output stalls and a core reset from the end of the throughput window to two thirds of the rest
    stalls_until = scenario.stalls_from + 2 * (len(scenario.quads) - scenario.stalls_from) // 3
    counts = [len(scenario.quads), len(scenario.beats), scenario.stalls_from, stalls_until]
    write_hex(os.path.join(arguments.folder, "scenario_count.hex"), counts, 8)
    print("scenario: %d quads, %d beats" % (len(scenario.quads), len(scenario.beats)))


if __name__ == "__main__":
    main()
