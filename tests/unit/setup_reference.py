"""Exact reference for the setup arithmetic, written from the rounding rules with fractions."""

from fractions import Fraction

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_special(bits):
    return exponent_field(bits) == 255


def value(bits):
    """Exact value of an FP32 operand, with subnormals read as zero."""
    exponent = exponent_field(bits)
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x7FFFFF) | 0x800000
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def round_to_fp32(exact):
    """Round once to nearest even with an unbounded exponent, then apply the range rules."""
    if exact == 0:
        return 0
    sign = 0x80000000 if exact < 0 else 0
    magnitude = abs(exact)

    # 2**exponent <= magnitude < 2**(exponent + 1)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    biased = exponent + 127
    if biased >= 255:
        return sign | INFINITY
    if biased <= 0:
        return 0
    return sign | (biased << 23) | (kept & 0x7FFFFF)


def add(left, right):
    if is_special(left) or is_special(right):
        return QUIET_NAN
    return round_to_fp32(value(left) + value(right))


def subtract(left, right):
    if is_special(left) or is_special(right):
        return QUIET_NAN
    return round_to_fp32(value(left) - value(right))


def multiply(left, right):
    if is_special(left) or is_special(right):
        return QUIET_NAN
    return round_to_fp32(value(left) * value(right))


def two_term_product(first, first_position, second, second_position):
    """first * p1 + second * p2 with positions in units of 2**-8, rounded once."""
    if is_special(first) or is_special(second):
        return QUIET_NAN
    exact = value(first) * first_position + value(second) * second_position
    return round_to_fp32(exact / 256)


def position(word):
    """Signed 24-bit position from bits [23:0] of a vertex word."""
    field = word & 0xFFFFFF
    return field - (1 << 24) if field & 0x800000 else field


def plane(u0, u1, u2, x0, y0, x1, y1, x2, y2, reciprocal):
    """A, B and C of one component, positions as integers in units of 2**-8."""
    d1 = subtract(u1, u0)
    d2 = subtract(u2, u0)
    a = two_term_product(d1, y2 - y0, d2, -(y1 - y0))
    b = two_term_product(d2, x1 - x0, d1, -(x2 - x0))
    plane_a = multiply(a, reciprocal)
    plane_b = multiply(b, reciprocal)
    t = two_term_product(plane_a, x0, plane_b, y0)
    plane_c = subtract(u0, t)
    return plane_a, plane_b, plane_c


def plane_word(plane_a, plane_b, plane_c):
    """The 128-bit plane as setup hands it to the coefficient store."""
    exponents = [exponent_field(x) for x in (plane_a, plane_b, plane_c)]
    special = 1 if max(exponents) == 255 else 0
    return (plane_a | plane_b << 32 | plane_c << 64
            | max(exponents) << 96 | special << 104)
