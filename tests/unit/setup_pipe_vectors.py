#!/usr/bin/env python3
"""Tile blocks and their expected planes for the setup_pipe testbench.

The script is a flat list of 32-bit words: the block count, then for each block its header (tag, K, T,
V, vertex base, triangle base, pages, control), V (K + 2) vertex words, two words per record, and
T K planes of five words (row, SRAM and last; A; B; C; largest exponent and special flag).
"""

import argparse
import random

import setup_reference as ref

CONTROL_ABORT = 1 << 0


def random_component(rng, base):
    """A component near base most of the time, so that differences cancel."""
    choice = rng.random()
    if choice < 0.02:
        return rng.choice([0x7FC00000, 0x7F800000, 0xFF800000, 0x00000003, 0x80000000, 0])
    if choice < 0.5:
        exponent = (base >> 23) & 0xFF
        fraction = ((base & 0x7FFFFF) + rng.randint(-40, 40)) & 0x7FFFFF
        return (base & 0x80000000) | (exponent << 23) | fraction
    if choice < 0.7:
        exponent = min(254, max(1, ((base >> 23) & 0xFF) + rng.randint(-30, 30)))
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)


def random_position(rng, spread):
    value = rng.randint(-spread, spread - 1)
    word = value & 0xFFFFFF
    if rng.random() < 0.3:
        word |= rng.getrandbits(8) << 24
    elif value < 0:
        word |= 0xFF000000
    return word


def random_reciprocal(rng):
    choice = rng.random()
    if choice < 0.03:
        return rng.choice([0, 0x7F800000, 0x7FC00000, 0x00000001])
    if choice < 0.1:
        return (rng.getrandbits(1) << 31) | (rng.choice([rng.randint(1, 20), rng.randint(230, 254)]) << 23) \
            | rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (rng.randint(90, 140) << 23) | rng.getrandbits(23)


def triangle_indices(rng, mode, count, vertices):
    triangles = []
    for i in range(count):
        if mode == "strip":
            triangle = (i, i + 1, i + 2) if i % 2 == 0 else (i + 1, i, i + 2)
        elif mode == "fan":
            triangle = (0, i + 1, i + 2)
        elif mode == "list":
            triangle = (3 * i, 3 * i + 1, 3 * i + 2)
        else:
            triangle = tuple(rng.randrange(vertices) for _ in range(3))
        triangles.append(triangle)
    return triangles


def make_block(rng, tag, components, triangles, mode):
    if triangles == 0:
        vertex_count = rng.randint(0, 5)
    elif mode == "strip" or mode == "fan":
        vertex_count = triangles + 2
    elif mode == "list":
        vertex_count = 3 * triangles
    else:
        vertex_count = rng.randint(3, 40)
    limit = 1024 // (components + 2)
    vertex_count = min(vertex_count, limit)
    if triangles and mode in ("strip", "fan", "list"):
        needed = {"strip": triangles + 2, "fan": triangles + 2, "list": 3 * triangles}[mode]
        if needed > limit:
            mode = "random"

    spread = rng.choice([1 << 13, 1 << 16, 1 << 23])
    base = random_component(rng, (rng.randint(100, 150) << 23) | rng.getrandbits(23))
    vertices = []
    for _ in range(vertex_count):
        words = [random_position(rng, spread), random_position(rng, spread)]
        words += [random_component(rng, base) for _ in range(components)]
        vertices.append(words)
    records = []
    for v0, v1, v2 in triangle_indices(rng, mode, triangles, max(vertex_count, 1)):
        records.append((v0, v1, v2, random_reciprocal(rng)))
    return {"tag": tag, "components": components, "vertices": vertices, "records": records}


def expected_planes(block, pages):
    components = block["components"]
    rows_per_triangle = (components + 1) // 2
    planes = []
    for index, (v0, v1, v2, reciprocal) in enumerate(block["records"]):
        first, second, third = (block["vertices"][v] for v in (v0, v1, v2))
        positions = [ref.position(word) for word in (first[0], first[1], second[0], second[1],
                                                       third[0], third[1])]
        for component in range(components):
            plane_a, plane_b, plane_c = ref.plane(first[2 + component], second[2 + component],
                                                  third[2 + component], *positions, reciprocal)
            word = ref.plane_word(plane_a, plane_b, plane_c)
            block_row = index * rows_per_triangle + component // 2
            row = pages[block_row // 32] * 32 + block_row % 32
            last = 1 if component == components - 1 else 0
            meta = row | (component % 2) << 8 | last << 9
            planes.append((meta, plane_a, plane_b, plane_c, word >> 96))
    return planes


def block_plan(rng, args, index):
    """K, T and index mode of one block of the run."""
    if args.mode == "rate":
        return args.components, args.triangles, args.indices
    components = rng.choice([1, 1, 2, 3, 4, 5, 7, 8, 15, 16, rng.randint(1, 16)])
    rows_per_triangle = (components + 1) // 2
    limit = 128 // rows_per_triangle
    choice = rng.random()
    if choice < 0.08:
        triangles = 0
    elif choice < 0.15:
        triangles = limit
    else:
        triangles = rng.randint(1, min(limit, 24))
    return components, triangles, rng.choice(["strip", "fan", "list", "random"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--mode", choices=["random", "rate"], default="random")
    parser.add_argument("--components", type=int, default=16)
    parser.add_argument("--triangles", type=int, default=8)
    parser.add_argument("--indices", default="random")
    parser.add_argument("--aborts", type=float, default=0.0, help="share of blocks that are aborted once")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tag = rng.getrandbits(8)
    vertex_base = rng.randrange(0, 2048, 4)
    triangle_base = rng.getrandbits(8)
    words = []
    count = 0

    def emit(block, control, pages, vertex_base, triangle_base):
        components = block["components"]
        header = [block["tag"], components, len(block["records"]), len(block["vertices"]),
                  vertex_base, triangle_base, sum(page << 3 * i for i, page in enumerate(pages)), control]
        body = [word for vertex in block["vertices"] for word in vertex]
        for v0, v1, v2, reciprocal in block["records"]:
            body += [v0 | v1 << 10 | v2 << 20, reciprocal]
        planes = expected_planes(block, pages)
        body += [word for plane in planes for word in plane]
        return header + body

    for index in range(args.blocks):
        components, triangles, mode = block_plan(rng, args, index)
        block = make_block(rng, tag, components, triangles, mode)
        pages = rng.sample(range(8), 4)
        vertex_words = len(block["vertices"]) * (components + 2)

        # An aborted block is sent again under the same tag at the same ring position.
        if args.aborts and rng.random() < args.aborts:
            delay = rng.randint(0, max(0, triangles))
            words += emit(block, CONTROL_ABORT | delay << 8, pages, vertex_base, triangle_base)
            count += 1
        words += emit(block, 0, pages, vertex_base, triangle_base)
        count += 1

        tag = (tag + 1) % 256
        vertex_base = (vertex_base + (vertex_words + 3) // 4 * 4) % 2048
        triangle_base = (triangle_base + triangles) % 256

    with open(args.out, "w") as out:
        out.write("%08x\n" % count)
        for word in words:
            out.write("%08x\n" % word)


if __name__ == "__main__":
    main()
