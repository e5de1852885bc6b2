#!/usr/bin/env python3
"""Worst slack by kind of path, from the endpoint tables of a sign-off run, held to floors.

Sign-off's timing check writes, for each mode and corner, timing/MODE/CORNER/sta.tsv, whose 'slack' rows give
an endpoint's worst setup or hold slack with the path's startpoint. This sorts the endpoints into

- internal: register to register, and paths into or out of the fakerams,
- ports: paths from an input port or to an output port (the coverage handshake among them),

and prints the worst slack of each kind, mode, corner and check in ps. Each --floor KIND:MODE:CORNER:CHECK=PS
must hold; a floor with no endpoint to judge, a table that is missing, or a row that cannot be read fails.

    slack_classes.py build/signoff/full --floor internal:func:SS:setup=10 --floor ports:func:SS:setup=1.3
"""

import argparse
import collections
import os
import sys


def kind_of(endpoint, startpoint):
    if "/" not in endpoint or "/" not in startpoint:
        return "ports"
    return "internal"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--floor", action="append", default=[], metavar="KIND:MODE:CORNER:CHECK=PS")
    args = parser.parse_args()

    worst = {}
    where = {}
    timing = os.path.join(args.run, "timing")
    if not os.path.isdir(timing):
        print(f"FAIL slack classes: {timing} is missing")
        return 1
    tables = 0
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                continue
            tables += 1
            with open(path) as table:
                for number, line in enumerate(table, 1):
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) != 7:
                        print(f"FAIL slack classes: {path}:{number} has {len(fields)} fields")
                        return 1
                    _, side, check, _, slack, endpoint, startpoint = fields
                    check = "setup" if side == "max" else "hold"
                    try:
                        value = float(slack) * 1000.0
                    except ValueError:
                        print(f"FAIL slack classes: {path}:{number} has no number for its slack")
                        return 1
                    key = (kind_of(endpoint, startpoint), mode, corner, check)
                    if key not in worst or value < worst[key]:
                        worst[key] = value
                        where[key] = f"{startpoint} to {endpoint}"
    if not tables:
        print(f"FAIL slack classes: no sta.tsv under {timing}")
        return 1

    for key in sorted(worst):
        print(f"{':'.join(key):28s} {worst[key]:8.1f} ps  {where[key]}")

    failures = 0
    for floor in args.floor:
        try:
            name, value = floor.split("=")
            key = tuple(name.split(":"))
            bound = float(value)
            assert len(key) == 4
        except (ValueError, AssertionError):
            print(f"FAIL floor {floor}: not KIND:MODE:CORNER:CHECK=PS")
            failures += 1
            continue
        if key not in worst:
            print(f"FAIL floor {name}: no endpoint of that kind was timed")
            failures += 1
        elif worst[key] < bound:
            print(f"FAIL floor {name}: {worst[key]:.1f} ps, under {bound:g} ps ({where[key]})")
            failures += 1
        else:
            print(f"PASS floor {name}: {worst[key]:.1f} ps, at least {bound:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
