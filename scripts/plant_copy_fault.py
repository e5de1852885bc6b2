#!/usr/bin/env python3
"""Plant a fault on one broadcast copy of a netlist: plant_copy_fault.py stuck|late [--bit N] < in.v > out.v

stuck: the copy takes its own value back through an inverter, so it never loads after power-up.
late: the copy takes its data through an extra flop on its own clock, one load behind its register.
"""

import argparse
import re
import sys

COPY = re.compile(r"^( *\w+ +\\u_interp_ctrl\.s5_broadcast\[(\d+)\]\$_DFF_P__copy +\()(.*?)(\);)", re.M | re.S)


def pin(pins, name):
    match = re.search(r"\." + name + r"\(\s*([^()]*?)\s*\)", pins)
    if not match:
        sys.exit(f"copy has no {name} pin")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("stuck", "late"))
    parser.add_argument("--bit", type=int, help="broadcast bit whose copy takes the fault (default: most loads)")
    arguments = parser.parse_args()
    text = sys.stdin.read()

    copies = {int(match.group(2)): match for match in COPY.finditer(text)}
    if not copies:
        sys.exit("no broadcast copies in the netlist")

    # Loads are the pins on the copy's net other than its own QN and the scan input behind it
    def loads(bit):
        net = pin(copies[bit].group(3), "QN")
        return len(re.findall(r"\(" + re.escape(net) + r"\s*\)", text)) - 2

    bit = arguments.bit if arguments.bit is not None else max(sorted(copies), key=loads)
    if bit not in copies:
        sys.exit(f"bit {bit} has no copy")
    match = copies[bit]
    load_count = loads(bit)
    pins = match.group(3)
    clock = pin(pins, "CLK")
    data = pin(pins, "D")
    output = pin(pins, "QN")

    # Escaped names end at a space, so every net is written with one after it
    if arguments.fault == "stuck":
        cells = f" INVx1_ASAP7_75t_R fault_hold_inv (.A({output} ),\n    .Y(fault_copy_d));\n"
        wires = " wire fault_copy_d;\n"
    else:
        cells = (f" DFFHQNx1_ASAP7_75t_R fault_late_flop (.CLK({clock} ),\n    .D({data} ),\n    .QN(fault_late_qn));\n"
                 f" INVx1_ASAP7_75t_R fault_late_inv (.A(fault_late_qn),\n    .Y(fault_copy_d));\n")
        wires = " wire fault_late_qn;\n wire fault_copy_d;\n"
    new_pins, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(fault_copy_d)", pins)
    if count != 1:
        sys.exit("copy has no single D pin")
    text = text[:match.start(3)] + new_pins + text[match.end(3):]

    end = text.rfind("endmodule")
    first_wire = re.search(r"^ *wire ", text, re.M)
    if end < 0 or not first_wire:
        sys.exit("no module body")
    text = text[:end] + cells + text[end:]
    text = text[:first_wire.start()] + wires + text[first_wire.start():]

    sys.stderr.write(f"{arguments.fault} fault on the copy of u_interp_ctrl.s5_broadcast[{bit}] "
                     f"({load_count} loads, data {data}, clock {clock})\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
