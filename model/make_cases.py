#!/usr/bin/env python3
"""Writes the testbench's vector cases in tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import attr_interp_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")
UNIT = 256


# Values and positions

def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def position_word(units):
    return units & model.WORD_MASK


def is_position_word(word):
    return (word >> 23) in (0, 0x1FF)


def is_plain_value(word):
    return word in (0, 0x80000000) or 1 <= model.exponent_field(word) <= 254


def determinant(first, second, third):
    return ((second[0] - first[0]) * (third[1] - first[1])
            - (third[0] - first[0]) * (second[1] - first[1]))


def reciprocal_determinant(first, second, third):
    """1/det with det in square pixels, as the binning pass would write it."""
    return fp32(UNIT * UNIT / determinant(first, second, third))


def coverage(first, second, third):
    """Quads of the tile with covered pixel centres, in raster order, as (qx, qy, mask)."""
    area = determinant(first, second, third)
    if area == 0:
        return []
    sign = 1 if area > 0 else -1
    low_x = max(0, min(first[0], second[0], third[0]) // UNIT)
    high_x = min(31, max(first[0], second[0], third[0]) // UNIT)
    low_y = max(0, min(first[1], second[1], third[1]) // UNIT)
    high_y = min(31, max(first[1], second[1], third[1]) // UNIT)
    masks = {}
    for pixel_y in range(low_y, high_y + 1):
        for pixel_x in range(low_x, high_x + 1):
            centre = (UNIT * pixel_x + UNIT // 2, UNIT * pixel_y + UNIT // 2)
            edges = (determinant(second, third, centre), determinant(third, first, centre),
                     determinant(first, second, centre))
            if all(sign * edge >= 0 for edge in edges):
                key = (pixel_y // 2, pixel_x // 2)
                masks[key] = masks.get(key, 0) | 1 << ((pixel_x & 1) | (pixel_y & 1) << 1)
    return [(quad_x, quad_y, masks[(quad_y, quad_x)]) for quad_y, quad_x in sorted(masks)]


def random_value(rng):
    kind = rng.random()
    if kind < 0.3:
        return fp32(rng.uniform(0.0, 1.0))
    if kind < 0.5:
        return fp32(rng.uniform(-1.0, 1.0))
    if kind < 0.7:
        return fp32(rng.uniform(-100.0, 100.0))
    if kind < 0.8:
        return rng.choice((0, fp32(1.0), fp32(0.5), fp32(-1.0)))
    return fp32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-30, 30))


SPECIAL_VALUES = (
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7FA00000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800001,
)


def special_value(rng):
    kind = rng.random()
    if kind < 0.5:
        return rng.choice(SPECIAL_VALUES)
    if kind < 0.75:
        return fp32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(120, 127.9))
    return fp32(rng.choice((-1, 1)) * 2.0 ** rng.uniform(-126, -118))


# Surface attributes, one plane-like function per component

ATTRIBUTE_KINDS = (
    ("color", 0.0, 1.0, 0.02),
    ("color", 0.0, 1.0, 0.02),
    ("color", 0.0, 1.0, 0.02),
    ("alpha", 1.0, 1.0, 0.0),
    ("normal", -1.0, 1.0, 0.03),
    ("normal", -1.0, 1.0, 0.03),
    ("normal", -1.0, 1.0, 0.03),
    ("texcoord", 0.0, 4.0, 0.1),
    ("texcoord", 0.0, 4.0, 0.1),
    ("depth", 0.2, 0.9, 0.001),
    ("world", -50.0, 50.0, 0.3),
    ("world", -50.0, 50.0, 0.3),
    ("world", -50.0, 50.0, 0.3),
    ("texcoord", 0.0, 8.0, 0.2),
    ("texcoord", 0.0, 8.0, 0.2),
    ("inverse_w", 0.05, 1.0, 0.002),
)


class Surface:
    def __init__(self, rng, components):
        self.functions = []
        for component in range(components):
            kind, low, high, slope = ATTRIBUTE_KINDS[component % len(ATTRIBUTE_KINDS)]
            self.functions.append((kind, rng.uniform(low, high), rng.uniform(-slope, slope),
                                   rng.uniform(-slope, slope)))
        self.rng = rng

    def values(self, x, y):
        words = []
        for kind, base, slope_x, slope_y in self.functions:
            if kind == "alpha":
                words.append(fp32(1.0))
                continue
            value = base + slope_x * x / UNIT + slope_y * y / UNIT
            value *= 1.0 + self.rng.uniform(-1e-4, 1e-4)
            words.append(fp32(value))
        return words


def common_palette(rng, positions=8, constants=True):
    """Palette of grid positions, common constants and surface-like values."""
    step = 32 // positions
    entries = [position_word(UNIT * step * index) for index in range(positions)]
    if constants:
        entries += [fp32(value) for value in (0.0, 1.0, 0.5, 0.25, 0.75, -1.0, -0.5, 2.0)]
    while len(entries) < model.PALETTE_ENTRIES:
        word = fp32(round(rng.uniform(-1.0, 1.0), 3))
        if word not in entries:
            entries.append(word)
    return entries


# Tile blocks

class Tile:
    """One tile block: its vertices, triangles and the rasterizer's quads for it."""

    def __init__(self, rng, components, width_code, palette, palette_share=0.0):
        self.rng = rng
        self.components = components
        self.width_code = width_code
        self.width = model.DELTA_WIDTHS[width_code]
        self.palette = palette
        self.palette_share = palette_share
        self.vertices = []
        self.triangles = []
        self.quads = []
        self.uncovered_allowed = False
        self.preferences = None
        self.tag = None
        self.quad_words = None

    def encodable(self, word, previous):
        return word in self.palette or model.delta_fits(word, previous, self.width)

    def nearest_palette(self, word, slot):
        if slot < 2:
            choices = [entry for entry in self.palette if is_position_word(entry)]
            target = model.position(word)
            return min(choices, key=lambda entry: abs(model.position(entry) - target))
        choices = [entry for entry in self.palette
                   if entry == 0 or (is_plain_value(entry) and not is_position_word(entry))]
        target = fp32_value(word) if is_plain_value(word) else 0.0
        return min(choices, key=lambda entry: abs(fp32_value(entry) - target))

    def fit(self, word, slot):
        """The word itself if the coding can carry it, else the closest word it can."""
        previous = self.vertices[-1][slot] if self.vertices else 0
        if self.encodable(word, previous):
            return word
        if self.vertices:
            limit = (1 << (self.width - 1)) - 1
            step = max(-limit, min(limit, model.signed_delta(word, previous)))
            candidate = (previous + step) & model.WORD_MASK
            plain = is_position_word(candidate) if slot < 2 else is_plain_value(candidate)
            if plain and (slot < 2 or (candidate >> 31) == (word >> 31)):
                return candidate
        return self.nearest_palette(word, slot)

    def add_vertex(self, x, y, values, exact=False):
        words = [position_word(x), position_word(y)] + list(values)
        if len(words) != self.components + 2:
            raise ValueError("vertex length differs from K + 2")
        if exact:
            previous = self.vertices[-1] if self.vertices else [0] * len(words)
            for slot, word in enumerate(words):
                if not self.encodable(word, previous[slot]):
                    raise ValueError(f"vertex word {slot} cannot be coded")
        else:
            words = [self.fit(word, slot) for slot, word in enumerate(words)]
        self.vertices.append(words)
        return len(self.vertices) - 1

    def point(self, index):
        vertex = self.vertices[index]
        return model.position(vertex[0]), model.position(vertex[1])

    def add_triangle(self, indices, reciprocal=None):
        points = [self.point(index) for index in indices]
        if reciprocal is None:
            if determinant(*points) == 0:
                return None
            reciprocal = reciprocal_determinant(*points)
        self.triangles.append(model.Triangle(tuple(indices), reciprocal))
        return len(self.triangles) - 1

    def triangle_coverage(self, triangle):
        return coverage(*(self.point(index) for index in self.triangles[triangle].indices))

    def covered_quads(self, triangle, limit=None, fallback=True):
        """Quads (qx, qy, mask) of a triangle, at most limit of them, never none."""
        quads = self.triangle_coverage(triangle)
        if limit is not None and len(quads) > limit:
            start = self.rng.randrange(len(quads) - limit + 1)
            quads = quads[start:start + limit]
        if not quads and fallback:
            points = [self.point(index) for index in self.triangles[triangle].indices]
            centre_x = sum(point[0] for point in points) // 3 // UNIT
            centre_y = sum(point[1] for point in points) // 3 // UNIT
            quads = [(min(15, max(0, centre_x // 2)), min(15, max(0, centre_y // 2)),
                      self.rng.randrange(1, 16))]
        return quads

    def add_quads(self, triangle, quads):
        for quad_x, quad_y, mask in quads:
            self.quads.append((mask, quad_x, quad_y, triangle))

    def cover_all(self, limit=3):
        for triangle in range(len(self.triangles)):
            self.add_quads(triangle, self.covered_quads(triangle, self.rng.randint(1, limit)))

    def random_vertices(self, count, surface=None, spread=(-12, 44), special_rate=0.0):
        for _ in range(count):
            x = self.rng.randint(spread[0] * UNIT, spread[1] * UNIT)
            y = self.rng.randint(spread[0] * UNIT, spread[1] * UNIT)
            values = (surface.values(x, y) if surface
                      else [random_value(self.rng) for _ in range(self.components)])
            for slot in range(len(values)):
                if self.rng.random() < special_rate:
                    values[slot] = special_value(self.rng)
            self.add_vertex(x, y, values)

    def random_triangles(self, count, near=None):
        """Triangles on random vertices; near limits the index distance between corners."""
        tries = 0
        while len(self.triangles) < count:
            tries += 1
            if tries > 100 * count + 1000:
                raise RuntimeError("no non-degenerate triangles among these vertices")
            first = self.rng.randrange(len(self.vertices))
            if near:
                low = max(0, first - near)
                high = min(len(self.vertices) - 1, first + near)
                others = self.rng.sample(range(low, high + 1), 3)
                indices = [first] + [index for index in others if index != first][:2]
            else:
                indices = self.rng.sample(range(len(self.vertices)), 3)
            if len(set(indices)) == 3:
                self.add_triangle(indices)

    def prefer_palette(self, index):
        return self.preferences[index]

    def make_preferences(self):
        count = len(self.vertices) * (self.components + 2)
        self.preferences = [self.rng.random() < self.palette_share for _ in range(count)]


def grid_mesh(tile, columns, rows, spacing, origin=(0, 0), surface=None, jitter=0):
    """Vertices of a regular grid, row by row; returns the index of each grid point."""
    index = {}
    for row in range(rows):
        for column in range(columns):
            x = origin[0] + column * spacing
            y = origin[1] + row * spacing
            if jitter:
                x += tile.rng.randint(-jitter, jitter)
                y += tile.rng.randint(-jitter, jitter)
            values = (surface.values(x, y) if surface
                      else [random_value(tile.rng) for _ in range(tile.components)])
            index[(column, row)] = tile.add_vertex(x, y, values)
    return index


def grid_triangles(tile, index, cells):
    for column, row in cells:
        tile.add_triangle((index[(column, row)], index[(column + 1, row)], index[(column, row + 1)]))
        tile.add_triangle((index[(column + 1, row)], index[(column + 1, row + 1)],
                           index[(column, row + 1)]))


def four_quad_pair(tile, surface, origin, shared=True):
    """Two triangles sharing an edge, each covering exactly four quads of the tile. Unless shared, each triangle
    has three vertices of its own."""
    base_x, base_y = origin
    near = (-UNIT // 2, UNIT // 2)
    far = (3 * UNIT, 4 * UNIT)
    for _ in range(5000):
        corners = [
            (base_x + tile.rng.randint(*near), base_y + tile.rng.randint(*near)),
            (base_x + tile.rng.randint(*far), base_y + tile.rng.randint(*near)),
            (base_x + tile.rng.randint(*far), base_y + tile.rng.randint(*far)),
            (base_x + tile.rng.randint(*near), base_y + tile.rng.randint(*far)),
        ]
        halves = ((corners[0], corners[1], corners[3]), (corners[1], corners[2], corners[3]))
        if all(determinant(*half) != 0 and len(coverage(*half)) == 4 for half in halves):
            break
    else:
        raise RuntimeError("no four-quad pair found")
    if shared:
        index = [tile.add_vertex(x, y, surface.values(x, y)) for x, y in corners]
        triples = ((index[0], index[1], index[3]), (index[1], index[2], index[3]))
    else:
        triples = [[tile.add_vertex(x, y, surface.values(x, y)) for x, y in half] for half in halves]
    for indices in triples:
        triangle = tile.add_triangle(indices)
        quads = tile.triangle_coverage(triangle)
        if len(quads) != 4:
            raise RuntimeError("coding moved a vertex of a four-quad pair")
        tile.add_quads(triangle, quads)


# Cases

class Case:
    def __init__(self, name, seed, first_tag=0):
        self.name = name
        self.rng = random.Random(seed)
        self.writer = model.StreamWriter()
        self.tiles = []
        self.next_tag = first_tag
        self.components = model.RESET_COMPONENTS
        self.width_code = model.RESET_WIDTH_CODE
        self.palette = None

    def config(self, components, width_code):
        self.components = components
        self.width_code = width_code
        self.writer.config(components, width_code)

    def invalid_config(self, components, width_code):
        self.writer.invalid_config(components, width_code)

    def load_palette(self, entries):
        self.palette = list(entries)
        self.writer.load_palette(entries)

    def tile(self, palette_share=0.0):
        return Tile(self.rng, self.components, self.width_code, self.palette, palette_share)

    def add(self, tile, release="last"):
        """Put a tile block into the stream; returns its block number."""
        if tile.components != self.components or tile.width_code != self.width_code:
            raise ValueError("tile built for another configuration")
        tile.tag = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFF
        if tile.preferences is None:
            tile.make_preferences()
        self.writer.block(tile.tag, tile.vertices, tile.triangles, tile.prefer_palette)
        tile.quad_words = finish_quads(self.rng, tile, release)
        self.tiles.append(tile)
        return len(self.tiles) - 1


def finish_quads(rng, tile, release):
    """Coverage words of a tile's quads, with the release on the last or on a marker."""
    words = []
    for position, (mask, quad_x, quad_y, triangle) in enumerate(tile.quads):
        last = release == "last" and position == len(tile.quads) - 1
        words.append(model.Quad(mask, quad_x, quad_y, triangle, tile.tag, last).word())
    if release == "marker" or not words:
        marker = model.Quad(0, rng.randrange(16), rng.randrange(16), rng.randrange(256), tile.tag,
                            True)
        words.append(marker.word())
    return words


def interleave(rng, blocks, tiles, stay=0.7):
    """Random rasterizer order over the given blocks, at most two tiles open."""
    order = []
    taken = {block: 0 for block in blocks}
    waiting = list(blocks)
    open_blocks = []
    current = None
    while waiting or open_blocks:
        choices = list(open_blocks)
        if len(open_blocks) < 2 and waiting:
            choices.append(waiting[0])
        if current in open_blocks and rng.random() < stay:
            block = current
        else:
            block = rng.choice(choices)
        if block not in open_blocks:
            waiting.pop(0)
            open_blocks.append(block)
        order.append((block, taken[block]))
        taken[block] += 1
        if taken[block] == len(tiles[block].quad_words):
            open_blocks.remove(block)
        current = block
    return order


def whole(block, tile, start=0, stop=None):
    stop = len(tile.quad_words) if stop is None else stop
    return [(block, position) for position in range(start, stop)]


# The rasterizer's newest tile lies at most this many tags after its oldest unreleased one
VISIT_SPAN = 123


def tile_numbers(tags, quad_words):
    """Block number of every quad, as visits gives them."""
    return list(visits(tags, quad_words))


def visits(tags, quad_words):
    """Block number of every quad in turn: the open tile with its tag, else the next tile in stream order. A tag
    therefore names a new tile once its earlier tile is released."""
    open_tiles = {}
    next_visit = 0
    for word in quad_words:
        quad = model.Quad.from_word(word)
        number = open_tiles.get(quad.tag)
        if number is None:
            if next_visit >= len(tags) or tags[next_visit] != quad.tag:
                raise ValueError(f"quad for tile {quad.tag:#x}, which is neither open nor next in stream order")
            number = next_visit
            next_visit += 1
            open_tiles[quad.tag] = number
        if quad.release:
            del open_tiles[quad.tag]
        yield number


def check_contract(blocks, quad_words, uncovered_allowed=()):
    """Raise ValueError where the stream limits or the rasterizer contract are broken; return the block number
    of every quad."""
    tags = [block.tag for block in blocks]
    for previous, following in zip(tags, tags[1:]):
        if following != (previous + 1) & 0xFF:
            raise ValueError("tags are not sequential")
    for block in blocks:
        if block.rows() > model.MAX_ROWS:
            raise ValueError(f"block {block.tag:#x} needs {block.rows()} rows")
        if len(block.vertices) * (block.components + 2) > model.MAX_BLOCK_WORDS:
            raise ValueError(f"block {block.tag:#x} overfills a vertex buffer")

    for word in quad_words:
        if word >> 29:
            raise ValueError("coverage bits [31:29] are set")
    numbers = []
    open_tiles = set()
    released = [False] * len(blocks)
    covered = [set() for _ in blocks]
    for word, number in zip(quad_words, visits(tags, quad_words)):
        quad = model.Quad.from_word(word)
        numbers.append(number)
        if number not in open_tiles:
            open_tiles.add(number)
            if len(open_tiles) > 2:
                raise ValueError("more than two tiles open")

            # Every tile before the new one is released or open, so the oldest open one is the oldest unreleased
            if number - min(open_tiles) > VISIT_SPAN:
                raise ValueError(f"tile {quad.tag:#x} visited more than {VISIT_SPAN} tags after the oldest "
                                 f"unreleased tile {tags[min(open_tiles)]:#x}")
        if quad.mask == 0 and not quad.release:
            raise ValueError("empty mask without the release bit")
        if quad.mask:
            if quad.triangle >= len(blocks[number].triangles):
                raise ValueError(f"triangle {quad.triangle} beyond tile {quad.tag:#x}")
            covered[number].add(quad.triangle)
        if quad.release:
            open_tiles.discard(number)
            released[number] = True
    if not all(released):
        raise ValueError("a tile is never released")
    for number, block in enumerate(blocks):
        if block.tag not in uncovered_allowed and len(covered[number]) != len(block.triangles):
            raise ValueError(f"tile {block.tag:#x} has triangles without a quad")
    return numbers


class Vectors:
    def __init__(self, name, beats, blocks, quads, expect):
        self.name = name
        self.beats = beats
        self.blocks = blocks
        self.quads = quads
        self.expect = expect
        self.events = None


def render(case, order):
    """Decode the case's stream with the model and compute every expected beat."""
    beats = case.writer.beats
    blocks = model.parse_stream(beats)
    if len(blocks) != len(case.tiles):
        raise RuntimeError("decoded block count differs")
    for block, tile, placement in zip(blocks, case.tiles, case.writer.blocks):
        if block.vertices != tile.vertices or block.triangles != tile.triangles:
            raise RuntimeError(f"block {tile.tag:#x} decodes differently from what was coded")
        if block.placement != placement:
            raise RuntimeError(f"block {tile.tag:#x} placement differs")

    if sorted(order) != sorted((number, position) for number, tile in enumerate(case.tiles)
                               for position in range(len(tile.quad_words))):
        raise RuntimeError("the quad order does not hold every quad exactly once")
    quad_words = [case.tiles[number].quad_words[position] for number, position in order]
    uncovered = {tile.tag for tile in case.tiles if tile.uncovered_allowed}
    if check_contract(blocks, quad_words, uncovered) != [number for number, _ in order]:
        raise RuntimeError("a quad's tag names another tile than the one it was built for")

    model.reset_events()
    for block in blocks:
        block.compute_planes()
    quads = []
    expect = []
    for (number, _), word in zip(order, quad_words):
        quad = model.Quad.from_word(word)
        result = []
        if quad.mask:
            result = model.quad_beats(blocks[number].planes[quad.triangle], quad.x, quad.y)
        quads.append((word, len(expect), len(result)))
        expect += result
    vectors = Vectors(case.name, beats, [block.placement for block in blocks], quads, expect)
    vectors.events = dict(model.events)
    return vectors


# A block coded with the reset configuration has no configuration packet to point at
NO_CONFIG = 0xFFFFFFFF


def write_vectors(vectors, folder):
    os.makedirs(folder, exist_ok=True)
    banner = f"// generated by model/make_cases.py {vectors.name} -- do not edit\n"
    files = {
        "counts.hex": [f"{len(vectors.beats):08x} {len(vectors.blocks):08x} "
                       f"{len(vectors.quads):08x} {len(vectors.expect):08x}"],
        "stream.hex": [f"{beat:032x}" for beat in vectors.beats],
        "blocks.hex": [f"{block.tag:08x} "
                       f"{NO_CONFIG if block.config_index is None else block.config_index:08x} "
                       f"{block.palette_index:08x} "
                       f"{block.header_index:08x} {block.end_index:08x}" for block in vectors.blocks],
        "quads.hex": [f"{word:08x} {first:08x} {count:08x}" for word, first, count in vectors.quads],
        "expect.hex": [f"{beat:064x}" for beat in vectors.expect],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w", newline="\n") as handle:
            handle.write(banner)
            for line in lines:
                handle.write(line + "\n")


# Case: workload

def case_workload():
    case = Case("workload", 0x5EED0001)
    rng = case.rng

    # block 0, palette-coded grid mesh that fills the FIFO
    grid = [position_word(UNIT * 4 * index) for index in range(8)]
    values = [fp32(value) for value in (0.0, 1.0, 0.5, 0.25, 0.75, -1.0, -0.5, 2.0)]
    values += [fp32(round(rng.uniform(-1.0, 1.0), 3)) for _ in range(16)]
    case.load_palette(grid + values)
    case.config(14, 0)
    mesh = case.tile(palette_share=1.0)
    index = {}
    for row in range(8):
        for column in range(8):
            words = [values[(3 * column + 5 * row + component) % len(values)] for component in range(14)]
            index[(column, row)] = mesh.add_vertex(UNIT * 4 * column, UNIT * 4 * row, words, exact=True)
    grid_triangles(mesh, index, rng.sample([(column, row) for column in range(7) for row in range(7)], 5))
    for triangle in range(len(mesh.triangles)):
        mesh.add_quads(triangle, mesh.covered_quads(triangle))
    first = case.add(mesh)

    # block 1, in setup while the first quads of its triangles arrive back to back. Each of those quads reads the
    # coefficient SRAMs for eight cycles while setup writes.
    case.config(16, 1)
    case.load_palette(common_palette(rng))
    ahead = case.tile(palette_share=0.5)
    build_four_quad_tile(ahead, Surface(rng, 16), 16)
    by_triangle = {}
    for quad in ahead.quads:
        by_triangle.setdefault(quad[3], []).append(quad)
    ahead.quads = ([by_triangle[triangle][0] for triangle in sorted(by_triangle)]
                   + [quad for triangle in sorted(by_triangle) for quad in by_triangle[triangle][1:]])
    setup = case.add(ahead)

    # block 2, K = 2 with long runs of quads, where the testbench stalls the output once. It also keeps block 1
    # out of the throughput window.
    case.config(2, 1)
    stall = case.tile(palette_share=0.3)
    index = grid_mesh(stall, 3, 3, 16 * UNIT, surface=Surface(rng, 2))
    grid_triangles(stall, index, [(column, row) for row in range(2) for column in range(2)])
    for triangle in range(len(stall.triangles)):
        stall.add_quads(triangle, stall.covered_quads(triangle, 12))
    stall_block = case.add(stall)

    # A K = 8 tile and a K = 4 tile, each at full rate, where the testbench drops frag_ready for single cycles.
    # Their quads come in pairs of one triangle. Setup works ahead on them while the interpolator takes the rest of
    # block 1. These blocks draw from their own generator.
    main_rng = rng
    rng = random.Random(0x5EED000D)
    case.rng = rng
    case.config(8, 1)
    case.load_palette(common_palette(rng))
    short = []
    for components, triangles in ((8, 12), (4, 16)):
        if components != case.components:
            case.config(components, 1)
        tile = case.tile(palette_share=0.3)
        tile.random_vertices(20, surface=Surface(rng, components), spread=(-4, 36))
        tile.random_triangles(triangles, near=5)
        for triangle in range(triangles):
            quads = tile.covered_quads(triangle, 3)
            while len(quads) < 2:
                quads.append((rng.randrange(16), rng.randrange(16), 0xF))
            tile.add_quads(triangle, quads)
        short.append(case.add(tile))

    # throughput window, sixteen tiles at K = 16 of four pages each: 256 triangles, eight times what the
    # coefficient store holds. Each triangle has three vertices of its own. The testbench holds the first window
    # header until every earlier tile is done, so setup starts the window without a lead.
    rng = main_rng
    case.rng = rng
    case.config(16, 2)
    palette = common_palette(rng)
    case.load_palette(palette)
    window = []
    for _ in range(16):
        tile = case.tile(palette_share=1.0)
        build_four_quad_tile(tile, Surface(rng, 16), 16, shared=False)
        window.append(case.add(tile))

    # block 2 is visited between the first quads of block 1 and the rest, with both tiles open. The window's quads
    # come in order, each triangle's four back to back.
    leading = len(ahead.triangles)
    order = whole(first, case.tiles[first]) + whole(setup, case.tiles[setup], 0, leading)
    order += whole(stall_block, case.tiles[stall_block])
    order += whole(setup, case.tiles[setup], leading)
    order += chained(short, case.tiles, overlap=2)
    for block in window:
        order += whole(block, case.tiles[block])
    return case, order


def build_four_quad_tile(tile, surface, triangles, shared=True, distinct=None):
    """Pairs of four-quad triangles on 16 spots of the tile. Past the first distinct triangles, the records repeat
    those triangles in turn."""
    distinct = triangles if distinct is None else distinct
    spots = [(column, row) for column in range(4) for row in range(4)]
    tile.rng.shuffle(spots)
    for column, row in spots[:distinct // 2]:
        four_quad_pair(tile, surface, (UNIT * (8 * column + 1), UNIT * (8 * row + 1)), shared)
    for triangle in range(distinct, triangles):
        source = tile.triangles[triangle % distinct]
        copy = tile.add_triangle(source.indices, source.reciprocal)
        tile.add_quads(copy, tile.triangle_coverage(copy))


def chained(blocks, tiles, overlap):
    """Tiles one after another, the first overlap quads of each inside its predecessor's tail."""
    order = []
    for position, block in enumerate(blocks):
        count = len(tiles[block].quad_words)
        start = overlap if position else 0
        if position + 1 < len(blocks):
            order += whole(block, tiles[block], start, count - overlap)
            order += whole(blocks[position + 1], tiles[blocks[position + 1]], 0, overlap)
            order += whole(block, tiles[block], count - overlap)
        else:
            order += whole(block, tiles[block], start)
    return order


# Case: stalls

def case_stalls():
    case = Case("stalls", 0x5EED0002, first_tag=0x40)
    rng = case.rng
    blocks = []
    for number, components in enumerate((2, 4, 5, 8, 5, 4)):
        if number % 2 == 0:
            case.load_palette(common_palette(rng))
        case.config(components, rng.choice((1, 2, 2)))
        tile = case.tile(palette_share=0.3)
        tile.random_vertices(rng.randint(14, 24))
        tile.random_triangles(rng.randint(10, 16), near=6)
        tile.cover_all(limit=4)
        blocks.append(case.add(tile, release=rng.choice(("last", "marker"))))
    return case, interleave(rng, blocks, case.tiles)


# Case: resets

def case_resets():
    case = Case("resets", 0x5EED0003, first_tag=0x10)
    rng = case.rng
    blocks = []
    plan = ((4, 2, 12), (6, 1, 10), (8, 0, 14), (3, 2, 16), (4, 1, 12), (2, 2, 16), (6, 0, 10),
            (5, 2, 12), (4, 2, 10), (3, 1, 12), (6, 2, 8), (2, 0, 16))
    for number, (components, width_code, triangles) in enumerate(plan):
        if number in (0, 3, 6, 9):
            case.load_palette(common_palette(rng))
        if number == 0 or plan[number - 1][:2] != (components, width_code):
            case.config(components, width_code)
        if number == 2:
            # long palette-coded vertex data, so the FIFO is full in mid-tile
            tile = case.tile(palette_share=1.0)
            surface = Surface(rng, components)
            index = grid_mesh(tile, 10, 10, 4 * UNIT, origin=(-2 * UNIT, -2 * UNIT), surface=surface)
            grid_triangles(tile, index, rng.sample([(c, r) for c in range(9) for r in range(9)],
                                                   triangles // 2))
        else:
            tile = case.tile(palette_share=0.3)
            tile.random_vertices(rng.randint(12, 20), surface=Surface(rng, components))
            tile.random_triangles(triangles, near=5)
        tile.cover_all(limit=3)
        blocks.append(case.add(tile, release="marker" if number == 5 else "last"))
    return case, interleave(rng, blocks, case.tiles, stay=0.6)


# Case: release

def case_release():
    case = Case("release", 0x5EED0008, first_tag=0x09)
    rng = case.rng
    case.load_palette(common_palette(rng))
    blocks = []

    def small_tile():
        tile = case.tile(palette_share=0.3)
        tile.random_vertices(rng.randint(12, 16), surface=Surface(rng, 4))
        tile.random_triangles(rng.randint(6, 10), near=5)
        tile.cover_all(limit=3)
        return tile

    case.config(4, 2)
    blocks.append(case.add(small_tile()))

    # four pages, with the quads of triangle 2 last, so that the release rides on a quad of an early triangle. The
    # testbench offers it while it holds back the tile end.
    case.config(16, 2)
    early = case.tile(palette_share=0.5)
    build_four_quad_tile(early, Surface(rng, 16), 16)
    early.quads = ([quad for quad in early.quads if quad[3] != 2]
                   + [quad for quad in early.quads if quad[3] == 2])
    blocks.append(case.add(early))

    # the next tile takes the other four pages, and the rasterizer opens the one after it
    following = case.tile(palette_share=0.5)
    build_four_quad_tile(following, Surface(rng, 16), 16)
    blocks.append(case.add(following))
    case.config(4, 1)
    blocks.append(case.add(small_tile()))
    blocks.append(case.add(small_tile()))

    tiles = case.tiles
    half = len(tiles[blocks[2]].quad_words) // 2
    order = whole(blocks[0], tiles[blocks[0]]) + whole(blocks[1], tiles[blocks[1]])
    order += whole(blocks[2], tiles[blocks[2]], 0, half) + whole(blocks[3], tiles[blocks[3]], 0, 4)
    order += whole(blocks[2], tiles[blocks[2]], half) + whole(blocks[3], tiles[blocks[3]], 4)
    order += whole(blocks[4], tiles[blocks[4]])

    # Later blocks draw from their own generator, so that the blocks above keep their vectors
    rng = random.Random(0x5EED000C)
    case.rng = rng
    return case, order + release_protocol(case, rng)


def four_page_tile(case, rng, last_alone=False):
    """K = 8 tile of 32 triangles (128 rows), one or two quads a triangle. With last_alone the last triangle
    has a single quad, placed last, so that the release reads its planes from the SRAMs."""
    tile = case.tile(palette_share=0.3)
    tile.random_vertices(24, surface=Surface(rng, 8), spread=(-4, 36))
    tile.random_triangles(32, near=6)
    for triangle in range(32):
        limit = 1 if last_alone and triangle == 31 else 2
        tile.add_quads(triangle, tile.covered_quads(triangle, limit))
    return tile


def release_protocol(case, rng):
    """Tiles for the residency cases that the testbench's early_release run drives one after another."""
    order = []

    # A and B at K = 4: the fabric holds A's tile end while the quad and marker of B (S + 1) wait at the port
    case.config(4, 2)
    first = case.tile(palette_share=0.3)
    first.random_vertices(6, surface=Surface(rng, 4), spread=(0, 32))
    first.random_triangles(2)
    for triangle in range(2):
        first.add_quads(triangle, first.covered_quads(triangle, 1))
    first.add_quads(1, [(rng.randrange(16), rng.randrange(16), 0xF)])
    block_a = case.add(first)
    second = case.tile(palette_share=0.3)
    second.random_vertices(3, surface=Surface(rng, 4), spread=(0, 32))
    second.random_triangles(1)
    second.add_quads(0, [(rng.randrange(16), rng.randrange(16), 0xF)])
    block_b = case.add(second, release="marker")
    tile_a = case.tiles[block_a]
    order += whole(block_a, tile_a, 0, 2) + whole(block_b, case.tiles[block_b])
    order += whole(block_a, tile_a, 2)

    # The same with an empty B, whose only quad is its marker
    first = case.tile(palette_share=0.3)
    first.random_vertices(6, surface=Surface(rng, 4), spread=(0, 32))
    first.random_triangles(2)
    for triangle in range(2):
        first.add_quads(triangle, first.covered_quads(triangle, 1))
    first.add_quads(1, [(rng.randrange(16), rng.randrange(16), 0xF)])
    block_a = case.add(first)
    block_b = case.add(case.tile(), release="marker")
    tile_a = case.tiles[block_a]
    order += whole(block_a, tile_a, 0, 2) + whole(block_b, case.tiles[block_b]) + whole(block_a, tile_a, 2)

    # An empty block whose tile end is held while its marker waits, then a fabric reset. Two four-page tiles
    # follow, and the header of a third waits for pages while the first is released by a K = 8 quad that
    # reads its planes from the SRAMs.
    block_empty = case.add(case.tile(), release="marker")
    case.config(8, 1)
    pages = [case.add(four_page_tile(case, rng, last_alone=position == 0)) for position in range(3)]
    tiles = [case.tiles[block] for block in pages]
    order += whole(block_empty, case.tiles[block_empty])
    order += whole(pages[0], tiles[0], 0, len(tiles[0].quad_words) - 1)
    order += whole(pages[1], tiles[1], 0, 8) + whole(pages[0], tiles[0], len(tiles[0].quad_words) - 1)
    order += whole(pages[1], tiles[1], 8) + whole(pages[2], tiles[2])

    # A complete and unreleased one-page tile, then a four-page tile with long palette-coded vertex data, so the
    # fabric reset finds the FIFO full in the middle of it
    case.config(4, 2)
    resident = case.tile(palette_share=0.3)
    resident.random_vertices(8, surface=Surface(rng, 4), spread=(0, 32))
    resident.random_triangles(4, near=3)
    for triangle in range(4):
        resident.add_quads(triangle, resident.covered_quads(triangle, 2))
    block_resident = case.add(resident)
    case.config(8, 0)
    palette = common_palette(rng)
    case.load_palette(palette)
    coded = case.tile(palette_share=1.0)
    values = [entry for entry in palette[8:] if entry]
    index = {}
    for row in range(8):
        for column in range(8):
            words = [values[(5 * column + 3 * row + component) % len(values)] for component in range(8)]
            index[(column, row)] = coded.add_vertex(UNIT * 4 * column, UNIT * 4 * row, words, exact=True)
    grid_triangles(coded, index, rng.sample([(column, row) for column in range(7) for row in range(7)], 16))
    for triangle in range(len(coded.triangles)):
        coded.add_quads(triangle, coded.covered_quads(triangle, 1))
    block_coded = case.add(coded)
    order += whole(block_resident, resident) + whole(block_coded, case.tiles[block_coded])

    # Two four-page tiles, the second released while the first is open, then a core reset. The fabric resends
    # both and two more four-page tiles that are open together, so they get pages only if the rasterizer releases
    # both earlier tiles again.
    case.config(8, 1)
    case.load_palette(common_palette(rng))
    revisit = [case.add(four_page_tile(case, rng)) for _ in range(4)]
    tiles = [case.tiles[block] for block in revisit]
    order += whole(revisit[0], tiles[0], 0, 6) + whole(revisit[1], tiles[1])
    order += whole(revisit[0], tiles[0], 6) + chained(revisit[2:], case.tiles, overlap=4)
    return order


# Case: abort

def case_abort():
    case = Case("abort", 0x5EED000B, first_tag=0xC0)
    rng = case.rng
    case.load_palette(common_palette(rng))
    blocks = []

    # Three one-page blocks take table entries 0 to 2 from power-on, so the three-page block after them takes entry 3
    # and setup gets its third page from there
    case.config(2, 2)
    for _ in range(3):
        tile = case.tile(palette_share=0.3)
        tile.random_vertices(6, surface=Surface(rng, 2))
        tile.random_triangles(2)
        tile.cover_all(limit=2)
        blocks.append(case.add(tile))
    case.config(16, 2)
    wide = case.tile(palette_share=0.3)
    build_four_quad_tile(wide, Surface(rng, 16), 10)
    blocks.append(case.add(wide))

    # A resident K = 16 tile whose later quads change triangle on every quad, so the interpolator reads the
    # coefficient SRAMs on every cycle and setup cannot write
    resident = case.tile(palette_share=0.3)
    build_four_quad_tile(resident, Surface(rng, 16), 16)
    rounds = {}
    for quad in resident.quads:
        rounds.setdefault(quad[3], []).append(quad)
    resident.quads = [rounds[triangle][turn] for turn in range(4) for triangle in sorted(rounds)]
    blocks.append(case.add(resident))

    # Two one-triangle blocks and the block that the fabric reset aborts, all at K = 8
    case.config(8, 1)
    for triangles, vertices in ((1, 3), (1, 3), (6, 8)):
        tile = case.tile(palette_share=0.3)
        tile.random_vertices(vertices, surface=Surface(rng, 8), spread=(0, 32))
        tile.random_triangles(triangles, near=None)
        tile.cover_all(limit=2)
        blocks.append(case.add(tile))

    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# Case: k_sweep

def case_k_sweep():
    case = Case("k_sweep", 0x5EED0004, first_tag=0xF8)
    rng = case.rng
    blocks = []
    plan = [(components, width_code) for components in (1, 2, 3, 15, 16) for width_code in (0, 1, 2)]
    for number, (components, width_code) in enumerate(plan):
        if number % 4 == 0:
            case.load_palette(common_palette(rng, positions=16))
        case.config(components, width_code)
        tile = case.tile(palette_share=0.25)
        vertex_count = max(6, 240 // (components + 2))
        surface = Surface(rng, components) if number % 2 else None
        tile.random_vertices(vertex_count, surface=surface, spread=(-4, 36))
        tile.random_triangles(rng.randint(4, 8) if components > 8 else rng.randint(6, 10), near=4)
        tile.cover_all(limit=3)
        blocks.append(case.add(tile))

    # An empty block and a configuration put the previous configuration eight beats ahead of the next vertex
    # data packet, in the FIFO entry that the packet will take. The testbench pauses the stream after each tile
    # header, so the parser waits on that entry with a stale configuration in it.
    rng = random.Random(0x5EED000A)
    case.rng = rng
    for stale_code, width_code in ((2, 0), (0, 1)):
        case.config(1, stale_code)
        spacer = case.tile(palette_share=1.0)
        spacer.add_vertex(model.position(case.palette[1]), model.position(case.palette[2]), [case.palette[-1]],
                          exact=True)
        blocks.append(case.add(spacer, release="marker"))
        case.config(3, width_code)
        tile = case.tile(palette_share=0.25)
        tile.random_vertices(20, surface=Surface(rng, 3), spread=(-4, 36))
        tile.random_triangles(6, near=4)
        tile.cover_all(limit=3)
        blocks.append(case.add(tile))
        beats = case.writer.beats
        header = case.writer.blocks[-1].header_index
        if beats[header + 1 - 8] & 0x60F != 0x001 | stale_code << 9:
            raise RuntimeError("the stale configuration is not eight beats ahead of the vertex data")

    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# Case: tiles

def case_tiles():
    case = Case("tiles", 0x5EED0005, first_tag=0x20)
    rng = case.rng
    case.load_palette(common_palette(rng))

    def pairs_back_to_back(tile):
        for triangle in range(len(tile.triangles)):
            tile.add_quads(triangle, tile.covered_quads(triangle, 2))
            while sum(1 for quad in tile.quads if quad[3] == triangle) < 2:
                tile.add_quads(triangle, [(rng.randrange(16), rng.randrange(16), 0xF)])

    # A and B, K = 2, short setup, two-quad triangles
    case.config(2, 1)
    small = []
    for _ in range(2):
        tile = case.tile(palette_share=0.2)
        index = grid_mesh(tile, 5, 3, 8 * UNIT, surface=Surface(rng, 2), jitter=64)
        grid_triangles(tile, index, [(c, r) for r in range(2) for c in range(4)])
        pairs_back_to_back(tile)
        small.append(case.add(tile))

    # C, K = 4, 128 rows and a long setup
    case.config(4, 2)
    long_setup = case.tile(palette_share=0.2)
    index = grid_mesh(long_setup, 5, 9, 8 * UNIT, origin=(0, -16 * UNIT), surface=Surface(rng, 4))
    grid_triangles(long_setup, index, [(c, r) for r in range(8) for c in range(4)])
    for triangle in range(len(long_setup.triangles)):
        long_setup.add_quads(triangle, long_setup.covered_quads(triangle, rng.randint(1, 2)))
    block_c = case.add(long_setup)

    # D, K = 1, 128 triangles of two quads
    case.config(1, 0)
    case.load_palette(common_palette(rng, positions=16))
    fine = case.tile(palette_share=0.6)
    index = grid_mesh(fine, 9, 9, 4 * UNIT, surface=Surface(rng, 1))
    grid_triangles(fine, index, [(c, r) for r in range(8) for c in range(8)])
    pairs_back_to_back(fine)
    block_d = case.add(fine)

    # E, K = 16, 128 rows, a triangle change on every quad
    case.config(16, 2)
    wide = case.tile(palette_share=0.3)
    surface = Surface(rng, 16)
    build_four_quad_tile(wide, surface, 16)
    rounds = {}
    for quad in wide.quads:
        rounds.setdefault(quad[3], []).append(quad)
    wide.quads = [rounds[triangle][turn] for turn in range(2) for triangle in sorted(rounds)]
    block_e = case.add(wide)

    # F, empty block; G, triangles that cover no pixel centre
    empty = case.tile()
    block_f = case.add(empty, release="marker")
    case.config(3, 2)
    slivers = case.tile()
    for offset in range(3):
        base = (8 + 6 * offset) * UNIT
        first = slivers.add_vertex(base + 10, base + 10, [random_value(rng) for _ in range(3)])
        second = slivers.add_vertex(base + 100, base + 20, [random_value(rng) for _ in range(3)])
        third = slivers.add_vertex(base + 30, base + 90, [random_value(rng) for _ in range(3)])
        slivers.add_triangle((first, second, third))
    if any(slivers.triangle_coverage(triangle) for triangle in range(3)):
        raise RuntimeError("a sliver covers a pixel centre")
    slivers.uncovered_allowed = True
    block_g = case.add(slivers, release="marker")

    # H, K = 5, 126 rows in random order
    case.config(5, 1)
    scattered = case.tile(palette_share=0.3)
    scattered.random_vertices(40, surface=Surface(rng, 5))
    scattered.random_triangles(42, near=8)
    scattered.cover_all(limit=2)
    rng.shuffle(scattered.quads)
    block_h = case.add(scattered)

    # I, K = 1, a triangle change on every quad
    case.config(1, 2)
    tight = case.tile()
    tight.random_vertices(12)
    tight.random_triangles(8, near=4)
    for triangle in range(8):
        tight.add_quads(triangle, tight.covered_quads(triangle, 3))
    rounds = {}
    for quad in tight.quads:
        rounds.setdefault(quad[3], []).append(quad)
    tight.quads = []
    for turn in range(max(len(quads) for quads in rounds.values())):
        tight.quads += [rounds[triangle][turn] for triangle in sorted(rounds) if turn < len(rounds[triangle])]
    block_i = case.add(tight, release="marker")

    # A and B interleaved by triangle while C is in setup
    tile_a, tile_b, tile_c = (case.tiles[block] for block in (small[0], small[1], block_c))
    order = []
    for triangle in range(16):
        order += whole(small[0], tile_a, 2 * triangle, 2 * triangle + 2)
        if triangle < 8:
            order += whole(small[1], tile_b, 2 * triangle, 2 * triangle + 2)

    # C's first quads wait for setup between resident quads of B
    firsts = []
    for position, quad in enumerate(tile_c.quads):
        if quad[3] not in {tile_c.quads[earlier][3] for earlier in firsts}:
            firsts.append(position)
    for triangle in range(8, 16):
        order.append((block_c, firsts[triangle - 8]))
        order += whole(small[1], tile_b, 2 * triangle, 2 * triangle + 2)

    # a quad of D while C is still in setup, then the rest of C and D
    order.append((block_d, 0))
    order += [(block_c, position) for position in range(len(tile_c.quad_words))
              if position not in firsts[:8]]
    order += whole(block_d, case.tiles[block_d], 1)
    for block in (block_e, block_f, block_g, block_h, block_i):
        order += whole(block, case.tiles[block])
    return case, order


# Case: fp_special

def designed_components():
    """Component triples (u0, u1, u2) for a unit right triangle at the origin with r = 1."""
    one = fp32(1.0)
    return [
        (one, fp32(1.0 + 2.0 ** -23), one),
        (one, one, fp32(1.0 - 2.0 ** -24)),
        (0, fp32(1.5 * 2.0 ** 127), 0),
        (0, 0, fp32(-1.5 * 2.0 ** 127)),
        (0, fp32(1.5 * 2.0 ** -126), 0),
        (fp32(-0.5), fp32(0.5), fp32(-0.5)),
        (fp32(1.0 + 2.0 ** -23), fp32(1024.0), fp32(-3.0)),
        (one, fp32(2.0 ** 40), one),
        (0, 0, 0),
        (0x00000001, 0x807FFFFF, 0x00400000),
        (0x7FC00000, one, fp32(2.0)),
        (one, 0x7F800000, 0),
        (0xFF800000, 0xFF800000, 0xFF800000),
        (one, fp32(2.0), 0x7FA00000),
        (fp32(-3.0e38), fp32(3.0e38), 0),
        (one, fp32(2.0 ** 24 + 2), fp32(2.0 ** 24 + 4)),
        (fp32(3.0), fp32(3.0), fp32(3.0 + 2.0 ** -22)),
        (fp32(2.0 ** -100), fp32(2.0 ** -100 * 3), fp32(-(2.0 ** -100))),
        (fp32(0.1), fp32(0.1), fp32(0.1)),
        (0x80000000, fp32(1.0e-38), fp32(-1.0e-38)),
        (fp32(1.1754944e-38), fp32(1.1754945e-38), fp32(1.1754943e-38)),
        (fp32(-7.5), fp32(65536.0), fp32(0.375)),
        (fp32(2.0 ** 126), fp32(-(2.0 ** 126)), fp32(2.0 ** 126)),
        (fp32(1.0 - 2.0 ** -24), one, fp32(1.0 - 2.0 ** -23)),
    ]


def case_fp_special():
    case = Case("fp_special", 0x5EED0006, first_tag=0x60)
    rng = case.rng
    palette = common_palette(rng)
    palette[-8:] = SPECIAL_VALUES[1:9]
    case.load_palette(palette)
    blocks = []

    def corner_quads(tile, triangle):
        spots = [(0, 0), (15, 15), (0, 15), (rng.randrange(16), rng.randrange(16))]
        tile.add_quads(triangle, [(x, y, rng.randrange(1, 16)) for x, y in spots])

    # unit right triangles carry the designed values straight into A, B and C
    case.config(8, 2)
    designed = designed_components()
    exact = case.tile(palette_share=0.2)
    for start in range(0, len(designed), 8):
        chunk = designed[start:start + 8]
        while len(chunk) < 8:
            chunk.append(tuple(random_value(rng) for _ in range(3)))
        corners = ((0, 0), (UNIT, 0), (0, UNIT))
        indices = [exact.add_vertex(x, y, [triple[corner] for triple in chunk], exact=True)
                   for corner, (x, y) in enumerate(corners)]
        corner_quads(exact, exact.add_triangle(indices))
    # the same values away from the origin, where C = u0 - t can cancel
    for start in range(0, len(designed), 8):
        chunk = designed[start:start + 8]
        while len(chunk) < 8:
            chunk.append(tuple(random_value(rng) for _ in range(3)))
        corners = ((5 * UNIT, 7 * UNIT), (7 * UNIT, 7 * UNIT), (5 * UNIT, 9 * UNIT))
        indices = [exact.add_vertex(x, y, [triple[corner] for triple in chunk], exact=True)
                   for corner, (x, y) in enumerate(corners)]
        corner_quads(exact, exact.add_triangle(indices))
    blocks.append(case.add(exact))

    # special reciprocals and geometry that rounds a just below 2**-126
    case.config(4, 2)
    geometry = case.tile()
    surface = Surface(rng, 4)
    reciprocals = (0x00000000, 0x80000000, 0x00000005, 0x7F800000, 0xFF800000, 0x7FC00000,
                   fp32(2.0 ** 127), fp32(2.0 ** -126), fp32(-(2.0 ** 100)), None)
    for reciprocal in reciprocals:
        corners = [(rng.randint(0, 30 * UNIT), rng.randint(0, 30 * UNIT)) for _ in range(3)]
        if determinant(*corners) == 0:
            corners[2] = (corners[2][0] + UNIT, corners[2][1] + 3 * UNIT)
        indices = [geometry.add_vertex(x, y, surface.values(x, y)) for x, y in corners]
        corner_quads(geometry, geometry.add_triangle(indices, reciprocal))
    tiny = fp32(2080895 * 2.0 ** -146)
    for height in (129, 128):
        # d1 * 129 is (2**28 - 1) * 2**-154, which rounds up to 2**-126
        corners = ((0, 0), (UNIT, 0), (0, height))
        indices = [geometry.add_vertex(x, y, [0 if corner != 1 else tiny, tiny, fp32(1.5), 0])
                   for corner, (x, y) in enumerate(corners)]
        corner_quads(geometry, geometry.add_triangle(indices))
    corners = ((0, 0), (2 * UNIT, UNIT), (0, UNIT))
    indices = [geometry.add_vertex(x, y, [fp32(1.0) if corner == 0 else fp32(2.5),
                                          fp32(-4.0), fp32(0.75), fp32(1.0e30)])
               for corner, (x, y) in enumerate(corners)]
    corner_quads(geometry, geometry.add_triangle(indices))
    corners = ((0x7FFFFF, 0x7FFFFF), (-0x800000, 0x7FFFFF), (0x7FFFFF, -0x800000))
    indices = [geometry.add_vertex(x, y, [fp32(1.0e30), fp32(-2.0), fp32(3.0e-30), fp32(1.0)])
               for x, y in corners]
    corner_quads(geometry, geometry.add_triangle(indices))
    blocks.append(case.add(geometry, release="marker"))

    # random special values
    case.config(6, 2)
    mixed = case.tile(palette_share=0.3)
    for _ in range(24):
        x = rng.randint(-40 * UNIT, 70 * UNIT)
        y = rng.randint(-40 * UNIT, 70 * UNIT)
        values = [special_value(rng) if rng.random() < 0.4 else random_value(rng) for _ in range(6)]
        mixed.add_vertex(x, y, values)
    mixed.random_triangles(16)
    for triangle in range(0, 16, 3):
        mixed.triangles[triangle] = model.Triangle(mixed.triangles[triangle].indices,
                                                   special_value(rng))
    mixed.cover_all(limit=2)
    blocks.append(case.add(mixed))
    order = interleave(rng, blocks, case.tiles)

    # Later blocks draw from their own generator, so that the blocks above keep their vectors
    rng = random.Random(0x5EED0009)
    case.rng = rng
    case.config(2, 2)
    block = case.add(cancelling_tile(case, rng))
    return case, order + whole(block, case.tiles[block])


def exact_sum(plane, centre_x, centre_y):
    """S = A'X + B'Y + 2C' of the interpolation, or None where the result does not come from S."""
    if any(model.is_nan_or_infinity(bits) for bits in plane):
        return None
    exponents = [model.exponent_field(bits) for bits in plane]
    largest = max(exponents)
    if largest == 0:
        return None
    aligned = []
    for bits, exponent in zip(plane, exponents):
        kept = 0
        if exponent and largest - exponent < 27:
            kept = (((bits & 0x7FFFFF) | 0x800000) << 3) >> (largest - exponent)
        aligned.append(-kept if bits >> 31 else kept)
    return aligned[0] * centre_x + aligned[1] * centre_y + 2 * aligned[2]


def cancelling_tile(case, rng):
    """K = 2 triangles whose planes nearly vanish at one pixel centre of each lane, and position differences
    that the two-term products must not take for zero."""
    tile = case.tile()

    # A plane that is zero at vertex 0, placed on a pixel centre, leaves a sum S of a few units there. Every lane
    # (slot s, pixel n) gets S of 1, 2 and 3 in magnitude, so the normalization sees its smallest inputs.
    targets = (1, -2, 3, -1, 2, -3)
    for lane in range(8):
        slot, pixel = divmod(lane, 4)
        for turn in range(3):
            target = targets[(3 * lane + turn) % len(targets)]
            for _ in range(100000):
                quad_x, quad_y = rng.randrange(16), rng.randrange(16)
                pixel_x, pixel_y = 2 * quad_x + (pixel & 1), 2 * quad_y + (pixel >> 1)
                corners = [(UNIT * pixel_x + UNIT // 2, UNIT * pixel_y + UNIT // 2)]
                corners += [(corners[0][0] + rng.randint(-2000, 2000), corners[0][1] + rng.randint(-2000, 2000))
                            for _ in range(2)]
                if determinant(*corners) == 0:
                    continue
                values = [[fp32(rng.uniform(-4.0, 4.0)) for _ in range(2)] for _ in range(3)]
                values[0][slot] = 0
                points = [coordinate for corner in corners for coordinate in corner]
                plane = model.setup_plane(*(row[slot] for row in values), *points,
                                          reciprocal_determinant(*corners))
                if exact_sum(plane, 2 * pixel_x + 1, 2 * pixel_y + 1) == target:
                    break
            else:
                raise RuntimeError(f"no plane with S = {target} at lane {lane}")
            indices = [tile.add_vertex(x, y, row, exact=True) for (x, y), row in zip(corners, values)]
            tile.add_quads(tile.add_triangle(indices), [(quad_x, quad_y, 0xF)])

    # Position differences of exactly 32 units (1/8 pixel) and of zero beside a much larger or smaller product
    huge = fp32(2.0 ** 100)
    one = fp32(1.0)
    designs = (
        # x0 and y2 - y0 of 32
        (((32, 5 * UNIT), (3 * UNIT, 6 * UNIT), (UNIT, 5 * UNIT + 32)),
         ((0, 0), (fp32(1.5), fp32(-2.0)), (fp32(0.75), fp32(3.0)))),
        # x0 and y1 - y0 of -32
        (((-32, 7 * UNIT + 32), (2 * UNIT, 7 * UNIT), (-32 + 3 * UNIT, 9 * UNIT)),
         ((fp32(0.5), fp32(-1.0)), (fp32(2.5), fp32(0.25)), (fp32(-1.5), fp32(4.0)))),
        # y2 - y0 and x1 - x0 of zero against differences of 2**100
        (((UNIT, UNIT), (UNIT, 2 * UNIT), (2 * UNIT, UNIT)), ((0, 0), (huge, one), (one, huge))),
        # x0 of zero against A near 2**100
        (((0, UNIT), (UNIT, UNIT), (0, 2 * UNIT)), ((0, 0), (huge, one), (one, huge))),
    )
    for corners, values in designs:
        indices = [tile.add_vertex(x, y, list(row), exact=True) for (x, y), row in zip(corners, values)]
        triangle = tile.add_triangle(indices)
        tile.add_quads(triangle, [(0, 0, 0xF), (3, 2, 0x9), (rng.randrange(16), rng.randrange(16), 0xF)])

    # Constant components with the smallest exponent fields, so C is the plane's largest operand. Quads after the
    # first of each triangle follow it closely and take C from the register file.
    for exponent in range(1, 5):
        constants = [(exponent << 23) | rng.getrandbits(23) | sign << 31 for sign in (0, 1)]
        corners = [(rng.randint(0, 31 * UNIT), rng.randint(0, 31 * UNIT)) for _ in range(3)]
        while determinant(*corners) == 0:
            corners[2] = (corners[2][0] + UNIT, corners[2][1])
        indices = [tile.add_vertex(x, y, constants, exact=True) for x, y in corners]
        triangle = tile.add_triangle(indices)
        tile.add_quads(triangle, [(rng.randrange(16), rng.randrange(16), 0xF) for _ in range(4)])

    # u1 - u0 and u2 - u0 with a difference of every length, so the adders' leading one lands on each bit of the sum.
    # The last differences cross a power of two and leave only guard bits.
    corners = ((0, 0), (UNIT, 0), (0, UNIT))

    def differing(length):
        exponent = rng.randint(100, 150)
        sign = rng.getrandbits(1) << 31
        if length == 0:
            step = rng.randint(1, 3)
            return sign | exponent << 23, sign | (exponent - 1) << 23 | (0x800000 - step)
        first = rng.randrange(0x800000, 0x1000000)
        difference = rng.randrange(1 << (length - 1), 1 << length)
        second = first - difference if first - difference >= 0x800000 else first + difference
        return sign | exponent << 23 | (first & 0x7FFFFF), sign | exponent << 23 | (second & 0x7FFFFF)

    for length in range(25):
        pairs = [differing(length), differing(rng.randrange(25))]
        values = [[pair[0] for pair in pairs], [pair[1] for pair in pairs], [pair[0] for pair in pairs]]
        values[2][1] = pairs[1][1]
        indices = [tile.add_vertex(x, y, row, exact=True) for (x, y), row in zip(corners, values)]
        tile.add_quads(tile.add_triangle(indices), [(rng.randrange(16), rng.randrange(16), 0xF)])
    return tile


# Case: random

def invalid_fields(rng):
    """K and width code of a configuration packet that the parser skips."""
    kind = rng.randrange(3)
    if kind == 0:
        return 0, rng.randrange(4)
    if kind == 1:
        return rng.randint(17, 31), rng.randrange(4)
    return rng.randint(1, 16), 3


def case_random():
    case = Case("random", 0x5EED0007, first_tag=0x80)
    rng = case.rng
    # Invalid configuration packets draw from their own generator, so that the blocks stay as they were
    skipped = random.Random(0x5EED000E)
    blocks = []
    beats = 0
    while beats < 1800:
        if not blocks or rng.random() < 0.3:
            case.load_palette(common_palette(rng, positions=rng.choice((4, 8, 16))))
        if skipped.random() < 0.25:
            case.invalid_config(*invalid_fields(skipped))
        if not blocks or rng.random() < 0.6:
            case.config(rng.randint(1, 16), rng.randrange(3))
        if skipped.random() < 0.25:
            case.invalid_config(*invalid_fields(skipped))
        components = case.components
        tile = case.tile(palette_share=rng.random())
        roll = rng.random()
        if roll < 0.08:
            tile.random_vertices(rng.randint(0, 4))
            release = "marker"
        else:
            limit_rows = model.MAX_ROWS // -(-components // 2)
            limit_vertices = model.MAX_BLOCK_WORDS // (components + 2)
            vertex_count = rng.randint(3, min(limit_vertices, 40))
            surface = Surface(rng, components) if rng.random() < 0.5 else None
            special_rate = 0.1 if rng.random() < 0.2 else 0.0
            tile.random_vertices(vertex_count, surface=surface, special_rate=special_rate)
            tile.random_triangles(rng.randint(1, min(limit_rows, 24)), near=rng.choice((None, 4)))
            tile.cover_all(limit=rng.randint(1, 4))
            if rng.random() < 0.3:
                rng.shuffle(tile.quads)
            release = rng.choice(("last", "marker"))
        blocks.append(case.add(tile, release=release))
        beats += sum(-(-components // 2) for word in tile.quad_words if word & 0xF)
    return case, interleave(rng, blocks, case.tiles, stay=rng.choice((0.3, 0.7)))


# Case: invalid_config

# Configuration packets that the parser must skip, and valid ones at the edges of the ranges
SKIPPED_FIELDS = ((0, 0), (17, 0), (24, 0), (30, 1), (31, 3), (0, 3), (8, 3), (16, 3))
LOADED_FIELDS = ((16, 1), (16, 2), (1, 0), (1, 2))
SHORT_BEATS = 24
LONG_BEATS = 32


def last_group_straddles(payload, group_count, width):
    """Whether the last group of a vertex packet's payload runs across two beats."""
    bits = 0
    for number, beat in enumerate(payload):
        bits |= beat << (model.BEAT_BITS * number)
    end = 0
    for _ in range(group_count):
        start = end
        selector = (bits >> start) & 0xF
        end = start + 4 + sum(model.PALETTE_INDEX_BITS if selector >> lane & 1 else width for lane in range(4))
    return start // model.BEAT_BITS != (end - 1) // model.BEAT_BITS


def case_invalid_config():
    case = Case("invalid_config", 0x5EED000F, first_tag=0x33)
    rng = case.rng
    blocks = []

    def block_beats(block):
        placement = case.writer.blocks[block]
        return placement.end_index - placement.header_index + 1

    def short_block(triangles=3):
        vertex_count = rng.randint(3, max(3, min(8, 48 // (case.components + 2))))
        tile = None
        while tile is None or determinant(tile.point(0), tile.point(1), tile.point(2)) == 0:
            tile = case.tile(palette_share=0.3)
            tile.random_vertices(vertex_count, surface=Surface(rng, case.components), spread=(0, 32))
        tile.random_triangles(triangles, near=4)
        tile.cover_all(limit=2)
        blocks.append(case.add(tile))
        if block_beats(blocks[-1]) > SHORT_BEATS:
            raise RuntimeError(f"short block {tile.tag:#x} has {block_beats(blocks[-1])} beats")

    def long_block(vertex_count):
        tile = case.tile(palette_share=0.1)
        tile.random_vertices(vertex_count, surface=Surface(rng, case.components), spread=(0, 32))
        tile.random_triangles(4, near=6)
        tile.cover_all(limit=2)
        blocks.append(case.add(tile))
        if block_beats(blocks[-1]) < LONG_BEATS:
            raise RuntimeError(f"long block {tile.tag:#x} has {block_beats(blocks[-1])} beats")

    # From power-on the reset configuration is in force, K = 1 with 8-bit deltas, whatever invalid packets come
    case.invalid_config(0, 0)
    case.invalid_config(17, 0)
    case.load_palette(common_palette(rng))
    short_block()
    short_block()
    case.invalid_config(31, 3)
    case.config(6, 2)
    long_block(16)
    case.invalid_config(17, 0)
    long_block(16)

    # Each invalid packet between blocks at K = 4 with 16-bit deltas, then valid packets at the range edges. The
    # block after K = 17 has a tag whose header would read as K = 16 with code 0 in the packet field.
    case.config(4, 1)
    case.load_palette(common_palette(rng))
    short_block()
    for fields in SKIPPED_FIELDS:
        case.invalid_config(*fields)
        if fields == (17, 0) and case.next_tag % 8 != 1:
            raise RuntimeError("the block after K = 17 does not have a tag of 1 modulo 8")
        short_block()
    for fields in LOADED_FIELDS:
        case.config(*fields)
        short_block()

    # Invalid packets after and before valid ones
    case.config(4, 1)
    case.invalid_config(17, 0)
    short_block()
    case.invalid_config(17, 0)
    case.config(6, 2)
    short_block()
    case.config(6, 2)
    case.invalid_config(0, 3)
    case.invalid_config(31, 1)
    short_block()
    case.config(4, 1)
    short_block()
    case.invalid_config(17, 0)
    case.invalid_config(6, 3)
    short_block()

    # An empty block whose last group runs across two payload beats, so the parser pops two entries, followed at
    # once by an invalid and a valid configuration packet
    case.config(6, 2)
    tile = case.tile(palette_share=0.2)
    tile.random_vertices(3, surface=Surface(rng, 6), spread=(0, 32))
    while True:
        tile.make_preferences()
        words = [word for vertex in tile.vertices for word in vertex]
        payload = model.vertex_packet(words, 6, 2, case.palette, tile.prefer_palette)[1:]
        if last_group_straddles(payload, -(-len(words) // 4), 32):
            break
        tile.random_vertices(1, surface=Surface(rng, 6), spread=(0, 32))
    blocks.append(case.add(tile, release="marker"))
    case.invalid_config(17, 0)
    case.config(8, 0)
    short_block()

    # Blocks that a fabric reset leaves complete and unreleased, around invalid packets, before the block in
    # progress: it decodes with K = 8 after a valid packet, and with K = 4 after an invalid one
    case.config(4, 1)
    case.load_palette(common_palette(rng))
    short_block()
    case.invalid_config(17, 0)
    short_block()
    case.config(8, 0)
    long_block(40)
    case.config(4, 1)
    short_block()
    case.invalid_config(17, 0)
    short_block()
    case.invalid_config(30, 2)
    long_block(40)

    # A block that both resets send again behind invalid packets, then the boundary set once more, which the
    # fabric offers with gaps
    case.config(6, 2)
    long_block(16)
    case.config(4, 1)
    short_block()
    for fields in SKIPPED_FIELDS:
        case.invalid_config(*fields)
        short_block()
    for fields in LOADED_FIELDS:
        case.config(*fields)
        short_block()
    case.config(4, 1)
    case.invalid_config(17, 0)
    short_block()
    case.invalid_config(17, 0)
    case.config(6, 2)
    short_block()

    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# Case: tag_reuse

def lead_with(tile, triangle):
    """Put the quads of one triangle first, keeping the order within each group."""
    tile.quads = ([quad for quad in tile.quads if quad[3] == triangle]
                  + [quad for quad in tile.quads if quad[3] != triangle])


def case_tag_reuse():
    case = Case("tag_reuse", 0x5EED0010, first_tag=0xEC)
    rng = case.rng
    case.load_palette(common_palette(rng))
    tiles = case.tiles
    order = []

    def configure(components, width_code):
        if (components, width_code) != (case.components, case.width_code):
            case.config(components, width_code)

    def small_tile(components, width_code, triangles, vertices, limit):
        configure(components, width_code)
        tile = None
        while tile is None or determinant(tile.point(0), tile.point(1), tile.point(2)) == 0:
            tile = case.tile(palette_share=0.3)
            tile.random_vertices(vertices, surface=Surface(rng, components), spread=(-4, 36))
        tile.random_triangles(triangles, near=4 if vertices > 8 else None)
        for triangle in range(triangles):
            tile.add_quads(triangle, tile.covered_quads(triangle, rng.randint(1, limit)))
        return tile

    def last_triangle():
        for number, position in reversed(order):
            quad = model.Quad.from_word(tiles[number].quad_words[position])
            if quad.mask:
                return quad.triangle
        return None

    def chain(tile, release="last", follow=0.5):
        """Add a tile whose quads follow the last quad so far, often on that quad's triangle index."""
        previous = last_triangle()
        if previous is not None and previous < len(tile.triangles) and rng.random() < follow:
            lead_with(tile, previous)
        block = case.add(tile, release=release)
        order.extend(whole(block, tiles[block]))
        return block

    def empty_tile():
        block = case.add(case.tile(), release="marker")
        order.extend(whole(block, tiles[block]))
        return block

    # Tiles 0 to 2. Tile 1 has K = 8 and 16 triangles, and tile 2 is visited while tile 1 is still in setup,
    # with a vertex packet long enough that its header has left the front end by then.
    chain(small_tile(4, 1, 3, 5, 2))
    first_setup = case.add(small_tile(8, 1, 16, 12, 1))
    configure(4, 1)
    long_vertices = case.tile(palette_share=0.1)
    long_vertices.random_vertices(40, surface=Surface(rng, 4), spread=(-4, 36))
    long_vertices.random_triangles(4, near=4)
    long_vertices.cover_all(limit=2)
    early = case.add(long_vertices)
    order.extend(whole(first_setup, tiles[first_setup], 0, 2) + whole(early, tiles[early], 0, 1))
    order.extend(whole(first_setup, tiles[first_setup], 2) + whole(early, tiles[early], 1))

    # Tile 3 stays open while the next 123 tiles are visited, so the newest tile reaches the contract's limit.
    # Its quads come back between and inside the tiles after it, one of them right after the tag wrap.
    configure(2, 1)
    resident = case.tile(palette_share=0.3)
    resident.random_vertices(10, surface=Surface(rng, 2), spread=(-4, 36))
    resident.random_triangles(6, near=4)
    for triangle in range(6):
        resident.add_quads(triangle, resident.covered_quads(triangle, 3))
    rng.shuffle(resident.quads)
    long_open = case.add(resident)
    resident_quads = len(tiles[long_open].quad_words)
    order.extend(whole(long_open, tiles[long_open], 0, 2))
    taken = 2

    # Runs of empty tiles let a later header take the table entry of the last covered tile before the run, and
    # the covered tile after the run starts on that tile's last triangle index
    plan = []
    while len(plan) < VISIT_SPAN - 1:
        if plan and plan[-1][2] and rng.random() < 0.2:
            plan += [(0, 0, 0)] * min(rng.randint(1, 3), VISIT_SPAN - 1 - len(plan))
        else:
            plan.append((rng.choice((1, 1, 2, 2, 3, 4, 5, 8)), rng.randrange(3), rng.randint(1, 3)))
    after_empty = False
    for number, (components, width_code, triangles) in enumerate(plan):
        wrapped = case.next_tag == 0x00
        if not triangles:
            empty_tile()
            after_empty = True
            if wrapped:
                order.append((long_open, taken))
                taken += 1
            continue
        if after_empty:
            triangles = max(triangles, last_triangle() + 1)
        tile = small_tile(components, width_code, triangles, rng.randint(3, 5), 2)
        release = "marker" if rng.random() < 0.2 else "last"
        if taken < resident_quads - 1 and number % 12 == 6 and len(tile.quads) > 1 and not wrapped:
            # a quad of the resident tile inside this one, between two of its quads
            previous = last_triangle()
            if previous is not None and previous < triangles and rng.random() < 0.5:
                lead_with(tile, previous)
            block = case.add(tile, release=release)
            split = rng.randint(1, len(tile.quads) - 1)
            order.extend(whole(block, tiles[block], 0, split))
            order.append((long_open, taken))
            order.extend(whole(block, tiles[block], split))
            taken += 1
        else:
            chain(tile, release, follow=1.0 if after_empty else 0.5)
        after_empty = False
        if taken < resident_quads - 1 and (wrapped or number % 12 == 0):
            order.append((long_open, taken))
            taken += 1
    while taken < resident_quads - 1:
        order.append((long_open, taken))
        taken += 1

    # The 123rd tile after it is empty, then the resident tile's release on a covered quad. The contract lets
    # its tag come back 132 tiles later at the earliest, and these are empty, so no quad in between reaches
    # the interpolator.
    empty_tile()
    order.append((long_open, taken))
    release_triangle = model.Quad.from_word(tiles[long_open].quad_words[-1]).triangle
    if not tiles[long_open].quad_words[-1] & 0xF or len(tiles) != long_open + VISIT_SPAN + 1:
        raise RuntimeError("the resident tile is not released on a covered quad after its 123rd successor")
    while len(tiles) < long_open + 256:
        empty_tile()

    # Tags return with other vertices, triangles and coefficients. The resident tile's tag comes first, at the
    # same K and on the triangle index of its release quad. The others take other K now and then, some of them
    # more than one page.
    configure(2, 1)
    returned = case.tile(palette_share=0.3)
    returned.random_vertices(8, surface=Surface(rng, 2), spread=(-4, 36))
    returned.random_triangles(max(4, release_triangle + 1), near=4)
    for triangle in range(len(returned.triangles)):
        returned.add_quads(triangle, returned.covered_quads(triangle, 2))
    lead_with(returned, release_triangle)
    block = case.add(returned)
    order.extend(whole(block, tiles[block]))
    wide = {4: (8, 1, 9, 10), 11: (16, 2, 5, 8), 19: (3, 1, 34, 20), 29: (1, 0, 100, 36)}
    for number in range(1, 40):
        old = tiles[len(tiles) - 256]
        if number in wide:
            components, width_code, triangles, vertices = wide[number]
            tile = small_tile(components, width_code, triangles, vertices, 1)
        else:
            components = old.components if number % 2 else rng.choice([k for k in range(1, 10)
                                                                          if k != old.components])
            tile = small_tile(components, rng.randrange(3), rng.randint(2, 4), rng.randint(4, 6), 2)
        chain(tile, "marker" if number % 5 == 2 else "last", follow=0.6)
    check_returning_tags(tiles, order, long_open)
    return case, order


def check_returning_tags(tiles, order, long_open):
    """Raise unless the returning tags of tag_reuse can show stale state; return its counts."""
    quads = [(number, model.Quad.from_word(tiles[number].quad_words[position])) for number, position in order]
    covered = [(number, quad) for number, quad in quads if quad.mask]
    first_quads = {}
    for number, quad in covered:
        first_quads.setdefault((number, quad.triangle), quad)

    def pages(tile):
        return -(-len(tile.triangles) * -(-tile.components // 2) // 32)

    counts = {"returning": 0, "over_covered": 0, "other_beats": 0, "other_pages": 0}
    for number in range(256, len(tiles)):
        new, old = tiles[number], tiles[number - 256]
        if new.tag != old.tag:
            raise RuntimeError("a tag does not come back 256 tiles later")
        if not new.triangles:
            continue
        counts["returning"] += 1
        counts["over_covered"] += bool(old.triangles)
        counts["other_beats"] += -(-new.components // 2) != -(-old.components // 2)
        counts["other_pages"] += pages(new) != pages(old)

        # A plane row left from the old tag must give other results on the first quad of each triangle
        for triangle in range(min(len(new.triangles), len(old.triangles))):
            quad = first_quads[(number, triangle)]
            fresh = model.quad_beats(model.triangle_planes(new.vertices, new.triangles[triangle]), quad.x, quad.y)
            stale = model.quad_beats(model.triangle_planes(old.vertices, old.triangles[triangle]), quad.x, quad.y)
            if any(first == second for first, second in zip(fresh, stale)):
                raise RuntimeError(f"tile {number} triangle {triangle} gives a beat of its predecessor's planes")

    # A tile change on one triangle index, where a row left from the tile before must give other results too
    counts["same_index"] = 0
    for (first, first_quad), (second, second_quad) in zip(covered, covered[1:]):
        triangle = second_quad.triangle
        if first == second or first_quad.triangle != triangle:
            continue
        counts["same_index"] += 1
        fresh = model.quad_beats(model.triangle_planes(tiles[second].vertices, tiles[second].triangles[triangle]),
                                 second_quad.x, second_quad.y)
        stale = model.quad_beats(model.triangle_planes(tiles[first].vertices, tiles[first].triangles[triangle]),
                                 second_quad.x, second_quad.y)
        if any(one == other for one, other in zip(fresh, stale)):
            raise RuntimeError(f"tile {second} triangle {triangle} gives a beat of the tile before it")
    counts["wraps"] = sum(1 for first, second in zip(tiles, tiles[1:]) if (first.tag, second.tag) == (0xFF, 0x00))
    if (counts["returning"] < 40 or counts["over_covered"] < 20 or counts["other_beats"] < 10
            or counts["other_pages"] < 4 or counts["same_index"] < 30 or counts["wraps"] < 2):
        raise RuntimeError(f"tag_reuse falls short: {counts}")

    # Only markers between the resident tile's release and the first quad of its returning tag
    release = next(index for index, (number, quad) in enumerate(quads) if number == long_open and quad.release)
    following = next(index for index in range(release + 1, len(quads)) if quads[index][1].mask)
    number, quad = quads[following]
    counts["markers"] = following - release - 1
    if (number != long_open + 256 or counts["markers"] != 256 - VISIT_SPAN - 1
            or quad.triangle != quads[release][1].triangle):
        raise RuntimeError("the resident tile's release is not followed by markers alone and then its returning "
                           "tag on the same triangle")
    return counts


# Extra cases, for the runs beside the main testbench's twelve

EXTRA_ROOT = os.path.join(REPOSITORY, "tests", "extra_cases")
SUSTAINED_TILES = 20


def case_sustained(name, seed, components, triangles, shared, distinct, tiles=SUSTAINED_TILES):
    """Tiles of four-quad triangles at one K, visited in stream order with each triangle's quads back to back, from
    the first quad of the stream on."""
    case = Case(name, seed)
    rng = case.rng
    case.load_palette(common_palette(rng))
    case.config(components, 1)
    blocks = []
    for _ in range(tiles):
        tile = case.tile(palette_share=0.3)
        build_four_quad_tile(tile, Surface(rng, components), triangles, shared, distinct)
        blocks.append(case.add(tile))
    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# Sustained tiles whose records name three vertices drawn from the whole block. The vertices are coded with 8-bit
# deltas and about a third of their words come from the palette, so the decoder writes the next block at its full
# rate while setup reads corners anywhere in the current one. A position moves by at most an 8-bit delta (half a
# pixel) from one vertex to the next or jumps to a palette entry, so the corners wander through the tile.

WANDER_POSITIONS = 12
WANDER_JUMP_RATE = 0.25
WANDER_TRIES = 200
PALETTE_SHARE_RANGE = (0.30, 0.37)


def wander_palette(rng):
    """Position entries inside the tile, then normal component values."""
    positions = []
    while len(positions) < WANDER_POSITIONS:
        word = position_word(rng.randint(UNIT, 31 * UNIT))
        if word not in positions:
            positions.append(word)
    values = []
    while len(positions) + len(values) < model.PALETTE_ENTRIES:
        magnitude = rng.choice((rng.uniform(0.01, 1.0), rng.uniform(0.01, 1.0), rng.uniform(1.0, 100.0)))
        word = fp32(rng.choice((-1, 1)) * magnitude)
        if word not in values:
            values.append(word)
    return positions, values


def line_partner(apex, points):
    """Indices of two points on one line through apex, or of one point on it; None if there are none."""
    directions = {}
    for index, point in enumerate(points):
        step_x = point[0] - apex[0]
        step_y = point[1] - apex[1]
        if step_x == 0 and step_y == 0:
            return (index,)
        divisor = math.gcd(step_x, step_y)
        step_x //= divisor
        step_y //= divisor
        if step_x < 0 or (step_x == 0 and step_y < 0):
            step_x, step_y = -step_x, -step_y
        if (step_x, step_y) in directions:
            return directions[(step_x, step_y)], index
        directions[(step_x, step_y)] = index
    return None


def check_no_collinear(points):
    """Raise unless every three of the points make a triangle of non-zero area."""
    for index, point in enumerate(points):
        partner = line_partner(point, points[:index] + points[index + 1:])
        if partner is None:
            continue
        others = [other + (other >= index) for other in partner]
        if len(others) == 1:
            raise RuntimeError(f"vertices {index} and {others[0]} share a position")
        raise RuntimeError(f"vertices {index}, {others[0]} and {others[1]} lie on one line")


def wander_vertices(tile, count, positions, values):
    """Vertices of which no three lie on one line. The first vertex takes every word from the palette, because a
    delta against zero gives no normal component value."""
    limit = (1 << (tile.width - 1)) - 1

    # A third jump to one entry in one coordinate lines up three vertices, so large blocks jump less often
    jump_rate = min(WANDER_JUMP_RATE, 2 * WANDER_POSITIONS / count)
    component_rate = ((tile.components + 2) / 3 - 2 * jump_rate) / tile.components
    headings = [tile.rng.randint(-limit, limit) for _ in range(2)]
    points = []
    tile.preferences = []
    for number in range(count):
        for _ in range(WANDER_TRIES):
            words = []
            coded = []
            for slot in range(tile.components + 2):
                previous = tile.vertices[-1][slot] if tile.vertices else None
                rate = jump_rate if slot < 2 else component_rate
                if previous is None or tile.rng.random() < rate:
                    words.append(tile.rng.choice(positions if slot < 2 else values))
                    coded.append(True)
                    continue
                if slot < 2:
                    step = max(-limit, min(limit, headings[slot] + tile.rng.randint(-limit // 3, limit // 3)))
                    if not 0 <= model.position(previous) + step <= 32 * UNIT:
                        step = -step
                else:
                    step = tile.rng.randint(-limit, limit)
                words.append((previous + step) & model.WORD_MASK)
                coded.append(False)
            point = (model.position(words[0]), model.position(words[1]))
            if line_partner(point, points) is None:
                break
        else:
            raise RuntimeError(f"no place for vertex {number} off every line through two others")

        # each heading turns now and then and follows the last step
        for slot in range(2):
            if not coded[slot]:
                headings[slot] = model.signed_delta(words[slot], tile.vertices[-1][slot])
            if tile.rng.random() < 0.1:
                headings[slot] = tile.rng.randint(-limit, limit)
        tile.add_vertex(point[0], point[1], words[2:], exact=True)
        tile.preferences += coded
        points.append(point)
    check_no_collinear(points)


def random_records(tile, triangles, corners=(1, 0)):
    """Records on three vertices drawn from one residue class of the vertex index (modulus, residue), the whole
    block by default, each with four of its covered quads back to back.

    Two vertices that follow each other without a jump lie within half a pixel in each coordinate, so not every
    triple covers four quads. A triple whose triangle covers fewer is drawn again, about one in seven at V = 192
    and 256 and one in five at V = 48."""
    modulus, residue = corners
    while len(tile.triangles) < triangles:
        indices = tile.rng.sample(range(residue, len(tile.vertices), modulus), 3)
        quads = coverage(*(tile.point(index) for index in indices))
        if len(quads) >= 4:
            start = tile.rng.randrange(len(quads) - 3)
            tile.add_quads(tile.add_triangle(indices), quads[start:start + 4])


def check_four_quads(tile):
    counts = [0] * len(tile.triangles)
    for mask, _, _, triangle in tile.quads:
        if not mask:
            raise RuntimeError(f"triangle {triangle} has a quad with an empty mask")
        counts[triangle] += 1
    for triangle, count in enumerate(counts):
        if count != 4:
            raise RuntimeError(f"triangle {triangle} has {count} quads, not four")


def palette_share(beats, placement, components, width):
    """Share of a block's vertex words that its stream codes as palette indices, read from the selectors."""
    count = (beats[placement.header_index] >> 24 & 0x3FF) * (components + 2)
    bits = 0
    for beat, value in enumerate(beats[placement.header_index + 2:placement.end_index]):
        bits |= value << (model.BEAT_BITS * beat)
    position = 0
    palette_words = 0
    for group in range(-(-count // 4)):
        selector = bits >> position & 0xF
        position += 4
        for lane in range(4):
            indexed = selector >> lane & 1
            position += model.PALETTE_INDEX_BITS if indexed else width
            if indexed and 4 * group + lane < count:
                palette_words += 1
    return palette_words / count


def case_sustained_random(name, seed, components, triangles, vertices, tiles=SUSTAINED_TILES, corners=(1, 0)):
    case = Case(name, seed)
    rng = case.rng
    positions, values = wander_palette(rng)
    case.load_palette(positions + values)
    case.config(components, 0)
    blocks = []
    for _ in range(tiles):
        tile = case.tile()
        wander_vertices(tile, vertices, positions, values)
        random_records(tile, triangles, corners)
        check_four_quads(tile)
        blocks.append(case.add(tile))

    # about a third of the words from the palette
    shares = [palette_share(case.writer.beats, placement, components, model.DELTA_WIDTHS[0])
              for placement in case.writer.blocks]
    if not PALETTE_SHARE_RANGE[0] <= sum(shares) / len(shares) <= PALETTE_SHARE_RANGE[1]:
        raise RuntimeError(f"{sum(shares) / len(shares):.3f} of the vertex words are palette-coded")

    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# Blocks whose vertices fill a vertex buffer, one or two triangles each, behind a block of 16 triangles at
# K = 16 that fills the other buffer. Setup spends 512 cycles on that block's planes, so the second large block
# waits for a buffer until setup releases that block, and is written into the buffer that it frees. At K = 1 and
# K = 2 a large block is 256 groups, a whole buffer. With two triangles, the second
# names the first one's corners. Every triangle has one quad, so that the rasterizer keeps up.

RING_ROUNDS = 6
RING_LARGE = 3
RING_SLOW_COMPONENTS = 16


def case_ring_turnover(name, seed, components, triangles):
    case = Case(name, seed)
    rng = case.rng
    case.load_palette(common_palette(rng))
    vertices = model.MAX_BLOCK_WORDS // (components + 2)
    blocks = []
    for _ in range(RING_ROUNDS):

        # many planes, half the ring
        case.config(RING_SLOW_COMPONENTS, 1)
        slow = case.tile(palette_share=0.3)
        slow.random_vertices(model.MAX_BLOCK_WORDS // (RING_SLOW_COMPONENTS + 2),
                             surface=Surface(rng, RING_SLOW_COMPONENTS))
        slow.random_triangles(model.MAX_ROWS // (RING_SLOW_COMPONENTS // 2))
        slow.cover_all(limit=1)
        blocks.append(case.add(slow))

        case.config(components, 1)
        for _ in range(RING_LARGE):
            large = case.tile(palette_share=0.3)
            large.random_vertices(vertices, surface=Surface(rng, components))
            large.random_triangles(1)
            if triangles == 2:
                first = large.triangles[0]
                large.add_triangle(first.indices, first.reciprocal)
            large.cover_all(limit=1)
            blocks.append(case.add(large))

    order = []
    for block in blocks:
        order += whole(block, case.tiles[block])
    return case, order


# A block that a fabric reset aborts before its tile end, sent again under its tag with other component values.
# Quads of triangle 2 go before the reset. After the resend come the same two quads again and one quad of every
# other triangle, the last with the release bit.

ABORT_TAG = 61
ABORT_TRIANGLES = 6
ABORT_VERTICES = 12
ABORT_TRIANGLE = 2
ABORT_WIDTH_CODE = 2
ABORT_COMPONENTS = (2, 9, 10, 11, 12, 13, 14, 15, 16)


def abort_copies(rng, components):
    palette = common_palette(rng)
    discarded = Tile(rng, components, ABORT_WIDTH_CODE, palette)
    discarded.random_vertices(ABORT_VERTICES, surface=Surface(rng, components), spread=(0, 32))
    discarded.random_triangles(ABORT_TRIANGLES)
    resent = Tile(rng, components, ABORT_WIDTH_CODE, palette)
    surface = Surface(rng, components)
    for index in range(ABORT_VERTICES):
        x, y = discarded.point(index)
        resent.add_vertex(x, y, surface.values(x, y), exact=True)
    for triangle in discarded.triangles:
        resent.add_triangle(triangle.indices, triangle.reciprocal)
    return palette, discarded, resent


def abort_stream(palette, components, tile):
    writer = model.StreamWriter()
    writer.load_palette(palette)
    writer.config(components, ABORT_WIDTH_CODE)
    writer.block(ABORT_TAG, tile.vertices, tile.triangles)
    block = model.parse_stream(writer.beats)[0]
    if block.vertices != tile.vertices or block.triangles != tile.triangles:
        raise RuntimeError(f"tag {ABORT_TAG} at K = {components} decodes differently from what was coded")
    return writer.beats, block.compute_planes()


def abort_quads(tile):
    """The two quads of triangle 2 (masks 0xF and 0x9), then a quad of every other triangle."""
    spots = tile.covered_quads(ABORT_TRIANGLE)
    first = spots[0][:2]
    second = spots[1][:2] if len(spots) > 1 else ((first[0] + 1) % 16, first[1])
    repeated = [model.Quad(0xF, *first, ABORT_TRIANGLE, ABORT_TAG, False),
                model.Quad(0x9, *second, ABORT_TRIANGLE, ABORT_TAG, False)]
    others = [triangle for triangle in range(ABORT_TRIANGLES) if triangle != ABORT_TRIANGLE]
    quads = []
    for triangle in others:
        quad_x, quad_y, mask = tile.covered_quads(triangle)[0]
        quads.append(model.Quad(mask, quad_x, quad_y, triangle, ABORT_TAG, triangle == others[-1]))
    return repeated, quads


def case_abort_resend(components):
    rng = random.Random(0x5EED0200 + components)
    palette, discarded, resent = abort_copies(rng, components)
    first, stale_planes = abort_stream(palette, components, discarded)
    second, planes = abort_stream(palette, components, resent)
    repeated, others = abort_quads(resent)

    # The fabric holds back the discarded copy's tile end
    first = first[:-1]

    quads = []
    expect = []
    stale = []
    for number, quad in enumerate(repeated + repeated + others):
        own = stale_planes if number < len(repeated) else planes
        beats = model.quad_beats(own[quad.triangle], quad.x, quad.y)
        old = model.quad_beats(stale_planes[quad.triangle], quad.x, quad.y)
        if own is planes and any(new == previous for new, previous in zip(beats, old)):
            raise RuntimeError(f"K = {components}: a beat of triangle {quad.triangle} equals the discarded copy's")
        quads.append((quad.word(), len(expect), len(beats)))
        expect += beats
        stale += old
    return {
        "counts.hex": [f"{len(first):08x} {len(second):08x} {len(repeated):08x} {len(quads):08x} "
                       f"{len(expect):08x}"],
        "stream.hex": [f"{beat:032x}" for beat in first + second],
        "quads.hex": [f"{word:08x} {index:08x} {count:08x}" for word, index, count in quads],
        "expect.hex": [f"{beat:064x}" for beat in expect],
        "stale.hex": [f"{beat:064x}" for beat in stale],
    }


def write_abort_resend(root):
    for components in ABORT_COMPONENTS:
        folder = os.path.join(root, "abort_resend", f"k{components:02d}")
        os.makedirs(folder, exist_ok=True)
        banner = f"// generated by model/make_cases.py abort_resend (K = {components}) -- do not edit\n"
        for name, lines in case_abort_resend(components).items():
            with open(os.path.join(folder, name), "w", newline="\n") as handle:
                handle.write(banner)
                for line in lines:
                    handle.write(line + "\n")
    return f"abort_resend: tag {ABORT_TAG} at K = {', '.join(str(value) for value in ABORT_COMPONENTS)}"


# At K = 16 every triangle has its own three vertices (V = 48), or pairs share their corners (V = 32). At K = 2
# the 128 records repeat 32 triangles, which share corners in pairs (V = 64) or have three of their own (V = 96).
# The random cases draw each record's corners from the whole block: at K = 2 from V = 192 and from V = 256, which
# fills a vertex buffer, and at K = 14 from V = 48. The long cases carry a fabric reset in their first tiles,
# and the tiles that the fabric sends again after it do not count towards the window. The class cases draw
# every corner at K = 2 from the even vertices of V = 256 or from the odd ones of V = 192.
SUSTAINED_LONG_TILES = 26

EXTRA_CASES = {
    "sustained_k16": lambda: case_sustained("sustained_k16", 0x5EED0011, 16, 16, False, None),
    "sustained_k16_shared": lambda: case_sustained("sustained_k16_shared", 0x5EED0013, 16, 16, True, None),
    "sustained_k2": lambda: case_sustained("sustained_k2", 0x5EED0012, 2, 128, True, 32),
    "sustained_k2_own": lambda: case_sustained("sustained_k2_own", 0x5EED0014, 2, 128, False, 32),
    "sustained_k16_long": lambda: case_sustained("sustained_k16_long", 0x5EED0015, 16, 16, False, None,
                                                 SUSTAINED_LONG_TILES),
    "sustained_k2_long": lambda: case_sustained("sustained_k2_long", 0x5EED0016, 2, 128, True, 32,
                                                SUSTAINED_LONG_TILES),
    "sustained_k2_own_long": lambda: case_sustained("sustained_k2_own_long", 0x5EED0017, 2, 128, False, 32,
                                                    SUSTAINED_LONG_TILES),
    "sustained_k2_random": lambda: case_sustained_random("sustained_k2_random", 0x5EED0018, 2, 128, 192),
    "sustained_k14_random": lambda: case_sustained_random("sustained_k14_random", 0x5EED0019, 14, 18, 48),
    "sustained_k2_random_full": lambda: case_sustained_random("sustained_k2_random_full", 0x5EED001A, 2, 128,
                                                              256),
    "sustained_k2_even": lambda: case_sustained_random("sustained_k2_even", 0x5EED001B, 2, 128, 256,
                                                       corners=(2, 0)),
    "sustained_k2_odd": lambda: case_sustained_random("sustained_k2_odd", 0x5EED001C, 2, 128, 192,
                                                      corners=(2, 1)),
    "ring_turnover_k1": lambda: case_ring_turnover("ring_turnover_k1", 0x5EED0021, 1, 1),
    "ring_turnover_k2": lambda: case_ring_turnover("ring_turnover_k2", 0x5EED0022, 2, 1),
    "ring_turnover_k16": lambda: case_ring_turnover("ring_turnover_k16", 0x5EED0023, 16, 1),
    "ring_turnover_k2_reuse": lambda: case_ring_turnover("ring_turnover_k2_reuse", 0x5EED0024, 2, 2),
}


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "resets": case_resets,
    "k_sweep": case_k_sweep,
    "tiles": case_tiles,
    "fp_special": case_fp_special,
    "random": case_random,
    "release": case_release,
    "abort": case_abort,
    "invalid_config": case_invalid_config,
    "tag_reuse": case_tag_reuse,
}


def build(name):
    case, order = (CASES.get(name) or EXTRA_CASES[name])()
    return render(case, order)


# Sustained cases of any shape, generated at build time for the sweep over K. The name and the seed follow from the
# shape and the corner class, so the same shape always gives the same vectors. A class joins them only when it is
# not the whole block, so that the whole-block cases keep the vectors that they had before classes existed.

def sustained_shape(text):
    fields = text.split(",")
    if len(fields) == 3:
        fields += ["1", "0"]
    try:
        components, triangles, vertices, modulus, residue = (int(field) for field in fields)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: expected K,T,V or K,T,V,M,R") from None
    if not 1 <= components <= model.MAX_COMPONENTS:
        raise argparse.ArgumentTypeError(f"{text}: K must be 1 to {model.MAX_COMPONENTS}")
    if triangles < 1 or triangles * -(-components // 2) > model.MAX_ROWS:
        raise argparse.ArgumentTypeError(f"{text}: T ceil(K/2) must be 1 to {model.MAX_ROWS}")
    if vertices < 3 or vertices * (components + 2) > model.MAX_BLOCK_WORDS:
        raise argparse.ArgumentTypeError(f"{text}: V must be at least 3 and V (K + 2) at most "
                                         f"{model.MAX_BLOCK_WORDS}")
    if modulus < 1 or not 0 <= residue < modulus or len(range(residue, vertices, modulus)) < 3:
        raise argparse.ArgumentTypeError(f"{text}: R must be below M and leave at least three of the V vertices")
    return components, triangles, vertices, modulus, residue


def build_sustained(components, triangles, vertices, modulus=1, residue=0):
    name = f"sustained_k{components}_t{triangles}_v{vertices}"
    seed = 0x5EED00000000 | components << 24 | triangles << 12 | vertices
    if modulus > 1:
        name += f"_m{modulus}_r{residue}"
        seed |= (modulus << 4 | residue) << 48
    return render(*case_sustained_random(name, seed, components, triangles, vertices, corners=(modulus, residue)))


def summary(vectors):
    corners = sorted(key for key in vectors.events if key.split(".")[1] not in ("inexact", "exact_zero"))
    return (f"{vectors.name}: {len(vectors.beats)} stream beats, {len(vectors.blocks)} blocks, "
            f"{len(vectors.quads)} quads, {len(vectors.expect)} result beats; "
            f"corners {', '.join(corners) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        help="case names, those in tests/cases by default")
    parser.add_argument("--out", help="folder that receives one folder per case, instead of tests/cases or "
                                      "tests/extra_cases")
    parser.add_argument("--sustained", metavar="K,T,V[,M,R]", type=sustained_shape, action="append", default=[],
                        help="a sustained case with records on random corners, T triangles and V vertices a "
                             "block at K components, into --out. With M and R every corner is a vertex whose "
                             "index is R modulo M.")
    arguments = parser.parse_args()
    if arguments.sustained and not arguments.out:
        parser.error("--sustained needs --out")
    if not arguments.cases and not arguments.sustained:
        arguments.cases = sorted(CASES)
    known = sorted(CASES) + sorted(EXTRA_CASES) + ["abort_resend"]
    for name in arguments.cases:
        if name not in known:
            parser.error(f"unknown case {name}; known: {' '.join(known)}")
        root = arguments.out or (CASE_ROOT if name in CASES else EXTRA_ROOT)
        if name == "abort_resend":
            print(write_abort_resend(root))
            continue
        vectors = build(name)
        write_vectors(vectors, os.path.join(root, name))
        print(summary(vectors))
    for shape in arguments.sustained:
        vectors = build_sustained(*shape)
        write_vectors(vectors, os.path.join(arguments.out, vectors.name))
        print(summary(vectors))


if __name__ == "__main__":
    main()
