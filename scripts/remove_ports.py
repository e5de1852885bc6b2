#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into plain wires: remove_ports.py NAME.. < in.v > out.v"""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - {re.sub(r"^\\", "", port) for port in ports}
    if missing:
        sys.exit("ports not found: " + " ".join(sorted(missing)))
    kept = [port for port in ports if re.sub(r"^\\", "", port) not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text)
        if count != 1:
            sys.exit("no single output declaration of " + name)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
