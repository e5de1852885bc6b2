#!/usr/bin/env python3
"""Cells, registers and area of a flat netlist by module and by threshold flavor.

cell_report.py NETLIST LIBERTY.. prints one table by top-level instance and one by flavor. Modules are the
leading part of each instance name (u_lane_3 in u_lane_3.s5_sum[4]); cells at the top count as "top".
Spare cells (spare_*, with their tie cells) are counted apart, outside the design's totals and flavor shares.
"""

import collections
import gzip
import re
import sys

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(path):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(path) as netlist:
        text = netlist.read()
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name.lstrip("\\")


def main():
    areas = cell_areas(sys.argv[2:])
    modules = collections.defaultdict(lambda: [0, 0, 0.0])
    flavors = collections.Counter()
    macros = 0
    spares = [0, 0.0]
    for master, name in instances(sys.argv[1]):
        if master not in areas:
            sys.exit(f"no Liberty area for {master}")
        if master.startswith("fakeram"):
            macros += 1
            continue
        if name.startswith("spare_"):
            spares[0] += 1
            spares[1] += areas[master]
            continue
        module = name.split(".", 1)[0] if "." in name else "top"
        row = modules[module]
        row[0] += 1
        row[1] += bool(re.match(r"(DFF|SDF|DHL|DLL)", master))
        row[2] += areas[master]
        flavors[FLAVORS.get(master.rsplit("_", 1)[-1], "other")] += 1

    total = [sum(row[i] for row in modules.values()) for i in range(3)]
    print(f"{'module':24} {'cells':>8} {'registers':>10} {'area um2':>10}")
    for module, row in sorted(modules.items(), key=lambda item: -item[1][0]):
        print(f"{module:24} {row[0]:8d} {row[1]:10d} {row[2]:10.1f}")
    print(f"{'total':24} {total[0]:8d} {total[1]:10d} {total[2]:10.1f}")
    print(f"macros {macros}")
    print(f"spare cells {spares[0]} ({spares[1]:.1f} um2), not in the total")
    print()
    for flavor, count in sorted(flavors.items()):
        print(f"{flavor:6} {count:8d} {100.0 * count / total[0]:6.1f}%")


if __name__ == "__main__":
    main()
