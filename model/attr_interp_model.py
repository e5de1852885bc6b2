"""Bit-exact reference model of attr_interp: stream coding, setup and interpolation."""

import collections
from dataclasses import dataclass, field
from typing import Optional

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
WORD_MASK = 0xFFFFFFFF
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1

PACKET_CONFIG = 1
PACKET_PALETTE = 2
PACKET_HEADER = 3
PACKET_VERTICES = 4
PACKET_RECORDS = 5
PACKET_END = 6

DELTA_WIDTHS = (8, 16, 32)
PALETTE_ENTRIES = 32
PALETTE_INDEX_BITS = 5
MAX_COMPONENTS = 16
RESET_COMPONENTS = 1
RESET_WIDTH_CODE = 0
MAX_ROWS = 128
MAX_BLOCK_WORDS = 1024

# Counts of arithmetic corner events, keyed "setup.tie_even", "interp.overflow" and so on.
# Case generation reads them to show which corners a case reaches.
events = collections.Counter()


def reset_events():
    events.clear()


# FP32 operands

def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_nan_or_infinity(bits):
    return exponent_field(bits) == 255


def operand(bits):
    """Value of a finite operand as (mantissa, exponent), subnormals flushed to zero."""
    exponent = exponent_field(bits)
    if exponent == 0:
        return 0, 0
    significand = (bits & 0x7FFFFF) | 0x800000
    if bits >> 31:
        significand = -significand
    return significand, exponent - 150


def note_operands(unit, *operands):
    for bits in operands:
        if exponent_field(bits) == 0 and bits & 0x7FFFFF:
            events[unit + ".flushed_operand"] += 1
        if is_nan_or_infinity(bits):
            events[unit + ".special_operand"] += 1


def round_fp32(mantissa, exponent, unit="setup"):
    """Round mantissa * 2**exponent once to FP32 by the specification's rules."""
    if mantissa == 0:
        events[unit + ".exact_zero"] += 1
        return 0

    sign = 0x80000000 if mantissa < 0 else 0
    magnitude = abs(mantissa)
    below_normal = magnitude.bit_length() + exponent <= -126

    # nearest even at 24 bits, exponent unbounded
    extra = magnitude.bit_length() - 24
    if extra > 0:
        kept = magnitude >> extra
        rest = magnitude & ((1 << extra) - 1)
        half = 1 << (extra - 1)
        if rest == half:
            events[unit + (".tie_up" if kept & 1 else ".tie_even")] += 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            extra += 1
        if rest:
            events[unit + ".inexact"] += 1
    else:
        kept = magnitude << -extra
    biased = exponent + extra + 150

    # range
    if biased >= 255:
        events[unit + ".overflow"] += 1
        return sign | POSITIVE_INFINITY
    if biased <= 0:
        events[unit + ".flush"] += 1
        return 0
    if below_normal:
        events[unit + ".rounded_to_normal"] += 1
    return sign | (biased << 23) | (kept & 0x7FFFFF)


def fp_sub(minuend, subtrahend, unit="setup"):
    note_operands(unit, minuend, subtrahend)
    if is_nan_or_infinity(minuend) or is_nan_or_infinity(subtrahend):
        return QUIET_NAN
    mantissa_a, exponent_a = operand(minuend)
    mantissa_b, exponent_b = operand(subtrahend)
    exponent = min(exponent_a, exponent_b)
    difference = (mantissa_a << (exponent_a - exponent)) - (mantissa_b << (exponent_b - exponent))
    if difference == 0 and (mantissa_a or mantissa_b):
        events[unit + ".cancel"] += 1
    return round_fp32(difference, exponent, unit)


def fp_mul(left, right, unit="setup"):
    note_operands(unit, left, right)
    if is_nan_or_infinity(left) or is_nan_or_infinity(right):
        return QUIET_NAN
    mantissa_a, exponent_a = operand(left)
    mantissa_b, exponent_b = operand(right)
    return round_fp32(mantissa_a * mantissa_b, exponent_a + exponent_b, unit)


