#!/usr/bin/env python3
"""Prove the folded broadcast netlist equal to the one with the copies in ABC: equiv_copies_abc.py FOLDED BROADCAST"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
CLOCK_PORTS = ("clk", "fabric_clk")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "rd_out"}
INPUT_NAME = re.compile(r"^(?!scan_en$)\w+$|^[\w.]+\.u_ram\.rd_out$")
HERE = os.path.dirname(os.path.abspath(__file__))


def verdict(status, text, code):
    print(f"COPY LINK {status}: {text}")
    sys.exit(code)


def instances(text):
    for master, name, body in INSTANCE.findall(text):
        if master != "module":
            yield master, name, dict(PIN.findall(body))


def check_clocks(path):
    """Every clock pin must see a clock port or a clock gate on that port, and clocks must reach clock pins only."""
    with open(path) as netlist:
        cells = list(instances(netlist.read()))
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, pin)
            else:
                loads[net].append((master, name, pin))

    faults = []
    gated = set()
    for master, name, pins in cells:
        if master.startswith("ICG"):
            if pins.get("CLK") not in CLOCK_PORTS:
                faults.append(f"clock gate {name} runs on {pins.get('CLK')}")
            gated.add(pins.get("GCLK"))
        elif re.match(r"(DFF|SDFL|DHL|DLL|ASYNC)", master):
            faults.append(f"{name} is a {master}, which the model has no rule for")
    clock_nets = set(CLOCK_PORTS) | gated
    for master, name, pins in cells:
        clock_pin = "clk" if master.startswith("fakeram") else "CLK"
        if clock_pin in pins and pins[clock_pin] not in clock_nets:
            faults.append(f"{name} is clocked by {pins[clock_pin]}")
    for net in clock_nets:
        for master, name, pin in loads[net]:
            if pin not in ("CLK", "clk"):
                faults.append(f"clock {net} reaches pin {pin} of {name}")
    return len(cells), len(gated), faults


def damage(text, kind):
    """Bad inputs for the self-tests, each a copy of the broadcast netlist with one fault."""
    register = re.compile(r"^\s*\w+\s+\\u_interp_ctrl\.s5_broadcast\[(\d+)\]\$_DFF_P_(_copy)?\s+\((.*?)\);",
                          re.M | re.S)
    data = {}
    copies = []
    for match in register.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if match.group(2):
            copies.append((int(match.group(1)), match))
        else:
            data[int(match.group(1))] = pins["D"]
    bit, match = min(copies, key=lambda item: item[0])
    if kind == "copy-data":
        other = min((b for b in data if b != bit and data[b] != data[bit]), key=lambda b: abs(b - bit))
        body = re.sub(r"\.D\([^()]*\)", lambda _: f".D({data[other]} )", match.group(0), count=1)
        note = f"the copy of s5_broadcast[{bit}] takes the data of bit {other}"
    else:
        body = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({data[bit]} )", match.group(0), count=1)
        note = f"the copy of s5_broadcast[{bit}] is clocked by its data net"
    return text[:match.start()] + body + text[match.end():], note


def latch_inits(path):
    """Initial values of the AIGER latches: 0, 1 or None where a latch starts free."""
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        latches = int(header[3])
        values = []
        for _ in range(latches):
            fields = aiger.readline().split()
            values.append(0 if len(fields) == 1 else {b"0": 0, b"1": 1}.get(fields[1]))
    return values


def run(command, log_path, deadline):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        return None
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=remaining).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folded")
    parser.add_argument("broadcast")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", choices=("copy-data", "clock"))
    parser.add_argument("--time-limit", type=float, default=1800)
    arguments = parser.parse_args()
    start = time.monotonic()
    deadline = start + arguments.time_limit
    os.makedirs(arguments.work, exist_ok=True)

    # Bad input for the self-test
    broadcast = arguments.broadcast
    if arguments.damage:
        with open(broadcast) as netlist:
            text, note = damage(netlist.read(), arguments.damage)
        broadcast = os.path.join(arguments.work, "3_broadcast_damaged.v")
        with open(broadcast, "w") as netlist:
            netlist.write(text)
        print(f"damaged netlist: {note}")

    # Clock structure that the model relies on
    for path in (arguments.folded, broadcast):
        count, gates, faults = check_clocks(path)
        for fault in faults[:20]:
            print(f"{os.path.basename(path)}: {fault}")
        if faults:
            verdict("NOT PROVEN", f"{len(faults)} clock faults in {os.path.basename(path)}, the model does not hold", 2)
        print(f"{os.path.basename(path)}: {count} cells, {gates} clock gates, every clock pin on a clock port or gate")

    # One AIGER for each netlist, both in Yosys at once
    macros = [lib for lib in arguments.liberty if os.path.basename(lib).startswith("fakeram")]
    cells = [lib for lib in arguments.liberty if lib not in macros]
    jobs = {}
    for name, path in (("folded", arguments.folded), ("broadcast", broadcast)):
        aiger = os.path.join(arguments.work, f"{name}.aig")
        lines = [f"read_liberty -lib {lib}" for lib in macros]
        lines += [f"read_liberty -ignore_miss_func {lib}" for lib in cells]
        lines += [
            f"read_verilog {HERE}/equiv_tick_cells.v",
            f"read_verilog {path}",
            "hierarchy -check -top attr_interp",
            # Scan enable is tied before flattening, while every cell still reads the port's own net.
            "delete -port attr_interp/scan_en",
            "cd attr_interp",
            "connect -set scan_en 1'b0",
            "cd ..",
            "flatten",
            "select -assert-count 7 t:fakeram_*",
            "expose -evert t:fakeram_*",
            f"techmap -map {HERE}/equiv_tick_map.v",
            "setundef -zero -init",
            "techmap",
            "aigmap",
            "opt_clean",
            # A clocked flop left here would be written as a latch of the AIGER clock and lose its clock.
            "select -assert-none t:$*DFF* t:$*dff* t:$*LATCH* t:$*latch* t:$_SR_* t:$sr",
            "stat",
            f"write_aiger -symbols -map {aiger}.map {aiger}",
        ]
        script = os.path.join(arguments.work, f"{name}.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log = open(os.path.join(arguments.work, f"{name}.out"), "w")
        command = ["yosys", "-q", "-l", os.path.join(arguments.work, f"{name}.log"), "-s", script]
        jobs[name] = (aiger, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    for name, (aiger, job, log) in jobs.items():
        try:
            code = job.wait(timeout=max(deadline - time.monotonic(), 1))
        except subprocess.TimeoutExpired:
            for _, other, _ in jobs.values():
                other.kill()
            verdict("NOT PROVEN", f"yosys ran past the limit of {arguments.time_limit:.0f} s", 2)
        log.close()
        if code != 0:
            verdict("NOT PROVEN", f"no AIGER of the {name} netlist (yosys exit {code}, see "
                    f"{arguments.work}/{name}.log)", 2)
        inits = latch_inits(aiger)
        if any(value != 0 for value in inits):
            verdict("NOT PROVEN", f"some latches of {name}.aig do not start at 0", 2)
        with open(f"{aiger}.map") as symbols:
            inputs = [line.split()[3] for line in symbols if line.startswith("input ")]
        stray = sorted({net for net in inputs if not INPUT_NAME.match(net)})
        if stray:
            verdict("NOT PROVEN", f"{name}.aig has inputs that are neither ports nor macro outputs: "
                    + " ".join(stray[:5]), 2)
        print(f"{name}.aig: {len(inputs)} input bits, {len(inits)} latches, all starting at 0")
    print(f"both AIGERs written in {time.monotonic() - start:.0f} s")

    # Sequential equivalence in ABC
    # Retiming is left out so that each copy stays a latch that induction can pair with its register. The bounded
    # check gets 100,000 conflicts a frame, because the default 2,000 left the self-test's counterexample in frame 9
    # unfound.
    abc_log = os.path.join(arguments.work, "abc.log")
    folded, broadcast = (jobs[name][0] for name in ("folded", "broadcast"))
    code = run(["yosys-abc", "-c", f"miter {folded} {broadcast}; print_stats; dprove -v -r -m -E 100000"], abc_log, deadline)
    with open(abc_log) as log:
        text = re.sub(r"\x1b\[[0-9;]*m", "", log.read())
    for line in text.splitlines():
        if re.search(r"equivalent|undecided|asserted|i/o =|Latch-corr|frames", line, re.I):
            print(f"abc: {line.strip()}")
    elapsed = f"{time.monotonic() - start:.0f} s"
    if code is None:
        verdict("NOT PROVEN", f"ABC ran past the limit of {arguments.time_limit:.0f} s", 2)
    if re.search(r"Networks are not equivalent|was asserted in frame", text, re.I):
        verdict("FAIL", f"ABC found a counterexample, {elapsed}", 1)
    if code == 0 and re.search(r"Networks are equivalent", text):
        verdict("PASS", f"ABC proved the folded and broadcast netlists equivalent, {elapsed}", 0)
    verdict("NOT PROVEN", f"ABC gave no verdict (exit {code}), {elapsed}, see {abc_log}", 2)


if __name__ == "__main__":
    # A crash must not pass for the counterexample that the self-test expects.
    try:
        main()
    except Exception as error:
        verdict("NOT PROVEN", f"the script failed: {error!r}", 2)
