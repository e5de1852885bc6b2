#!/usr/bin/env python3
"""Check that each broadcast copy is its register's twin: check_copies.py NETLIST [--swap-data] [--invert-enable]

With --swap-data the first two copies trade their data nets before the check, and with --invert-enable the first
copy's scan enable is taken through one more inverter. The check must then fail.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\(u_interp_ctrl\.s5_broadcast\[(\d+)\]\$_DFF_P_(_copy)?)\s+\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
BUFFER = re.compile(r"^\s*(BUF|INV)\w*\s+\\?\S+\s+\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--swap-data", action="store_true")
    parser.add_argument("--invert-enable", action="store_true")
    arguments = parser.parse_args()

    registers = {}
    copies = {}
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master, _, bit, is_copy, pins = match.groups()
        entry = {"master": master, **dict(PIN.findall(pins))}
        (copies if is_copy else registers)[int(bit)] = entry
    if not copies:
        sys.exit("COPIES FAIL: no broadcast copies in the netlist")

    # Repair buffers the scan enable tree with buffers and inverter pairs, so a copy and its register can hang on
    # different branches of it. Scan enable is compared at the root of its chain of buffers and inverters, with the
    # number of inversions on the way.
    driver = {}
    for match in BUFFER.finditer(text):
        kind, body = match.groups()
        pins = dict(PIN.findall(body))
        if "A" in pins and "Y" in pins:
            driver[pins["Y"]] = (pins["A"], kind == "INV")

    def root(net, inverted=False):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            net, inverting = driver[net]
            inverted ^= inverting
        return f"{'~' if inverted else ''}{net}"

    for entry in list(registers.values()) + list(copies.values()):
        if entry.get("SE") is not None:
            entry["SE"] = root(entry["SE"])

    if arguments.invert_enable:
        first = copies[min(copies)]
        first["SE"] = first["SE"][1:] if first["SE"].startswith("~") else "~" + first["SE"]

    if arguments.swap_data:
        first, second = sorted(copies)[:2]
        copies[first]["D"], copies[second]["D"] = copies[second]["D"], copies[first]["D"]

    # Same cell, clock, data and scan enable: with scan enable low, a copy then takes its register's value at
    # every edge of the gated clock.
    faults = []
    for bit, copy in sorted(copies.items()):
        register = registers.get(bit)
        if register is None:
            faults.append(f"copy of bit {bit} has no register")
            continue
        for key in ("master", "CLK", "D", "SE"):
            if copy.get(key) is None or copy.get(key) != register.get(key):
                faults.append(f"bit {bit}: {key} of the copy is {copy.get(key)}, of the register {register.get(key)}")

    for fault in faults:
        print(fault)
    if faults:
        print(f"COPIES FAIL {len(faults)} faults in {len(copies)} copies")
        sys.exit(1)
    print(f"COPIES PASS {len(copies)} copies with the cell, clock, data and scan enable of their registers")


if __name__ == "__main__":
    main()