def two_term_product(first, first_position, second, second_position, unit="setup"):
    """first * first_position + second * second_position, rounded once.

    Positions are integers in units of 2**-8 pixel and are exact.
    """
    note_operands(unit, first, second)
    if is_nan_or_infinity(first) or is_nan_or_infinity(second):
        return QUIET_NAN
    mantissa_a, exponent_a = operand(first)
    mantissa_b, exponent_b = operand(second)
    exponent = min(exponent_a, exponent_b)
    term_a = (mantissa_a * first_position) << (exponent_a - exponent)
    term_b = (mantissa_b * second_position) << (exponent_b - exponent)
    if term_a + term_b == 0 and term_a:
        events[unit + ".cancel"] += 1
    return round_fp32(term_a + term_b, exponent - 8, unit)


# Setup

def position(word):
    """Signed 16.8 position from bits [23:0] of a vertex word, in units of 2**-8 pixel."""
    value = word & 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def setup_plane(u0, u1, u2, x0, y0, x1, y1, x2, y2, reciprocal):
    """Plane (A, B, C) of one component, in the specification's order."""
    d1 = fp_sub(u1, u0)
    d2 = fp_sub(u2, u0)
    a = two_term_product(d1, y2 - y0, d2, -(y1 - y0))
    b = two_term_product(d2, x1 - x0, d1, -(x2 - x0))
    plane_a = fp_mul(a, reciprocal)
    plane_b = fp_mul(b, reciprocal)
    t = two_term_product(plane_a, x0, plane_b, y0)
    plane_c = fp_sub(u0, t)
    return plane_a, plane_b, plane_c


def triangle_planes(vertices, triangle):
    """Planes of every component of one triangle; vertices are lists of K + 2 words."""
    first, second, third = (vertices[index] for index in triangle.indices)
    x0, y0 = position(first[0]), position(first[1])
    x1, y1 = position(second[0]), position(second[1])
    x2, y2 = position(third[0]), position(third[1])
    planes = []
    for word in range(2, len(first)):
        planes.append(setup_plane(first[word], second[word], third[word],
                                  x0, y0, x1, y1, x2, y2, triangle.reciprocal))
    return planes


# Interpolation

def interpolate(plane_a, plane_b, plane_c, centre_x, centre_y):
    """Plane at a pixel centre given in half-pixel units (X = 2 px + 1, Y = 2 py + 1)."""
    operands = (plane_a, plane_b, plane_c)

    # 1. infinity or NaN
    if any(is_nan_or_infinity(bits) for bits in operands):
        events["interp.nan"] += 1
        return QUIET_NAN

    # 2. largest exponent
    exponents = [exponent_field(bits) for bits in operands]
    largest = max(exponents)
    if largest == 0:
        events["interp.all_zero"] += 1
        return 0

    # 3. 28-bit aligned mantissas, magnitude truncated
    aligned = []
    for bits, exponent in zip(operands, exponents):
        if exponent == 0:
            aligned.append(0)
            continue
        magnitude = ((bits & 0x7FFFFF) | 0x800000) << 3
        shift = largest - exponent
        kept = magnitude >> shift if shift < 27 else 0
        if kept << shift != magnitude:
            events["interp.truncated" if kept else "interp.aligned_out"] += 1
        aligned.append(-kept if bits >> 31 else kept)

    # 4. exact sum
    total = aligned[0] * centre_x + aligned[1] * centre_y + 2 * aligned[2]
    if total == 0 and any(aligned):
        events["interp.cancel"] += 1

    # 5. one rounding
    return round_fp32(total, largest - 154, "interp")


# Coverage and results

@dataclass(frozen=True)
class Quad:
    mask: int
    x: int
    y: int
    triangle: int
    tag: int
    release: bool

    def word(self):
        return (self.mask | self.x << 4 | self.y << 8 | self.triangle << 12 | self.tag << 20
                | int(self.release) << 28)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF, (word >> 12) & 0xFF,
                   (word >> 20) & 0xFF, bool((word >> 28) & 1))


