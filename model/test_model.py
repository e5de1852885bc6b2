"""Tests of the reference model against exact rational arithmetic and the specification's examples."""

import os
import random
import struct
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import attr_interp_model as model  # noqa: E402
import make_cases  # noqa: E402


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Rational reference

def reference_value(bits):
    """Exact value of an operand, None for infinity or NaN."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 255:
        return None
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def reference_round(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent + 127 >= 255:
        return sign | 0x7F800000
    if exponent + 127 <= 0:
        return 0
    return sign | (exponent + 127) << 23 | (kept - (1 << 23))


def reference_operation(function, *operands):
    values = [reference_value(bits) for bits in operands]
    if any(value is None for value in values):
        return model.QUIET_NAN
    return reference_round(function(*values))


def reference_interpolate(plane_a, plane_b, plane_c, centre_x, centre_y):
    values = [reference_value(bits) for bits in (plane_a, plane_b, plane_c)]
    if any(value is None for value in values):
        return model.QUIET_NAN
    largest = max((bits >> 23) & 0xFF for bits in (plane_a, plane_b, plane_c))
    if largest == 0:
        return 0
    unit = Fraction(2) ** (largest - 153)
    aligned = []
    for value in values:
        count = abs(value) / unit
        truncated = count.numerator // count.denominator
        aligned.append(-truncated if value < 0 else truncated)
    total = aligned[0] * centre_x + aligned[1] * centre_y + 2 * aligned[2]
    return reference_round(total * unit / 2)


# Operands

CORNER_OPERANDS = [
    0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80400000, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x4B800000, 0x4B800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF, 0x33800000, 0x34000000, 0x0C800000, 0x1F800000,
]


def random_operand(rng):
    kind = rng.random()
    if kind < 0.25:
        return rng.getrandbits(32)
    if kind < 0.35:
        return rng.choice(CORNER_OPERANDS)
    sign = rng.getrandbits(1) << 31
    if kind < 0.55:
        exponent = rng.choice((1, 2, 3, 4, 250, 251, 252, 253, 254))
    else:
        exponent = rng.randint(100, 154)
    return sign | exponent << 23 | rng.getrandbits(23)


def neighbour(rng, bits):
    """An operand a few units in the last place from bits, for cancellation."""
    return (bits + rng.randint(-3, 3)) & model.WORD_MASK


def finite_normal(rng, low=100, high=154):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


# Rounding

@pytest.mark.parametrize("mantissa, exponent", [
    ((1 << 24) + 1, 0), ((1 << 24) + 3, 0), ((1 << 25) + 2, -3), ((1 << 25) + 6, -3),
    (-((1 << 24) + 1), 0), ((1 << 24) - 1, 104), ((1 << 25) - 1, 103), ((1 << 24) + 1, 103),
    ((1 << 25) - 1, -151), ((1 << 24) - 1, -150), ((1 << 25) - 2, -151), ((1 << 28) - 1, -154),
    (1, -126), (1, -127), (3, -128), (1, 127), (1, 128), (-1, 128), (0, 0), (5, -3),
])
def test_round_corners(mantissa, exponent):
    expected = reference_round(Fraction(mantissa) * Fraction(2) ** exponent)
    assert model.round_fp32(mantissa, exponent) == expected


def test_round_random():
    rng = random.Random(11)
    for _ in range(20000):
        mantissa = rng.getrandbits(rng.randint(1, 60)) * rng.choice((-1, 1))
        exponent = rng.randint(-220, 140)
        expected = reference_round(Fraction(mantissa) * Fraction(2) ** exponent)
        assert model.round_fp32(mantissa, exponent) == expected, (mantissa, exponent)


def test_round_ties_to_even():
    assert model.round_fp32((1 << 24) + 1, 0) == bits_of(2.0 ** 24)
    assert model.round_fp32((1 << 24) + 3, 0) == bits_of(2.0 ** 24 + 4)
    assert model.round_fp32(-((1 << 24) + 3), 0) == bits_of(-(2.0 ** 24 + 4))


def test_round_range_limits():
    # just below 2**128 rounds up to infinity, and the largest finite value stays
    assert model.round_fp32((1 << 25) - 1, 103) == model.POSITIVE_INFINITY
    assert model.round_fp32(-((1 << 25) - 1), 103) == model.NEGATIVE_INFINITY
    assert model.round_fp32((1 << 24) - 1, 104) == 0x7F7FFFFF
    # below 2**-126 becomes +0, unless rounding reaches 2**-126
    assert model.round_fp32(-((1 << 24) - 1), -150) == 0
    assert model.round_fp32((1 << 25) - 1, -151) == 0x00800000
    assert model.round_fp32(0, 0) == 0


# Arithmetic helpers

def test_sub_random_and_corners():
    rng = random.Random(12)
    pairs = [(a, b) for a in CORNER_OPERANDS for b in CORNER_OPERANDS]
    for _ in range(20000):
        first = random_operand(rng)
        second = neighbour(rng, first) if rng.random() < 0.3 else random_operand(rng)
        pairs.append((first, second))
    for first, second in pairs:
        expected = reference_operation(lambda a, b: a - b, first, second)
        assert model.fp_sub(first, second) == expected, (hex(first), hex(second))


def test_mul_random_and_corners():
    rng = random.Random(13)
    pairs = [(a, b) for a in CORNER_OPERANDS for b in CORNER_OPERANDS]
    pairs += [(random_operand(rng), random_operand(rng)) for _ in range(20000)]
    for first, second in pairs:
        expected = reference_operation(lambda a, b: a * b, first, second)
        assert model.fp_mul(first, second) == expected, (hex(first), hex(second))


def test_two_term_product_random():
    rng = random.Random(14)
    for _ in range(10000):
        first = random_operand(rng)
        second = neighbour(rng, first) if rng.random() < 0.3 else random_operand(rng)
        first_position = rng.randint(-(1 << 24) + 1, (1 << 24) - 1)
        second_position = (first_position if rng.random() < 0.2
                           else rng.randint(-(1 << 24) + 1, (1 << 24) - 1))
        expected = reference_operation(
            lambda a, b: (a * first_position + b * second_position) / 256, first, second)
        assert model.two_term_product(first, first_position, second, second_position) == expected


def test_two_term_product_rounds_once():
    # each product alone is exact, their sum needs rounding once: 1 + 2**-24 + 2**-48
    first = bits_of(1.0 + 2.0 ** -23)
    second = bits_of(2.0 ** -24)
    result = model.two_term_product(first, 256, second, 256 + 1)
    expected = reference_round((Fraction(1) + Fraction(1, 2 ** 23)) + Fraction(257, 256 * 2 ** 24))
    assert result == expected


def test_flushed_and_special_operands():
    assert model.fp_sub(0x00000001, 0x80000000) == 0
    assert model.fp_mul(0x007FFFFF, bits_of(2.0 ** 100)) == 0
    assert model.fp_sub(bits_of(1.0), bits_of(1.0)) == 0
    assert model.fp_sub(0xFF800000, 0xFF800000) == model.QUIET_NAN
    assert model.fp_mul(0x7F800000, 0) == model.QUIET_NAN
    assert model.two_term_product(0x7FC00000, 0, 0, 0) == model.QUIET_NAN
    assert model.fp_mul(bits_of(2.0 ** 100), bits_of(2.0 ** 100)) == model.POSITIVE_INFINITY
    assert model.fp_mul(bits_of(2.0 ** -100), bits_of(-(2.0 ** -100))) == 0


def test_position_field():
    assert model.position(0x00000100) == 256
    assert model.position(0xFFFFFF00) == -256
    assert model.position(0x00800000) == -(1 << 23)
    assert model.position(0x12345678) == 0x345678


# Setup

def test_setup_unit_triangle_passes_values_through():
    rng = random.Random(21)
    for _ in range(2000):
        u0, u1, u2 = (finite_normal(rng, 110, 140) for _ in range(3))
        plane = model.setup_plane(u0, u1, u2, 0, 0, 256, 0, 0, 256, bits_of(1.0))
        assert plane == (model.fp_sub(u1, u0), model.fp_sub(u2, u0), u0)


def test_setup_order_against_rational_steps():
    rng = random.Random(22)
    for _ in range(3000):
        points = [rng.randint(-(1 << 23), (1 << 23) - 1) if rng.random() < 0.1
                  else rng.randint(-16 * 256, 48 * 256) for _ in range(6)]
        x0, y0, x1, y1, x2, y2 = points
        u0, u1, u2, reciprocal = (random_operand(rng) if rng.random() < 0.2 else finite_normal(rng)
                                  for _ in range(4))

        d1 = reference_operation(lambda a, b: a - b, u1, u0)
        d2 = reference_operation(lambda a, b: a - b, u2, u0)
        a = reference_operation(lambda p, q: p * Fraction(y2 - y0, 256) - q * Fraction(y1 - y0, 256),
                                d1, d2)
        b = reference_operation(lambda p, q: q * Fraction(x1 - x0, 256) - p * Fraction(x2 - x0, 256),
                                d1, d2)
        plane_a = reference_operation(lambda p, q: p * q, a, reciprocal)
        plane_b = reference_operation(lambda p, q: p * q, b, reciprocal)
        t = reference_operation(lambda p, q: p * Fraction(x0, 256) + q * Fraction(y0, 256),
                                plane_a, plane_b)
        plane_c = reference_operation(lambda p, q: p - q, u0, t)

        assert model.setup_plane(u0, u1, u2, x0, y0, x1, y1, x2, y2, reciprocal) == (
            plane_a, plane_b, plane_c)


def test_setup_plane_reproduces_vertices():
    rng = random.Random(23)
    checked = 0
    while checked < 500:
        corners = [(rng.randint(-8 * 256, 40 * 256), rng.randint(-8 * 256, 40 * 256)) for _ in range(3)]
        area = make_cases.determinant(*corners)
        if abs(area) < 64 * 256 * 256:
            continue
        values = [rng.uniform(-10.0, 10.0) for _ in range(3)]
        words = [bits_of(value) for value in values]
        reciprocal = make_cases.reciprocal_determinant(*corners)
        (x0, y0), (x1, y1), (x2, y2) = corners
        plane = model.setup_plane(*words, x0, y0, x1, y1, x2, y2, reciprocal)
        coefficients = [float(reference_value(bits)) for bits in plane]
        for (x, y), word in zip(corners, words):
            estimate = coefficients[0] * x / 256 + coefficients[1] * y / 256 + coefficients[2]
            assert estimate == pytest.approx(struct.unpack("<f", struct.pack("<I", word))[0],
                                             abs=1e-3)
        checked += 1


def test_triangle_planes_uses_record_order():
    vertices = [
        [0, 0, bits_of(1.0), bits_of(5.0)],
        [256, 0, bits_of(3.0), bits_of(5.0)],
        [0, 256, bits_of(1.0), bits_of(-1.0)],
    ]
    triangle = model.Triangle((0, 1, 2), bits_of(1.0))
    planes = model.triangle_planes(vertices, triangle)
    assert planes[0] == (bits_of(2.0), 0, bits_of(1.0))
    assert planes[1] == (0, bits_of(-6.0), bits_of(5.0))
    swapped = model.triangle_planes(vertices, model.Triangle((1, 0, 2), bits_of(-1.0)))
    assert swapped[0][0] == bits_of(2.0)


# Interpolation

def test_interpolate_worked_example():
    # A = 1.0, B = C = 0 gives px + 1/2
    for pixel_x in range(32):
        for pixel_y in (0, 7, 31):
            result = model.interpolate(bits_of(1.0), 0, 0, 2 * pixel_x + 1, 2 * pixel_y + 1)
            assert result == bits_of(pixel_x + 0.5)


def test_interpolate_random_against_reference():
    rng = random.Random(31)
    for _ in range(20000):
        operands = []
        for _ in range(3):
            if rng.random() < 0.15:
                operands.append(random_operand(rng))
            else:
                operands.append(finite_normal(rng, *rng.choice(((1, 30), (60, 130), (120, 254), (1, 254)))))
        if rng.random() < 0.2:
            operands[rng.randrange(3)] = 0
        centre = (2 * rng.randrange(32) + 1, 2 * rng.randrange(32) + 1)
        assert model.interpolate(*operands, *centre) == reference_interpolate(*operands, *centre)


def test_interpolate_exact_when_alignment_drops_nothing():
    rng = random.Random(32)
    for _ in range(3000):
        exponent = rng.randint(1, 250)
        operands = [rng.getrandbits(1) << 31 | (exponent + rng.randint(0, 3)) << 23
                    | rng.getrandbits(20) << 3 for _ in range(3)]
        centre_x, centre_y = 2 * rng.randrange(32) + 1, 2 * rng.randrange(32) + 1
        values = [reference_value(bits) for bits in operands]
        exact = values[0] * Fraction(centre_x, 2) + values[1] * Fraction(centre_y, 2) + values[2]
        assert model.interpolate(*operands, centre_x, centre_y) == reference_round(exact)


def test_interpolate_corners():
    one = bits_of(1.0)
    # 1 + X * 2**-24 is a tie for every odd X, settled to even
    for centre_x in range(1, 64, 2):
        result = model.interpolate(bits_of(2.0 ** -23), 0, one, centre_x, 1)
        expected = reference_round(1 + Fraction(centre_x, 2 ** 24))
        assert result == expected
        assert result & 1 == 0
    assert model.interpolate(bits_of(1.5 * 2.0 ** 127), 0, 0, 3, 1) == model.POSITIVE_INFINITY
    assert model.interpolate(0, bits_of(-1.5 * 2.0 ** 127), 0, 1, 63) == model.NEGATIVE_INFINITY
    assert model.interpolate(bits_of(1.5 * 2.0 ** -126), 0, 0, 1, 1) == 0
    assert model.interpolate(one, 0, bits_of(-0.5), 1, 1) == 0
    assert model.interpolate(one, 0x7F800000, 0, 1, 1) == model.QUIET_NAN
    assert model.interpolate(0x00000001, 0x80000000, 0x007FFFFF, 1, 1) == 0
    # C more than 26 binades below A is dropped entirely
    assert model.interpolate(one, 0, bits_of(2.0 ** -27), 1, 1) == bits_of(0.5)
    # A x and B y cancel, and alignment truncates C towards zero (exact would be C itself)
    low_c = bits_of(-(1.0 + 2.0 ** -23) * 64.0)
    assert model.interpolate(bits_of(2.0 ** 10), bits_of(-(2.0 ** 10)), low_c, 1, 1) == bits_of(-64.0)


# Stream coding

def test_group_example():
    # K = 2, 8-bit deltas: selector 0b0100, fields 0x05, 0xFE, index 3, 0x10
    palette = [bits_of(float(entry)) for entry in range(32)]
    first = [0x10, 0x20, bits_of(7.0), 0x40]
    group = 0b0100 | 0x05 << 4 | 0xFE << 12 | 3 << 20 | 0x10 << 25
    opening = 0 | 0x10 << 4 | 0x20 << 12 | 7 << 20 | 0x40 << 25
    opening |= 0b0100
    beats = (model.config_packet(2, 0) + model.palette_packet(palette)
             + model.header_packet(5, 0, 2) + [model.PACKET_VERTICES, opening | group << 33]
             + model.record_packet([]) + model.end_packet(5))
    block = model.parse_stream(beats)[0]
    assert block.vertices[0] == first
    assert block.vertices[1] == [0x15, 0x1E, palette[3], 0x50]

    encoded = model.vertex_packet(first + block.vertices[1], 2, 0, palette, lambda index: index % 4 == 2)
    assert encoded == [model.PACKET_VERTICES, opening | group << 33]


def coded_vertices(rng, components, width_code, palette, count):
    width = model.DELTA_WIDTHS[width_code]
    vertices = []
    for _ in range(count):
        vertex = []
        for slot in range(components + 2):
            previous = vertices[-1][slot] if vertices else 0
            choice = rng.random()
            if choice < 0.3:
                vertex.append(rng.choice(palette))
            elif choice < 0.9:
                limit = 1 << (width - 1)
                vertex.append((previous + rng.randint(-limit, limit - 1)) & model.WORD_MASK)
            else:
                vertex.append(previous)
        vertices.append(vertex)
    return vertices


@pytest.mark.parametrize("width_code", [0, 1, 2])
@pytest.mark.parametrize("components", range(1, 17))
def test_round_trip(components, width_code):
    rng = random.Random(components * 7 + width_code)
    writer = model.StreamWriter()
    palette = [rng.getrandbits(32) for _ in range(32)]
    writer.config(components, width_code)
    writer.load_palette(palette)
    expected = []
    for tag in (3, 4, 5):
        count = rng.randint(0, min(1023, 1024 // (components + 2)))
        if tag == 4:
            count = 1024 // (components + 2)
        vertices = coded_vertices(rng, components, width_code, palette, count)
        triangles = []
        if count:
            for _ in range(rng.randint(0, 128 // -(-components // 2))):
                indices = tuple(rng.randrange(count) for _ in range(3))
                triangles.append(model.Triangle(indices, rng.getrandbits(32)))
        preferences = [rng.random() < 0.5 for _ in range(count * (components + 2))]
        placement = writer.block(tag, vertices, triangles, preferences.__getitem__)
        expected.append((tag, vertices, triangles, placement, preferences))

    blocks = model.parse_stream(writer.beats)
    assert len(blocks) == 3
    width = model.DELTA_WIDTHS[width_code]
    for block, (tag, vertices, triangles, placement, preferences) in zip(blocks, expected):
        assert (block.tag, block.components, block.width_code) == (tag, components, width_code)
        assert block.vertices == vertices
        assert block.triangles == triangles
        assert block.placement == placement
        assert block.palette == tuple(palette)

        # payload length from the specification's formula
        words = [word for vertex in vertices for word in vertex]
        stride = components + 2
        bits = 0
        for group in range(0, len(words), 4):
            bits += 4
            for index in range(group, group + 4):
                if index >= len(words):
                    bits += width
                    continue
                previous = words[index - stride] if index >= stride else 0
                fits = model.delta_fits(words[index], previous, width)
                palette_coded = words[index] in palette and (preferences[index] or not fits)
                bits += model.PALETTE_INDEX_BITS if palette_coded else width
        payload = placement.end_index - placement.header_index - 3 - -(-len(triangles) // 2)
        assert payload == -(-bits // 128)


def test_encoder_rejects_an_uncodable_word():
    palette = list(range(32))
    with pytest.raises(ValueError):
        model.vertex_packet([0, 0, 0x1000], 1, 0, palette)
    assert model.vertex_packet([0, 0, 0x7F], 1, 0, palette)


def test_record_packing():
    triangles = [model.Triangle((1, 2, 3), 0xAABBCCDD), model.Triangle((1023, 0, 512), 0x3F800000),
                 model.Triangle((4, 5, 6), 0x11223344)]
    beats = model.record_packet(triangles)
    assert len(beats) == 3
    assert beats[1] & ((1 << 64) - 1) == 1 | 2 << 10 | 3 << 20 | 0xAABBCCDD << 32
    assert beats[1] >> 64 == 1023 | 0 << 10 | 512 << 20 | 0x3F800000 << 32
    assert beats[2] >> 64 == 0


def test_parser_rejects_malformed_streams():
    palette = list(range(32))
    good = (model.config_packet(1, 2) + model.palette_packet(palette) + model.header_packet(9, 1, 3)
            + model.vertex_packet([0, 0, 1, 256, 0, 2, 0, 256, 3], 1, 2, palette)
            + model.record_packet([model.Triangle((0, 1, 2), 0x3F800000)]) + model.end_packet(9))
    assert len(model.parse_stream(good)) == 1
    broken = [
        good[:-1] + model.end_packet(10),
        good[2 + 8:],
        good[:-2] + [good[-2] | 3 << 30] + good[-1:],
        good[:-2] + [good[-2] | 1 << 100] + good[-1:],
        good[:11] + [good[11] | 1 << 127] + good[12:],
        good[:15] + [good[15] | 1 << 127] + good[16:],
        good[:-1],
    ]
    for beats in broken:
        with pytest.raises(model.StreamError):
            model.parse_stream(beats)


# Configuration packets

def one_block(rng, components, width_code, palette, tag):
    """A tile header to tile end coded with the given configuration, and its vertices."""
    vertices = coded_vertices(rng, components, width_code, palette, 4)
    words = [word for vertex in vertices for word in vertex]
    triangles = [model.Triangle((0, 1, 2), 0x3F800000), model.Triangle((1, 2, 3), 0xBF000000)]
    beats = (model.header_packet(tag, len(triangles), len(vertices))
             + model.vertex_packet(words, components, width_code, palette)
             + model.record_packet(triangles) + model.end_packet(tag))
    return beats, vertices


def test_invalid_configuration_changes_nothing():
    # K = 4 with 16-bit deltas, block 5, K = 17, K = 6 with code 3, block 6 at K = 4 with 16-bit deltas
    rng = random.Random(31)
    palette = [rng.getrandbits(32) for _ in range(32)]
    first, _ = one_block(rng, 4, 1, palette, 5)
    second, vertices = one_block(rng, 4, 1, palette, 6)
    beats = (model.config_packet(4, 1) + model.palette_packet(palette) + first
             + [model.config_beat(17, 0), model.config_beat(6, 3)] + second)
    blocks = model.parse_stream(beats)
    assert [(block.tag, block.components, block.width_code) for block in blocks] == [(5, 4, 1), (6, 4, 1)]
    assert blocks[1].vertices == vertices
    assert blocks[1].placement.config_index == 0
    quad = model.quad_beats(blocks[1].compute_planes()[0], 3, 4)
    assert len(quad) == 2


def test_reset_configuration_until_a_valid_packet():
    # after a core reset, K = 0, a palette and a block: the block decodes with K = 1 and 8-bit deltas
    rng = random.Random(32)
    palette = [rng.getrandbits(32) for _ in range(32)]
    block, vertices = one_block(rng, 1, 0, palette, 9)
    beats = [model.config_beat(0, 0)] + model.palette_packet(palette) + block
    parsed = model.parse_stream(beats)[0]
    assert (parsed.components, parsed.width_code, parsed.vertices) == (1, 0, vertices)
    assert parsed.placement.config_index is None


@pytest.mark.parametrize("fields", make_cases.SKIPPED_FIELDS + make_cases.LOADED_FIELDS)
def test_configuration_range_edges(fields):
    rng = random.Random(fields[0] * 4 + fields[1])
    palette = [rng.getrandbits(32) for _ in range(32)]
    loaded = model.config_valid(*fields)
    assert loaded == (fields in make_cases.LOADED_FIELDS)
    expected = fields if loaded else (4, 1)
    block, vertices = one_block(rng, *expected, palette, 1)
    beats = model.config_packet(4, 1) + model.palette_packet(palette) + [model.config_beat(*fields)] + block
    parsed = model.parse_stream(beats)[0]
    assert (parsed.components, parsed.width_code, parsed.vertices) == (*expected, vertices)
    assert parsed.placement.config_index == (10 if loaded else 0)


def test_configuration_contract_breaks():
    rng = random.Random(33)
    palette = [rng.getrandbits(32) for _ in range(32)]
    block, _ = one_block(rng, 4, 1, palette, 2)
    opening = model.config_packet(4, 1) + model.palette_packet(palette)
    assert len(model.parse_stream(opening + [model.config_beat(17, 0)] + block)) == 1

    # unnamed bits set, whatever the fields, and a configuration packet inside a block, valid or not
    broken = [
        opening + [model.config_beat(17, 0) | 1 << 11] + block,
        opening + [model.config_beat(4, 1) | 1 << 127] + block,
        opening + block[:1] + [model.config_beat(17, 0)] + block[1:],
        opening + block[:1] + [model.config_beat(8, 0)] + block[1:],
        opening + block[:-1] + [model.config_beat(4, 1)] + block[-1:],
        [model.config_beat(4, 1)] + block,
    ]
    for beats in broken:
        with pytest.raises(model.StreamError):
            model.parse_stream(beats)


def test_writer_keeps_the_last_valid_configuration():
    rng = random.Random(34)
    palette = [rng.getrandbits(32) for _ in range(32)]
    writer = model.StreamWriter()
    writer.load_palette(palette)
    plain = writer.block(1, coded_vertices(rng, 1, 0, palette, 3), [])
    loaded = len(writer.beats)
    writer.config(4, 1)
    writer.invalid_config(17, 0)
    writer.invalid_config(6, 3)
    coded = writer.block(2, coded_vertices(rng, 4, 1, palette, 3), [])
    assert plain.config_index is None
    assert coded.config_index == loaded
    assert writer.beats[loaded + 1:loaded + 3] == [model.config_beat(17, 0), model.config_beat(6, 3)]
    assert [block.placement for block in model.parse_stream(writer.beats)] == [plain, coded]
    with pytest.raises(ValueError):
        writer.invalid_config(16, 2)
    with pytest.raises(ValueError):
        writer.config(0, 1)
    with pytest.raises(ValueError):
        model.config_beat(32, 0)


def test_round_trip_with_invalid_packets():
    rng = random.Random(35)
    writer = model.StreamWriter()
    palette = [rng.getrandbits(32) for _ in range(32)]
    writer.load_palette(palette)
    expected = []
    for tag in range(40):
        if rng.random() < 0.5:
            writer.invalid_config(*make_cases.invalid_fields(rng))
        if rng.random() < 0.4:
            writer.config(rng.randint(1, 16), rng.randrange(3))
        if rng.random() < 0.5:
            writer.invalid_config(*make_cases.invalid_fields(rng))
        vertices = coded_vertices(rng, writer.components, writer.width_code, palette, rng.randint(0, 6))
        placement = writer.block(tag, vertices, [])
        expected.append((writer.components, writer.width_code, vertices, placement))
    blocks = model.parse_stream(writer.beats)
    assert [(block.components, block.width_code, block.vertices, block.placement) for block in blocks] == expected


def test_invalid_config_case_holds_every_edge():
    vectors = make_cases.build("invalid_config")
    beats = vectors.beats
    configs = [((beat >> 4) & 0x1F, (beat >> 9) & 0x3) for beat in beats if model.header_type(beat) == 1]
    for fields in make_cases.SKIPPED_FIELDS + make_cases.LOADED_FIELDS:
        assert fields in configs
    blocks = model.parse_stream(beats)
    assert blocks[0].placement.config_index is None
    assert (blocks[0].components, blocks[0].width_code) == (1, 0)

    # the header after K = 17 reads as a valid configuration in the packet fields, in some block
    after = [beats[index + 1] for index in range(len(beats) - 1)
             if beats[index] == model.config_beat(17, 0) and model.header_type(beats[index + 1]) == 3]
    assert any(model.config_valid((beat >> 4) & 0x1F, (beat >> 9) & 0x3) for beat in after)

    # Walk the packets between blocks: each block takes the last valid configuration, and some blocks follow
    # invalid packets alone
    last_valid = None
    index = 0
    behind_invalid = 0
    for block in blocks:
        invalid = 0
        while index < block.placement.header_index:
            if model.header_type(beats[index]) == model.PACKET_PALETTE:
                index += 9
                continue
            assert model.header_type(beats[index]) == model.PACKET_CONFIG
            if model.config_valid((beats[index] >> 4) & 0x1F, (beats[index] >> 9) & 0x3):
                last_valid = index
                invalid = 0
            else:
                invalid += 1
            index += 1
        assert block.placement.config_index == last_valid
        behind_invalid += invalid > 0 and last_valid is not None
        index = block.placement.end_index + 1
    assert behind_invalid >= len(make_cases.SKIPPED_FIELDS)


# Coverage and results

def test_coverage_word_fields():
    quad = model.Quad(0b1010, 15, 3, 200, 0xA5, True)
    word = quad.word()
    assert word == 0b1010 | 15 << 4 | 3 << 8 | 200 << 12 | 0xA5 << 20 | 1 << 28
    assert model.Quad.from_word(word) == quad


def test_result_beat_layout():
    planes = [(bits_of(1.0), 0, bits_of(float(component))) for component in range(3)]
    beats = model.quad_beats(planes, 2, 5)
    assert len(beats) == 2
    for pixel in range(4):
        pixel_x = 4 + (pixel & 1)
        for slot, component in ((0, 0), (1, 1)):
            value = (beats[0] >> (32 * pixel + 128 * slot)) & model.WORD_MASK
            assert value == bits_of(pixel_x + 0.5 + component)
        assert (beats[1] >> (32 * pixel)) & model.WORD_MASK == bits_of(pixel_x + 2.5)
    assert beats[1] >> 128 == 0
    centres = model.pixel_centres(2, 5)
    assert centres == [(9, 21), (11, 21), (9, 23), (11, 23)]


# Cases

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/make_cases.py ")
    return [[int(field, 16) for field in line.split()] for line in lines[1:]]


CASE_NAMES = sorted(make_cases.CASES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_is_current(name, tmp_path):
    vectors = make_cases.build(name)
    make_cases.write_vectors(vectors, str(tmp_path))
    folder = os.path.join(make_cases.CASE_ROOT, name)
    for file_name in ("counts.hex", "stream.hex", "blocks.hex", "quads.hex", "expect.hex"):
        with open(os.path.join(folder, file_name), "rb") as committed:
            with open(tmp_path / file_name, "rb") as fresh:
                assert committed.read() == fresh.read(), f"{name}/{file_name} is stale"


@pytest.mark.parametrize("name", sorted(make_cases.EXTRA_CASES))
def test_committed_extra_case_is_current(name, tmp_path):
    vectors = make_cases.build(name)
    make_cases.write_vectors(vectors, str(tmp_path))
    folder = os.path.join(make_cases.EXTRA_ROOT, name)
    for file_name in ("counts.hex", "stream.hex", "blocks.hex", "quads.hex", "expect.hex"):
        with open(os.path.join(folder, file_name), "rb") as committed:
            with open(tmp_path / file_name, "rb") as fresh:
                assert committed.read() == fresh.read(), f"{name}/{file_name} is stale"


def test_committed_abort_resend_is_current(tmp_path):
    make_cases.write_abort_resend(str(tmp_path))
    root = os.path.join(make_cases.EXTRA_ROOT, "abort_resend")
    folders = sorted(os.listdir(tmp_path / "abort_resend"))
    assert folders == sorted(os.listdir(root))
    for folder in folders:
        for file_name in sorted(os.listdir(tmp_path / "abort_resend" / folder)):
            with open(os.path.join(root, folder, file_name), "rb") as committed:
                with open(tmp_path / "abort_resend" / folder / file_name, "rb") as fresh:
                    assert committed.read() == fresh.read(), f"abort_resend/{folder}/{file_name} is stale"


@pytest.mark.parametrize("components", make_cases.ABORT_COMPONENTS)
def test_abort_resend_copies(components):
    """The resend differs from the discarded copy in its component values alone, and in every result beat of
    the quads that follow it."""
    folder = os.path.join(make_cases.EXTRA_ROOT, "abort_resend", f"k{components:02d}")
    first, second, before, quad_count, result_count = read_hex(os.path.join(folder, "counts.hex"))[0]
    beats = [line[0] for line in read_hex(os.path.join(folder, "stream.hex"))]
    quads = read_hex(os.path.join(folder, "quads.hex"))
    expect = [line[0] for line in read_hex(os.path.join(folder, "expect.hex"))]
    stale = [line[0] for line in read_hex(os.path.join(folder, "stale.hex"))]
    assert len(beats) == first + second == 2 * first + 1
    assert len(quads) == quad_count and len(expect) == len(stale) == result_count
    discarded = model.parse_stream(beats[:first] + [beats[-1]])[0]
    resent = model.parse_stream(beats[first:])[0]
    assert discarded.tag == resent.tag == make_cases.ABORT_TAG
    assert (discarded.components, discarded.width_code) == (resent.components, resent.width_code) == (
        components, make_cases.ABORT_WIDTH_CODE)
    assert discarded.triangles == resent.triangles
    assert [vertex[:2] for vertex in discarded.vertices] == [vertex[:2] for vertex in resent.vertices]
    for number, (word, index, count) in enumerate(quads):
        quad = model.Quad.from_word(word)
        own = discarded if number < before else resent
        result = model.quad_beats(own.compute_planes()[quad.triangle], quad.x, quad.y)
        assert expect[index:index + count] == result
        old = model.quad_beats(discarded.compute_planes()[quad.triangle], quad.x, quad.y)
        assert stale[index:index + count] == old
        if number >= before:
            assert all(new != previous for new, previous in zip(result, old))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_vectors_match_model(name):
    folder = os.path.join(make_cases.CASE_ROOT, name)
    counts = read_hex(os.path.join(folder, "counts.hex"))
    beats = [line[0] for line in read_hex(os.path.join(folder, "stream.hex"))]
    placements = read_hex(os.path.join(folder, "blocks.hex"))
    quads = read_hex(os.path.join(folder, "quads.hex"))
    expect = [line[0] for line in read_hex(os.path.join(folder, "expect.hex"))]
    assert counts == [[len(beats), len(placements), len(quads), len(expect)]]
    assert all(beat >> 128 == 0 for beat in beats)

    blocks = model.parse_stream(beats)
    assert [[block.tag,
             make_cases.NO_CONFIG if block.placement.config_index is None else block.placement.config_index,
             block.placement.palette_index, block.placement.header_index, block.placement.end_index]
            for block in blocks] == placements
    words = [word for word, _, _ in quads]
    numbers = make_cases.tile_numbers([block.tag for block in blocks], words)
    uncovered = {block.tag for number, block in enumerate(blocks) if block.triangles
                 and all(model.Quad.from_word(word).mask == 0 for word, owner in zip(words, numbers)
                         if owner == number)}
    assert make_cases.check_contract(blocks, words, uncovered) == numbers

    position = 0
    for (word, first, count), number in zip(quads, numbers):
        quad = model.Quad.from_word(word)
        assert first == position
        if quad.mask == 0:
            assert count == 0
            continue
        block = blocks[number]
        result = model.quad_beats(block.compute_planes()[quad.triangle], quad.x, quad.y)
        assert count == len(result) == -(-block.components // 2)
        assert expect[first:first + count] == result
        position += count
    assert position == len(expect)


@pytest.mark.parametrize("name", ["resets", "invalid_config"])
def test_restart_points_are_whole_packets(name):
    vectors = make_cases.build(name)
    beats = vectors.beats
    for placement in vectors.blocks:
        assert model.header_type(beats[placement.palette_index]) == model.PACKET_PALETTE
        assert model.header_type(beats[placement.header_index]) == model.PACKET_HEADER
        # configuration, palette and the stream from the header decode to the same block. A block without a
        # configuration packet is coded with the reset configuration, which a restart after a fabric reset alone
        # sends as K = 1 with 8-bit deltas.
        if placement.config_index is None:
            configuration = model.config_packet(model.RESET_COMPONENTS, model.RESET_WIDTH_CODE)
        else:
            configuration = beats[placement.config_index:placement.config_index + 1]
            assert model.header_type(configuration[0]) == model.PACKET_CONFIG
        resent = (configuration + beats[placement.palette_index:placement.palette_index + 9]
                  + beats[placement.header_index:placement.end_index + 1])
        again = model.parse_stream(resent)[0]
        original = [block for block in model.parse_stream(beats) if block.tag == placement.tag][0]
        assert (again.vertices, again.triangles, again.components, again.width_code) == (
            original.vertices, original.triangles, original.components, original.width_code)


def test_contract_checker_catches_bad_orders():
    vectors = make_cases.build("stalls")
    blocks = model.parse_stream(vectors.beats)
    words = [word for word, _, _ in vectors.quads]
    make_cases.check_contract(blocks, words)

    def tile_words(tag):
        return [word for word in words if model.Quad.from_word(word).tag == tag]

    tags = [block.tag for block in blocks]
    three_open = [tile_words(tags[0])[0], tile_words(tags[1])[0], tile_words(tags[2])[0]]
    out_of_order = tile_words(tags[1]) + tile_words(tags[0])
    never_released = [word & ~(1 << 28) for word in words]
    empty_without_release = [words[0] & ~0xF] + words[1:]
    for bad in (three_open, out_of_order, never_released, empty_without_release):
        with pytest.raises(ValueError):
            make_cases.check_contract(blocks, bad)


def contract_tiles(count, first_tag=0xF0):
    """Blocks of count tiles, the first three with one triangle and two quads each, the rest empty."""
    case = make_cases.Case("contract", 0x5EED0100, first_tag)
    case.load_palette(make_cases.common_palette(case.rng))
    for number in range(count):
        tile = case.tile()
        if number < 3:
            for x, y in ((0, 0), (8 * make_cases.UNIT, 0), (0, 8 * make_cases.UNIT)):
                tile.add_vertex(x, y, [make_cases.fp32(1.0)])
            tile.add_triangle((0, 1, 2))
            tile.add_quads(0, [(0, 0, 0xF), (1, 1, 0xF)])
        case.add(tile, release="last" if number < 3 else "marker")
    return model.parse_stream(case.writer.beats), [tile.quad_words for tile in case.tiles]


def test_contract_takes_returning_tags():
    blocks, words = contract_tiles(260)
    order = [word for tile in words for word in tile]
    numbers = make_cases.check_contract(blocks, order)
    assert blocks[0].tag == blocks[256].tag
    assert numbers[-4:] == [256, 257, 258, 259]

    # Tile 0 open until its 123rd successor is visited, then released: the tag returns 132 tiles later
    between = [word for tile in words[1:124] for word in tile]
    held = words[0][:1] + between + words[0][1:] + [word for tile in words[124:] for word in tile]
    numbers = make_cases.check_contract(blocks, held)
    assert numbers[1 + len(between)] == 0 and numbers[-4:] == [256, 257, 258, 259]


def test_contract_refuses_tags_it_forbids():
    blocks, words = contract_tiles(260)

    def flat(tiles):
        return [word for tile in tiles for word in tile]

    # Tile 0 open while its 124th successor is visited, while its tag comes back, and never released
    too_far = words[0][:1] + flat(words[1:125]) + words[0][1:] + flat(words[125:])
    while_open = words[0][:1] + flat(words[1:257]) + words[0][1:] + flat(words[257:])
    unreleased = [words[0][0], words[0][1] & ~(1 << 28)] + flat(words[1:])
    for bad in (too_far, while_open, unreleased):
        with pytest.raises(ValueError, match="more than 123 tags"):
            make_cases.check_contract(blocks, bad)
    with pytest.raises(ValueError, match="never released"):
        make_cases.check_contract(blocks, [words[0][0], words[0][1] & ~(1 << 28)] + flat(words[1:100]))

    third_open = [words[0][0], words[1][0], words[2][0]] + words[0][1:] + words[1][1:] + words[2][1:]
    with pytest.raises(ValueError, match="more than two tiles open"):
        make_cases.check_contract(blocks, third_open + flat(words[3:]))

    # A quad of a released tile whose tag has not come back, and a tag out of sequence in the stream
    with pytest.raises(ValueError, match="neither open nor next"):
        make_cases.check_contract(blocks, flat(words[:2]) + words[0][:1] + flat(words[2:]))
    blocks[200].tag = (blocks[200].tag + 1) & 0xFF
    with pytest.raises(ValueError, match="not sequential"):
        make_cases.check_contract(blocks, flat(words))


def test_tag_reuse_case():
    case, order = make_cases.case_tag_reuse()
    counts = make_cases.check_returning_tags(case.tiles, order, 3)
    assert counts["returning"] >= 40 and counts["wraps"] == 2
    vectors = make_cases.render(case, order)
    blocks = model.parse_stream(vectors.beats)
    words = [word for word, _, _ in vectors.quads]
    numbers = make_cases.check_contract(blocks, words)
    assert len(blocks) > 256 and max(numbers) == len(blocks) - 1
    assert len({block.tag for block in blocks}) == 256

    # The resident tile's release moved one visit later puts the newest tile 124 tags ahead
    release = max(index for index, number in enumerate(numbers) if number == 3)
    later = words[:release] + words[release + 1:release + 2] + words[release:release + 1] + words[release + 2:]
    with pytest.raises(ValueError, match="more than 123 tags"):
        make_cases.check_contract(blocks, later)


def test_fp_special_reaches_every_corner():
    events = make_cases.build("fp_special").events
    wanted = [
        "setup.tie_even", "setup.tie_up", "setup.overflow", "setup.flush", "setup.rounded_to_normal",
        "setup.cancel", "setup.flushed_operand", "setup.special_operand",
        "interp.tie_even", "interp.tie_up", "interp.overflow", "interp.flush", "interp.cancel",
        "interp.nan", "interp.truncated", "interp.aligned_out", "interp.all_zero",
    ]
    assert [key for key in wanted if not events.get(key)] == []
