#!/usr/bin/env python3
"""Break a power table of the workload down by where the power goes.

Reads an instance table (instance, cell, internal_w, switching_w, leakage_w, total_w), as sign-off's power
check writes it (power/instances.tsv) and as scripts/power_estimate.tcl writes it, and the synthesized netlist,
and prints two tables in mW:

- by group: clock tree buffers, clock gates, registers, combinational logic of each unit, the cells that
  layout added at the top level by kind (hold, repair buffers, port buffers, ...), spare cells, macros;
- the cells that layout added or changed after synthesis, by class, with their count, area and power.

With --clock-only TABLE, a second table of the same layout whose registers' data pins had no activity, the
registers' power is split into what their clock pins draw and what their data draw.

    power_breakdown.py INSTANCES.tsv --synth SYNTH.v --lef CELLS.lef ... [--clock-only CLOCK.tsv]
"""

import argparse
import collections
import csv
import re
import sys

# Kinds of the cells that layout adds at the top level, by the prefix of their names
ADDED_KINDS = [
    ("clkbuf", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("rebuffer", "setup repair buffers"),
    ("split", "setup repair buffers"),
    ("remap", "logic rebuilt by setup repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("load_slew", "slew and load repair buffers"),
    ("max_cap", "slew and load repair buffers"),
    ("wire", "slew and load repair buffers"),
    ("scan_in_buffer", "scan input buffers"),
    ("spare_", "spare cells"),
    ("TIE_", "tie cells"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def synth_cells(path):
    """Instance name -> cell of a flat Verilog netlist, names as the layout writes them."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w[\w.\[\]$]*)\s*\(", re.M)
    text = open(path).read()
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cells[name.lstrip("\\")] = cell
    return cells


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return match.group(1) if match else ""


def group_of(row):
    cell, name = row["cell"], row["instance"]
    if cell.startswith("fakeram"):
        return "macros"
    if PHYSICAL.match(cell):
        return None
    for prefix, kind in ADDED_KINDS:
        if name.startswith(prefix) and "." not in name:
            return "added: " + kind
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    unit = name.split(".")[0] if "." in name else "top level, other"
    return "logic: " + unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-only")
    args = parser.parse_args()

    rows = read_table(args.table)
    if not rows:
        raise SystemExit(f"{args.table}: no instances")
    areas = cell_areas(args.lef)
    synthesized = synth_cells(args.synth)
    if not synthesized:
        raise SystemExit(f"{args.synth}: no cells")

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    everything = [0.0, 0.0, 0.0, 0.0]
    for row in rows:
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        group = group_of(row)
        if group is None:
            continue
        entry = totals[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
            everything[index] += values[index]
    standard = everything[3] - totals["macros"][4]

    print(f"{'group':46s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} "
          f"{'share':>6s}")
    order = sorted(totals, key=lambda g: (g == "macros", -totals[g][4]))
    for group in order:
        count, internal, switching, leakage, total = totals[group]
        share = "" if group == "macros" else f"{100 * total / standard:5.1f}%"
        print(f"{group:46s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f} {share:>6s}")
    print(f"{'standard cells':46s} {'':7s} {'':9s} {'':9s} {'':8s} {standard:8.3f} {'100.0%':>6s}")
    print(f"{'all, macros included':46s} {'':7s} {everything[0]:9.3f} {everything[1]:9.3f} {everything[2]:8.3f} "
          f"{everything[3]:8.3f}")

    if args.clock_only:
        clock_rows = {row["instance"]: row for row in read_table(args.clock_only)}
        clock_pins = 0.0
        register_total = 0.0
        for row in rows:
            if group_of(row) == "registers":
                register_total += float(row["total_w"]) * 1e3
                other = clock_rows.get(row["instance"])
                if other is None:
                    raise SystemExit(f"{args.clock_only}: no row for {row['instance']}")
                clock_pins += float(other["internal_w"]) * 1e3
        print()
        print(f"registers: {register_total:.3f} mW, of which {clock_pins:.3f} mW internal power at their clock "
              f"pins and {register_total - clock_pins:.3f} mW for their data (internal, output nets, leakage)")

    # Cells that layout added or changed
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        cell, name = row["cell"], row["instance"]
        if PHYSICAL.match(cell) or cell.startswith("fakeram"):
            continue
        total = float(row["total_w"]) * 1e3
        area = areas.get(cell, 0.0)
        before = synthesized.get(name)
        if before is None:
            kind = next((k for p, k in ADDED_KINDS if name.startswith(p) and "." not in name), "other added cells")
            key = "added: " + kind
        elif before == cell:
            key = "as synthesized"
        elif base(before) == base(cell):
            key = f"changed: flavor {flavor(before)} to {flavor(cell)}"
        elif re.match(r"^(SDF|DFF)", cell) and re.match(r"^(DFF|SDF)", before):
            key = "changed: scan flop for the synthesized flop"
        else:
            key = "changed: resized or remapped"
        entry = classes[key]
        entry[0] += 1
        entry[1] += area
        entry[2] += total
    print()
    print(f"{'cells after layout':46s} {'cells':>7s} {'area um2':>9s} {'power mW':>9s}")
    for key in sorted(classes, key=lambda k: (not k.startswith("as"), -classes[k][2])):
        count, area, power = classes[key]
        print(f"{key:46s} {count:7d} {area:9.1f} {power:9.3f}")
    print(f"instances in the synthesized netlist: {len(synthesized)}, cells after layout without taps and fillers: "
          f"{sum(c[0] for c in classes.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