def pixel_centres(quad_x, quad_y):
    """Centres of the quad's four pixels in half-pixel units, pixel n at index n."""
    centres = []
    for pixel in range(4):
        pixel_x = 2 * quad_x + (pixel & 1)
        pixel_y = 2 * quad_y + (pixel >> 1)
        centres.append((2 * pixel_x + 1, 2 * pixel_y + 1))
    return centres


def quad_beats(planes, quad_x, quad_y):
    """Result beats (256-bit frag_data values) of one quad for a triangle's planes."""
    centres = pixel_centres(quad_x, quad_y)
    beats = []
    for first in range(0, len(planes), 2):
        beat = 0
        for slot, component in enumerate((first, first + 1)):
            if component >= len(planes):
                continue
            for pixel, (centre_x, centre_y) in enumerate(centres):
                result = interpolate(*planes[component], centre_x, centre_y)
                beat |= result << (32 * pixel + 128 * slot)
        beats.append(beat)
    return beats


# Stream packets

@dataclass(frozen=True)
class Triangle:
    indices: tuple
    reciprocal: int


class StreamError(Exception):
    pass


def signed_delta(value, previous):
    delta = (value - previous) & WORD_MASK
    return delta - (1 << 32) if delta >> 31 else delta


def delta_fits(value, previous, width):
    delta = signed_delta(value, previous)
    return -(1 << (width - 1)) <= delta < (1 << (width - 1))


def config_valid(components, width_code):
    return 1 <= components <= MAX_COMPONENTS and width_code in (0, 1, 2)


def config_beat(components, width_code):
    """Configuration header for any field values, valid or not."""
    if not 0 <= components < 32 or not 0 <= width_code < 4:
        raise ValueError("configuration field wider than its bits")
    return PACKET_CONFIG | components << 4 | width_code << 9


def config_packet(components, width_code):
    if not config_valid(components, width_code):
        raise ValueError("configuration out of range")
    return [config_beat(components, width_code)]


def palette_packet(entries):
    if len(entries) != PALETTE_ENTRIES:
        raise ValueError("palette needs 32 entries")
    beats = [PACKET_PALETTE]
    for beat in range(8):
        value = 0
        for word in range(4):
            value |= (entries[4 * beat + word] & WORD_MASK) << (32 * word)
        beats.append(value)
    return beats


def header_packet(tag, triangle_count, vertex_count):
    return [PACKET_HEADER | tag << 8 | triangle_count << 16 | vertex_count << 24]


def end_packet(tag):
    return [PACKET_END | tag << 8]


