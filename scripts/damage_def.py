#!/usr/bin/env python3
"""Copy a DEF with known floorplan faults, for the floorplan check's self-test.

damage_def.py IN OUT --turn INSTANCE --move-to-west PORT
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
                         r"\+ PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M | re.S)
    text, count = pattern.subn(lambda match: match.group(1) + str(-int(match.group(2))) + match.group(4), text,
                               count=1)
    if count != 1:
        sys.exit(f"no placed pin {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--turn", required=True)
    parser.add_argument("--move-to-west", required=True)
    args = parser.parse_args()
    with open(args.source) as source:
        text = source.read()
    text = move_to_west(turn(text, args.turn), args.move_to_west)
    with open(args.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
