#!/usr/bin/env python3
"""Cut a testbench's VCD down to the ports of one design instance.

The simulator traces every signal of the testbench. The layout's power estimate needs only the values at the
ports of the design, so this keeps the variables declared directly in the given scope whose names are ports of
the top module of a Verilog netlist, and their value changes, under the same scope. The script fails when a port
of the netlist has no variable in the scope, or when the file ends inside its header.

    port_vcd.py IN.vcd OUT.vcd --scope attr_interp_tb.dut --netlist build/synth/attr_interp.v
"""

import argparse
import re
import sys


def netlist_ports(path):
    """Names of the input and output ports of the first module in a Verilog netlist."""
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?([^;\s]+)\s*;", line)
            if match:
                ports.append(match.group(2))
            elif ports and re.match(r"\s*(wire|endmodule)\b", line):
                break
    if not ports:
        raise SystemExit(f"{path}: no port declarations found")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd_in")
    parser.add_argument("vcd_out")
    parser.add_argument("--scope", required=True, help="dotted path of the design instance, such as tb.dut")
    parser.add_argument("--netlist", required=True, help="netlist whose first module names the ports")
    args = parser.parse_args()

    ports = set(netlist_ports(args.netlist))
    target = args.scope.split(".")
    path = []
    kept = {}  # VCD identifier -> declaration lines (the simulator gives signals with equal values one identifier)
    header = []
    found = set()

    with open(args.vcd_in) as source, open(args.vcd_out, "w") as out:
        # Header: keep the date, version and timescale, and the variables of the scope that are ports.
        in_header = True
        pending = ""
        for line in source:
            if not in_header:
                break
            pending += line
            if "$end" not in line:
                continue
            words = pending.split()
            pending = ""
            if not words:
                continue
            keyword = words[0]
            if keyword == "$scope":
                path.append(words[2])
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$var":
                # $var TYPE WIDTH ID NAME [RANGE] $end
                identifier, name = words[3], words[4]
                if path == target and name in ports:
                    kept.setdefault(identifier, []).append(" ".join(words))
                    found.add(name)
            elif keyword in ("$date", "$version", "$timescale", "$comment"):
                header.append(" ".join(words))
            elif keyword == "$enddefinitions":
                in_header = False
        else:
            if in_header:
                raise SystemExit(f"{args.vcd_in}: the file ends inside its header")

        missing = sorted(ports - found)
        if missing:
            raise SystemExit(f"{args.vcd_in}: no variable in {args.scope} for ports {', '.join(missing[:10])}")

        for line in header:
            out.write(line + "\n")
        for name in target:
            out.write(f"$scope module {name} $end\n")
        for declarations in kept.values():
            for declaration in declarations:
                out.write(declaration + "\n")
        for _ in target:
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

        # Value changes: times, and changes of the kept identifiers. The line that ended the header loop is
        # the first line after $enddefinitions.
        changes = 0
        pending_time = None

        def emit(text):
            nonlocal pending_time, changes
            value = text.rstrip("\n")
            if not value:
                return
            first = value[0]
            if first == "#":
                pending_time = value
                return
            if first in "bBrR":
                parts = value.split()
                identifier = parts[1] if len(parts) > 1 else ""
            elif first == "$":
                if value.startswith(("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff")):
                    return
                return
            else:
                identifier = value[1:]
            if identifier in kept:
                if pending_time is not None:
                    out.write(pending_time + "\n")
                    pending_time = None
                out.write(value + "\n")
                changes += 1

        emit(line)
        for line in source:
            emit(line)
    print(f"{args.vcd_out}: {len(found)} port variables of {args.scope}, {changes} value changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
