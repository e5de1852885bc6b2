#!/usr/bin/env python3
"""Check the spare cells of a placed or routed DEF.

Spare cells are named spare_<column>_<row>_<n>, with the group's tie cell spare_<column>_<row>_tie
(doc/floorplan.rst, "Spare cells"). The check passes when:

- every window of the packet parser's size (33.7 x 35.6 um) that lies inside the core and has at least half of
  its area in standard-cell rows holds the metal-only set, counting every spare cell whose centre is inside it;
- every input pin of a spare cell is on its group's tie net, driven by the group's tie cell, and no output pin of
  a spare cell is on a net.

It prints PASS or FAIL lines and exits 1 on any failure. --drop-group NAME leaves one group out of the reading,
which the self-test uses to show the window rule failing.

    check_spares.py FINAL.def [--list GROUPS.txt] [--drop-group spare_04_03]
"""

import argparse
import collections
import re
import sys

# The metal-only set: release 1.1's change near the packet parser, then NAND2, NOR2, and inverters and buffers of
# two sizes.
REQUIRED = {
    "AO32x1": 6, "AO221x1": 1, "AO21x1": 1, "AND4x1": 1, "OR4x1": 1, "OR2x2": 1, "XOR2x2": 1,
    "INVx1": 2, "INVx2": 1, "NAND2x1": 1, "NOR2x1": 1, "BUFx2": 1, "BUFx4": 1,
}
WINDOW_UM = (33.7, 35.6)
STEP_UM = 2.0
INPUTS = {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"}
OUTPUTS = {"Y", "L", "H"}
NAME = re.compile(r"^(spare_\d+_\d+)_(\d+|tie)$")


def read_def(path):
    units = 1000
    rows = []
    components = {}
    nets = collections.defaultdict(list)
    diearea = None
    section = None
    current_net = None
    with open(path) as handle:
        text = handle.read()
    # A section's END line has no semicolon of its own.
    text = re.sub(r"(?m)^\s*END\s+(\w+)\s*$", r"END \1 ;", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            diearea = list(zip(points[0::2], points[1::2]))
        elif words[0] == "ROW":
            # ROW name site x y orient DO n BY m STEP sx sy
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            rows.append((x, y, x + count_x * step_x, count_y))
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            statement_words = words[2:]
            if not statement_words:
                continue
            words = statement_words
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    location = (int(words[index + 2]), int(words[index + 3]))
            components[name] = (master, location)
        elif section == "NETS" and words[0] == "-":
            current_net = words[1]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                nets[current_net].append((inst, pin))
    return units, rows, components, nets, diearea


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--drop-group", default=None)
    parser.add_argument("--list", help="file to write each group's cells and the centre of their places to")
    args = parser.parse_args()

    units, rows, components, nets, diearea = read_def(args.def_file)
    if not rows or not diearea:
        print("FAIL spares: the DEF has no rows or no die area")
        return 1
    spares = {}
    for name, (master, location) in components.items():
        match = NAME.match(name)
        if not match:
            continue
        if location is None:
            print(f"FAIL spares: {name} is not placed")
            return 1
        group = match.group(1)
        if group == args.drop_group:
            continue
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
        spares[name] = (group, cell, location)
    failures = 0
    if not spares:
        print("FAIL spares: no spare cell in the DEF")
        return 1
    groups = sorted({group for group, _, _ in spares.values()})
    print(f"spares: {len(groups)} groups, {sum(1 for s in spares.values() if s[1] != 'TIELOx1')} cells "
          f"and {sum(1 for s in spares.values() if s[1] == 'TIELOx1')} tie cells")

    if args.list:
        with open(args.list, "w") as listing:
            listing.write("group\tx_um\ty_um\tcells\n")
            for group in groups:
                members = [(cell, location) for g, cell, location in spares.values() if g == group]
                x = sum(location[0] for _, location in members) / len(members) / units
                y = sum(location[1] for _, location in members) / len(members) / units
                cells = collections.Counter(cell for cell, _ in members)
                text = " ".join(f"{count}x{cell}" if count > 1 else cell for cell, count in sorted(cells.items()))
                listing.write(f"{group}\t{x:.1f}\t{y:.1f}\t{text}\n")

    # Connections
    on_net = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                on_net[inst].append((pin, net))
    wiring = []
    for name, (group, cell, _) in sorted(spares.items()):
        for pin, net in on_net.get(name, []):
            if cell == "TIELOx1":
                if pin != "L" or net != f"{group}_low":
                    wiring.append(f"{name}/{pin} on {net}")
            elif pin in OUTPUTS:
                wiring.append(f"{name}/{pin} drives {net}")
            elif net != f"{group}_low":
                wiring.append(f"{name}/{pin} on {net}")
        if cell != "TIELOx1":
            tied = {pin for pin, net in on_net.get(name, []) if net == f"{group}_low"}
            if not tied:
                wiring.append(f"{name} has no input on {group}_low")
    if wiring:
        failures += 1
        print(f"FAIL spare wiring: {len(wiring)} faults: {', '.join(wiring[:8])}")
    else:
        print("PASS spare wiring: every input on its group's tie net, every output open")

    # Windows
    row_boxes = [(x0, y0, x1, y0 + round(0.27 * units) * count_y) for x0, y0, x1, count_y in rows]
    xs = [x for x, _ in diearea]
    ys = [y for _, y in diearea]
    die = (min(xs), min(ys), max(xs), max(ys))
    width, height = (round(v * units) for v in WINDOW_UM)
    step = round(STEP_UM * units)
    cells = [(location[0], location[1], cell) for _, cell, location in spares.values()]

    def row_area(box):
        x0, y0, x1, y1 = box
        total = 0
        for rx0, ry0, rx1, ry1 in row_boxes:
            dx = min(x1, rx1) - max(x0, rx0)
            dy = min(y1, ry1) - max(y0, ry0)
            if dx > 0 and dy > 0:
                total += dx * dy
        return total

    judged = 0
    short = []
    y = die[1]
    while y + height <= die[3]:
        x = die[0]
        while x + width <= die[2]:
            box = (x, y, x + width, y + height)
            if row_area(box) >= 0.5 * width * height:
                judged += 1
                counts = collections.Counter(cell for cx, cy, cell in cells
                                             if x <= cx < x + width and y <= cy < y + height)
                missing = {cell: need - counts[cell] for cell, need in REQUIRED.items() if counts[cell] < need}
                if missing:
                    short.append((x / units, y / units, missing))
            x += step
        y += step
    if not judged:
        failures += 1
        print("FAIL spare windows: no window was judged")
    elif short:
        failures += 1
        x, y, missing = short[0]
        text = ", ".join(f"{count} {cell}" for cell, count in sorted(missing.items()))
        print(f"FAIL spare windows: {len(short)} of {judged} windows of {WINDOW_UM[0]} x {WINDOW_UM[1]} um lack "
              f"cells of the set, the first at ({x:.1f}, {y:.1f}) um: {text}")
    else:
        print(f"PASS spare windows: all {judged} windows of {WINDOW_UM[0]} x {WINDOW_UM[1]} um with half their "
              f"area in rows hold the set")
    print("PASS spares" if not failures else "FAIL spares")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
