#!/usr/bin/env python3
"""Copy a DEF with known floorplan faults, for the floorplan check's self-tests.

damage_def.py IN OUT [--turn INSTANCE] [--move-to-west PORT] [--cell-into-notch INSTANCE]
                     [--wire-into-notch NET] [--via-into-notch NET] [--patch-into-notch NET]
                     [--strap-into-notch NET]
"""

import argparse
import re
import sys


def turn(text, instance):
    # W is R90 in DEF
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)",
                         re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "W" + match.group(3), text)
    if count != 1:
        sys.exit(f"no placed component {instance}")
    return text


def move_to_west(text, port):
    pattern = re.compile(r"^(\s*- " + re.escape(port) + r" \+ NET .*?\+ LAYER \w+ \( (-?\d+) -?\d+ \) .*?"
                         r"\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M | re.S)
    text, count = pattern.subn(lambda match: match.group(1) + str(-int(match.group(2))) + match.group(4), text,
                               count=1)
    if count != 1:
        sys.exit(f"no placed pin {port}")
    return text


def notch_of(text):
    # The notch runs from the one inner corner of the L to the northeast corner of the bounding box.
    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not match:
        sys.exit("no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    inner = {(x, y) for x, y in points if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))}
    if len(inner) != 1:
        sys.exit("the die is no L with one inner corner")
    x, y = inner.pop()
    return x, y, max(xs), max(ys)


def cell_into_notch(text, instance, x, y):
    pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED|FIRM) \( )"
                         r"-?\d+ -?\d+( \) \w+ ;)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + f"{x} {y}" + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"no placed component {instance}")
    return text


def add_routing(text, section, net, routing):
    # The new statement goes at the end of the net's wiring, before the semicolon that closes the net.
    start = text.find(f"\n{section} ")
    if start < 0:
        sys.exit(f"no {section}")
    finish = text.find(f"\nEND {section}", start)
    header = re.compile(r"^\s*- " + re.escape(net) + r"\s", re.M).search(text, start, finish)
    if not header:
        sys.exit(f"no net {net} in {section}")
    end = text.index(";\n", header.start())
    if "+ ROUTED" not in text[header.start():end]:
        sys.exit(f"net {net} has no routing")
    return text[:end] + f"\n      NEW {routing} " + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--turn")
    parser.add_argument("--move-to-west")
    notch_faults = ("cell", "wire", "via", "patch", "strap")
    for fault in notch_faults:
        parser.add_argument(f"--{fault}-into-notch")
    args = parser.parse_args()
    into_notch = {fault: getattr(args, f"{fault}_into_notch") for fault in notch_faults}
    if not (args.turn or args.move_to_west or any(into_notch.values())):
        sys.exit("no fault asked for")
    with open(args.source) as source:
        text = source.read()

    if args.turn:
        text = turn(text, args.turn)
    if args.move_to_west:
        text = move_to_west(text, args.move_to_west)

    # Notch faults
    # The wire crosses the notch's west edge and the strap its floor, each by 2 um, as a route or a strap that
    # runs on past the L would. The patch hangs 18 nm over the west edge from a point outside the notch, so
    # only its rectangle, not its point, is inside. The via sits in the middle of the notch.
    if any(into_notch.values()):
        x0, y0, x1, y1 = notch_of(text)
        middle_x = (x0 + x1) // 2
        middle_y = (y0 + y1) // 2
    if into_notch["cell"]:
        text = cell_into_notch(text, into_notch["cell"], x0, y0)
    if into_notch["wire"]:
        text = add_routing(text, "NETS", into_notch["wire"], f"M4 ( {x0 - 2000} {middle_y} ) ( {x0 + 2000} * )")
    if into_notch["via"]:
        text = add_routing(text, "NETS", into_notch["via"], f"M4 ( {middle_x} {middle_y} ) VIA45")
    if into_notch["patch"]:
        text = add_routing(text, "NETS", into_notch["patch"], f"M2 ( {x0 - 30} {middle_y} ) RECT ( -9 -9 48 9 )")
    if into_notch["strap"]:
        text = add_routing(text, "SPECIALNETS", into_notch["strap"],
                           f"M5 120 + SHAPE STRIPE ( {middle_x} {y0 - 2000} ) ( * {y0 + 2000} )")

    with open(args.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