def vertex_packet(words, components, width_code, palette, prefer_palette=None):
    """Vertex data packet for a block's words (vertices flattened, K + 2 words each).

    For each word prefer_palette(p) says whether a palette index is preferred where both
    codings are possible. A word that neither coding can carry raises ValueError.
    """
    stride = components + 2
    width = DELTA_WIDTHS[width_code]
    count = len(words)
    groups = -(-count // 4)
    bits = 0
    length = 0

    for group in range(groups):
        selector = 0
        fields = []
        for lane in range(4):
            index = 4 * group + lane
            if index >= count:
                fields.append((0, width))
                continue
            value = words[index]
            previous = words[index - stride] if index >= stride else 0
            in_palette = value in palette
            fits = delta_fits(value, previous, width)
            wanted = prefer_palette(index) if prefer_palette else False
            if in_palette and (wanted or not fits):
                selector |= 1 << lane
                fields.append((palette.index(value), PALETTE_INDEX_BITS))
            elif fits:
                fields.append((signed_delta(value, previous) & ((1 << width) - 1), width))
            else:
                raise ValueError(f"word {index} fits neither a palette entry nor a {width}-bit delta")
        bits |= selector << length
        length += 4
        for value, size in fields:
            bits |= value << length
            length += size

    beats = [PACKET_VERTICES]
    for beat in range(-(-length // BEAT_BITS)):
        beats.append((bits >> (BEAT_BITS * beat)) & BEAT_MASK)
    return beats


def record_packet(triangles):
    beats = [PACKET_RECORDS]
    for pair in range(0, len(triangles), 2):
        value = 0
        for half, triangle in enumerate(triangles[pair:pair + 2]):
            first, second, third = triangle.indices
            record = first | second << 10 | third << 20 | (triangle.reciprocal & WORD_MASK) << 32
            value |= record << (64 * half)
        beats.append(value)
    return beats


@dataclass
class BlockPlacement:
    """Beat indices of a block's packets. config_index is None for a block coded with the reset configuration."""
    tag: int
    config_index: Optional[int]
    palette_index: int
    header_index: int
    end_index: int


class StreamWriter:
    """Builds a parameter stream and remembers where each packet lies."""

    def __init__(self):
        self.beats = []
        self.blocks = []
        self.config_index = None
        self.palette_index = None
        self.components = RESET_COMPONENTS
        self.width_code = RESET_WIDTH_CODE
        self.palette = None

    def config(self, components, width_code):
        self.config_index = len(self.beats)
        self.components = components
        self.width_code = width_code
        self.beats += config_packet(components, width_code)

    def invalid_config(self, components, width_code):
        """A configuration packet that the parser skips, so the configuration in force stays."""
        if config_valid(components, width_code):
            raise ValueError("configuration is valid")
        self.beats.append(config_beat(components, width_code))

    def load_palette(self, entries):
        self.palette_index = len(self.beats)
        self.palette = list(entries)
        self.beats += palette_packet(entries)

    def block(self, tag, vertices, triangles, prefer_palette=None):
        if self.palette_index is None:
            raise ValueError("a palette must precede a block")
        if any(len(vertex) != self.components + 2 for vertex in vertices):
            raise ValueError("vertex length differs from K + 2")
        words = [word for vertex in vertices for word in vertex]
        header_index = len(self.beats)
        self.beats += header_packet(tag, len(triangles), len(vertices))
        self.beats += vertex_packet(words, self.components, self.width_code, self.palette,
                                    prefer_palette)
        self.beats += record_packet(triangles)
        end_index = len(self.beats)
        self.beats += end_packet(tag)
        placement = BlockPlacement(tag, self.config_index, self.palette_index, header_index,
                                   end_index)
        self.blocks.append(placement)
        return placement


# Stream decoding

@dataclass
class Block:
    tag: int
    components: int
    width_code: int
    palette: tuple
    vertices: list
    triangles: list
    placement: BlockPlacement
    planes: list = field(default=None, repr=False)

    def rows(self):
        return len(self.triangles) * -(-self.components // 2)

    def compute_planes(self):
        if self.planes is None:
            self.planes = [triangle_planes(self.vertices, triangle) for triangle in self.triangles]
        return self.planes


def header_type(beat):
    return beat & 0xF


def decode_vertex_data(beats, start, vertex_count, components, width_code, palette):
    """Decode the payload that begins at beats[start]; returns (vertices, payload beats)."""
    stride = components + 2
    width = DELTA_WIDTHS[width_code]
    count = vertex_count * stride
    bit = 0

    def take(size):
        nonlocal bit
        first = start + bit // BEAT_BITS
        last = start + (bit + size - 1) // BEAT_BITS
        if last >= len(beats):
            raise StreamError("stream ends inside vertex data")
        window = beats[first] | (beats[last] << BEAT_BITS if last != first else 0)
        value = (window >> (bit % BEAT_BITS)) & ((1 << size) - 1)
        bit += size
        return value

    words = []
    for _ in range(-(-count // 4)):
        selector = take(4)
        for lane in range(4):
            index = len(words)
            if selector >> lane & 1:
                word = palette[take(PALETTE_INDEX_BITS)]
            else:
                delta = take(width)
                if delta >> (width - 1):
                    delta -= 1 << width
                previous = words[index - stride] if index >= stride else 0
                word = (previous + delta) & WORD_MASK
            words.append(word)

    payload_beats = -(-bit // BEAT_BITS)
    if payload_beats and beats[start + payload_beats - 1] >> (bit - BEAT_BITS * (payload_beats - 1)):
        raise StreamError("vertex data fill after the last group is not zero")
    vertices = [words[vertex * stride:(vertex + 1) * stride] for vertex in range(vertex_count)]
    return vertices, payload_beats


def parse_stream(beats):
    """Decode a parameter stream that starts after a core reset into its tile blocks."""
    blocks = []
    components = RESET_COMPONENTS
    width_code = RESET_WIDTH_CODE
    palette = None
    config_index = palette_index = None
    index = 0

    def packet(expected):
        nonlocal index
        if index >= len(beats):
            raise StreamError(f"stream ends where packet type {expected} is due")
        beat = beats[index]
        if header_type(beat) != expected:
            raise StreamError(f"beat {index}: packet type {header_type(beat)}, expected {expected}")
        index += 1
        return beat

    def payload(count):
        nonlocal index
        if index + count > len(beats):
            raise StreamError("stream ends inside a packet")
        values = beats[index:index + count]
        index += count
        return values

    while index < len(beats):
        kind = header_type(beats[index])
        start = index
        if kind == PACKET_CONFIG:
            beat = packet(PACKET_CONFIG)
            if beat >> 11:
                raise StreamError(f"beat {start}: configuration has bits beyond its fields")
            fields = ((beat >> 4) & 0x1F, (beat >> 9) & 0x3)

            # An invalid configuration is one beat that changes nothing
            if config_valid(*fields):
                components, width_code = fields
                config_index = start
        elif kind == PACKET_PALETTE:
            if packet(PACKET_PALETTE) >> 4:
                raise StreamError(f"beat {start}: palette header has bits beyond its type")
            entries = []
            for value in payload(8):
                entries += [(value >> (32 * word)) & WORD_MASK for word in range(4)]
            palette = tuple(entries)
            palette_index = start
        elif kind == PACKET_HEADER:
            if palette_index is None:
                raise StreamError(f"beat {start}: tile header before a palette")
            beat = packet(PACKET_HEADER)
            if beat >> 34 or (beat >> 4) & 0xF:
                raise StreamError(f"beat {start}: tile header has bits beyond its fields")
            tag = (beat >> 8) & 0xFF
            triangle_count = (beat >> 16) & 0xFF
            vertex_count = (beat >> 24) & 0x3FF
            if triangle_count > MAX_ROWS:
                raise StreamError(f"beat {start}: more than 128 triangles")

            if packet(PACKET_VERTICES) >> 4:
                raise StreamError("vertex data header has bits beyond its type")
            vertices, vertex_beats = decode_vertex_data(beats, index, vertex_count, components,
                                                        width_code, palette)
            index += vertex_beats

            if packet(PACKET_RECORDS) >> 4:
                raise StreamError("triangle record header has bits beyond its type")
            triangles = []
            for pair, value in enumerate(payload(-(-triangle_count // 2))):
                for half in range(2):
                    record = (value >> (64 * half)) & ((1 << 64) - 1)
                    if 2 * pair + half >= triangle_count:
                        if record:
                            raise StreamError("unused record half is not zero")
                        continue
                    if (record >> 30) & 0x3:
                        raise StreamError("record bits [31:30] are not zero")
                    indices = (record & 0x3FF, (record >> 10) & 0x3FF, (record >> 20) & 0x3FF)
                    if max(indices) >= vertex_count:
                        raise StreamError("vertex index beyond the block's vertices")
                    triangles.append(Triangle(indices, record >> 32))

            end_index = index
            beat = packet(PACKET_END)
            if beat >> 16 or (beat >> 4) & 0xF or (beat >> 8) & 0xFF != tag:
                raise StreamError(f"beat {end_index}: tile end does not match its header")
            placement = BlockPlacement(tag, config_index, palette_index, start, end_index)
            blocks.append(Block(tag, components, width_code, palette, vertices, triangles,
                                placement))
        else:
            raise StreamError(f"beat {start}: packet type {kind} out of place")
    return blocks

