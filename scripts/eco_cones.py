#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers that a new netlist changes, as edits of the routed layout."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


# Liberty
# Only what the simulation needs: pin directions, output functions, and whether a cell holds state.
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
STATE_RE = re.compile(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*"?true"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clocks = set()
        self.compiled = {}

    def leaf(self):
        """Registers, latches, clock gates and macros: their outputs are simulation inputs."""
        return self.sequential or not self.functions


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pins = []
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth + 1
                elif cell is not None:
                    match = PIN_RE.match(line)
                    if match:
                        pins.append((match.group(2), depth + 1))
                    elif STATE_RE.match(line) or "clock_gating_integrated_cell" in line:
                        cell.sequential = True
                    elif pins:
                        match = DIRECTION_RE.match(line)
                        if match:
                            cell.directions[pins[-1][0]] = match.group(1)
                        match = FUNCTION_RE.match(line)
                        if match:
                            cell.functions[pins[-1][0]] = match.group(1)
                        if CLOCK_RE.match(line):
                            cell.clocks.add(pins[-1][0])
                depth += line.count("{") - line.count("}")
                while pins and depth < pins[-1][1]:
                    pins.pop()
                if cell is not None and depth < cell_depth:
                    cell = None
                    pins = []
    return cells


def pin_direction(cell, pin):
    return cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])


# Cell functions
# A Liberty function becomes a Python expression on integers, one bit per simulated pattern.
FUNCTION_TOKEN_RE = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def function_code(text, inputs):
    tokens = []
    for match in FUNCTION_TOKEN_RE.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            code = f"(M ^ {primary()})"
        elif kind == "op" and value == "(":
            code = expression()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function: {text}")
        elif kind == "name":
            if value not in inputs:
                raise EcoError(f"function {text} reads {value}, which is not an input")
            code = f"v[{inputs.index(value)}]"
        elif kind == "const":
            code = "M" if value == "1" else "0"
        else:
            raise EcoError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            code = f"(M ^ {code})"
        return code

    def conjunction():
        code = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                code = f"({code} & {primary()})"
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                code = f"({code} & {primary()})"
            else:
                return code

    def exclusive():
        code = conjunction()
        while peek() == ("op", "^"):
            take()
            code = f"({code} ^ {conjunction()})"
        return code

    def expression():
        code = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            code = f"({code} | {exclusive()})"
        return code

    code = expression()
    if position[0] != len(tokens):
        raise EcoError(f"cannot read function: {text}")
    return code


def cell_function(cell, pin):
    """Returns the cell's input pins in order and a function of their values and the all-ones mask."""
    if pin not in cell.compiled:
        inputs = sorted(p for p, d in cell.directions.items() if d == "input")
        text = cell.functions.get(pin)
        if text is None:
            raise EcoError(f"{cell.name} has no function on output {pin}")
        cell.compiled[pin] = (inputs, eval(f"lambda v, M: {function_code(text, inputs)}"))
    return cell.compiled[pin]


# Structural Verilog
VERILOG_TOKEN_RE = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:])",
    re.S)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self._read(path)

    def _tokens(self, text):
        position = 0
        for match in VERILOG_TOKEN_RE.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.group(1):
                yield match.group(1)[1:]
            elif match.group(2) or match.group(3) or match.group(4):
                yield match.group(0)
        if position != len(text):
            raise EcoError(f"{self.path}: cannot read the text at offset {position}")

    def _read(self, path):
        with open(path) as handle:
            tokens = list(self._tokens(handle.read()))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
            else:
                current.append(token)
        modules = sum(1 for statement in statements if statement and statement[0] == "module")
        if modules != 1:
            raise EcoError(f"{path}: expected one flat module, found {modules}")
        for statement in statements:
            if not statement or statement[0] in ("module", "wire"):
                continue
            if statement[0] in ("input", "output", "inout"):
                self._declare(statement)
            else:
                self._instance(statement)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = pin_direction(self.cells[cell], pin)
                if direction == "output":
                    if net in self.drivers:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise EcoError(f"{path}: {cell} pin {pin} has no direction in the libraries")
        for port in self.inputs:
            if port in self.drivers:
                raise EcoError(f"{path}: input port {port} is also driven by a cell")
            self.drivers[port] = ("", port)

    def _declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        high = low = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if high is None:
                bits = [name]
            else:
                step = 1 if high >= low else -1
                bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
            if kind == "inout":
                raise EcoError(f"{self.path}: inout port {name} is not handled")
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def _instance(self, statement):
        cell, name = statement[0], statement[1]
        if cell not in self.cells:
            raise EcoError(f"{self.path}: cell {cell} of {name} is in none of the libraries")
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} appears twice")
        body = statement[2:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise EcoError(f"{self.path}: cannot read instance {name}")
        connections = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise EcoError(f"{self.path}: {name} has a connection by position")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self._expression(body[index + 3:end], name)
            if len(nets) == 1:
                if nets[0] is not None:
                    connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    if net is not None:
                        connections[f"{pin}[{bit}]"] = net
            index = end + 1
        self.instances[name] = (cell, connections)

    def _expression(self, tokens, name):
        if not tokens:
            return [None]
        if tokens[0] == "{":
            nets = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    nets.extend(self._expression(part, name))
                    part = []
                else:
                    part.append(token)
            nets.extend(self._expression(part, name))
            return nets
        if len(tokens) == 1:
            return [tokens[0]]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{tokens[0]}[{tokens[2]}]"]
        raise EcoError(f"{self.path}: cannot read a connection of {name}: {' '.join(tokens)}")

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def connections(self, name):
        return self.instances[name][1]

    def pins(self, name, direction):
        cell = self.cell(name)
        return {pin: net for pin, net in self.connections(name).items() if pin_direction(cell, pin) == direction}

    def gate_order(self):
        """Gates in an order in which each one's inputs are known."""
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name in self.instances:
            if self.cell(name).leaf():
                continue
            inputs = [net for net in set(self.pins(name, "input").values())
                      if self.drivers.get(net, ("",))[0] and not self.cell(self.drivers[net][0]).leaf()]
            waiting[name] = len(inputs)
            for net in inputs:
                readers[net].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.pins(name, "output").values():
                for reader in readers.get(net, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(waiting):
            raise EcoError(f"{self.path}: {len(waiting) - len(order)} gates lie on combinational loops")
        return order


# Simulation
# Every leaf (input port, register or clock gate output, macro output) carries a value that depends on its
# name alone, so the same leaf has the same value in both netlists.
class Simulation:
    def __init__(self, netlist, width, seed, held_low, aliases):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held_low = held_low
        self.aliases = aliases
        self.values = {}
        for net, (instance, pin) in netlist.drivers.items():
            if not instance or netlist.cell(instance).leaf():
                self.values[net] = self.leaf_value(self.leaf_key(net))
        for name in netlist.gate_order():
            self.evaluate(name, self.values, self.mask, self.leaf_value_of)

    def leaf_key(self, net):
        instance, pin = self.netlist.drivers[net]
        if not instance:
            return "0" if net in self.held_low else f"port:{net}"
        return f"{self.aliases.get(instance, instance)}/{pin}"

    def leaf_value(self, key):
        """Random bits in words of 64, each word with its own density of ones, so that wide conditions such as
        a field being all zero come true in some patterns."""
        if key == "0":
            return 0
        draw = random.Random(f"{self.seed}:{key}")
        value = 0
        for word in range((self.width + 63) // 64):
            density = draw.choice((0, 0, 1, 2, 3, 4))
            bits = draw.getrandbits(64)
            for _ in range((density + 1) // 2):
                more = draw.getrandbits(64)
                bits = bits & more if density % 2 else bits | more
            value |= bits << (64 * word)
        return value & self.mask

    def leaf_value_of(self, net):
        if net in self.netlist.drivers:
            raise KeyError(net)
        return self.leaf_value(f"undriven:{net}")

    def evaluate(self, name, values, mask, missing):
        connections = self.netlist.connections(name)
        cell = self.netlist.cell(name)
        for pin, net in self.netlist.pins(name, "output").items():
            inputs, function = cell_function(cell, pin)
            arguments = []
            for input_pin in inputs:
                net_in = connections.get(input_pin)
                if net_in is None:
                    raise EcoError(f"{self.netlist.path}: {name}/{input_pin} is unconnected")
                arguments.append(values[net_in] if net_in in values else missing(net_in))
            values[net] = function(arguments, mask)

    def cone(self, net, limit):
        """Gates in the fan-in of a net in evaluation order, and its leaf keys; None past limit leaves."""
        netlist = self.netlist
        keys = set()
        gates = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            driver = netlist.drivers.get(current)
            if driver is None:
                keys.add(f"undriven:{current}")
            elif not driver[0] or netlist.cell(driver[0]).leaf():
                keys.add(self.leaf_key(current))
            elif expanded:
                gates.append(driver[0])
                continue
            elif driver[0] not in seen:
                seen.add(driver[0])
                stack.append((current, True))
                for input_net in netlist.pins(driver[0], "input").values():
                    stack.append((input_net, False))
            if len(keys) > limit:
                return None, None
        keys.discard("0")
        return gates, keys

    def exhaustive(self, net, gates, variables, mask):
        values = {}

        def leaf(net_in):
            driver = self.netlist.drivers.get(net_in)
            key = f"undriven:{net_in}" if driver is None else self.leaf_key(net_in)
            return 0 if key == "0" else variables[key]

        for name in gates:
            self.evaluate(name, values, mask, leaf)
        return values[net] if net in values else leaf(net)


def variable_tables(keys):
    """Values of each key that together run through every combination."""
    count = len(keys)
    rows = 1 << count
    mask = (1 << rows) - 1
    tables = {}
    for index, key in enumerate(sorted(keys)):
        period = 1 << (index + 1)
        block = ((1 << (period // 2)) - 1) << (period // 2)
        tables[key] = block * (mask // ((1 << period) - 1))
    return tables, mask


def prove_equal(new_sim, new_net, final_sim, final_net, limit, complement):
    """True or False where the two nets were compared on every combination of their leaves, None past limit."""
    new_gates, new_keys = new_sim.cone(new_net, limit)
    if new_gates is None:
        return None
    final_gates, final_keys = final_sim.cone(final_net, limit)
    if final_gates is None:
        return None
    keys = new_keys | final_keys
    if len(keys) > limit:
        return None
    variables, mask = variable_tables(keys)
    new_value = new_sim.exhaustive(new_net, new_gates, variables, mask)
    final_value = final_sim.exhaustive(final_net, final_gates, variables, mask)
    return new_value == (final_value ^ mask if complement else final_value)


# Patch
def leaf_aliases(new, final, copy_suffix):
    """Final leaves under the name of the new netlist's leaf that they copy."""
    new_leaves = {name for name in new.instances if new.cell(name).leaf()}
    final_leaves = {name for name in final.instances if final.cell(name).leaf()}
    missing = sorted(new_leaves - final_leaves)
    if missing:
        raise EcoError(f"{len(missing)} registers, clock gates or macros of the new netlist are not in the final "
                       f"one, such as {', '.join(missing[:5])}")
    aliases = {}
    extra = []
    for name in sorted(final_leaves - new_leaves):
        if copy_suffix and name.endswith(copy_suffix) and name[:-len(copy_suffix)] in new_leaves:
            aliases[name] = name[:-len(copy_suffix)]
        else:
            extra.append(name)
    return aliases, extra


def candidate_order(final, net):
    instance, _ = final.drivers[net]
    if not instance:
        return (0, 0, len(final.loads.get(net, ())), net)
    cell = final.cell(instance)
    buffer = cell.functions.get(next(iter(final.pins(instance, "output")), ""), "") in ("A", "(A)")
    return (int(buffer), int(instance.startswith("hold")), len(final.loads.get(net, ())), net)


def compare_endpoints(new, final, new_sim, final_sim, skip, differences):
    """Adds to each register, clock gate or macro input, and each output port, the patterns on which the two
    netlists differ there."""
    for name in new.instances:
        if not new.cell(name).leaf():
            continue
        new_inputs = new.pins(name, "input")
        final_inputs = final.pins(name, "input")
        for pin in new_inputs:
            if pin not in final_inputs:
                raise EcoError(f"{name}/{pin} of the new netlist is not connected in the final one")
            difference = new_sim.values[new_inputs[pin]] ^ final_sim.values[final_inputs[pin]]
            differences[(name, pin)] += bin(difference).count("1")
    for port in new.outputs:
        if port.startswith(skip):
            continue
        if port not in final.outputs:
            raise EcoError(f"output port {port} is not in the final netlist")
        difference = new_sim.values[port] ^ final_sim.values[port]
        differences[("", port)] += bin(difference).count("1")


def choose_endpoints(new, final, new_sim, final_sim, differences, args):
    """The register inputs to patch: those seen to differ, and with --registers also those named, unless a
    proof shows them unchanged."""
    changed = []
    for (name, pin), count in sorted(differences.items()):
        if not count:
            continue
        if not name:
            raise EcoError(f"output port {pin} changes, and only register inputs can be patched")
        if not new.cell(name).sequential or pin in new.cell(name).clocks:
            raise EcoError(f"{name}/{pin} changes, and only the data inputs of registers can be patched")
        changed.append((name, pin, count))
    if args.registers:
        named = {name for name in new.instances
                 if new.cell(name).sequential and any(fnmatch.fnmatchcase(name, glob) for glob in args.registers)}
        for glob in args.registers:
            if not any(fnmatch.fnmatchcase(name, glob) for name in named):
                raise EcoError(f"--registers {glob} names no register of the new netlist")
        unexpected = sorted({name for name, _, _ in changed} - named)
        if unexpected:
            raise EcoError(f"registers change that --registers does not name: {', '.join(unexpected[:5])}")
        seen = {(name, pin) for name, pin, _ in changed}
        for name in sorted(named):
            for pin, net in sorted(new.pins(name, "input").items()):
                if (name, pin) in seen or pin in new.cell(name).clocks:
                    continue
                final_net = final.connections(name)[pin]
                if prove_equal(new_sim, net, final_sim, final_net, args.proof_leaves, False):
                    continue
                changed.append((name, pin, 0))
    if not changed:
        raise EcoError("no register, clock gate or macro input differs between the new and the final netlist")
    return changed


def build_patch(new, final, new_sim, final_sim, changed, args):
    # Cones
    # Each net is traced back from a changed input until a net of the final netlist is proven to carry the
    # same values, or the complement behind a new inverter. Leaves pair by name and need no proof.
    by_value = defaultdict(list)
    for net, value in final_sim.values.items():
        if net in final.drivers and net not in final.outputs or net in final.inputs:
            by_value[value].append(net)
    resolved = {}
    cone_cells = []
    unproven = Counter()
    cones = {}
    for name, pin, _ in changed:
        earlier = len(cone_cells)
        stack = [new.connections(name)[pin]]
        while stack:
            net = stack.pop()
            if net in resolved:
                continue
            instance, out_pin = new.drivers[net]
            if not instance or new.cell(instance).leaf():
                if not instance:
                    final_net = net
                    if final.drivers.get(net) != ("", net):
                        raise EcoError(f"input port {net} is not in the final netlist")
                else:
                    final_net = final.connections(instance).get(out_pin)
                    if final_net is None:
                        raise EcoError(f"{instance}/{out_pin} is unconnected in the final netlist")
                resolved[net] = ("net", [final_net], "leaf")
                continue
            found = None
            for complement in (False, True):
                value = new_sim.values[net] ^ new_sim.mask if complement else new_sim.values[net]
                proven = []
                for final_net in sorted(by_value.get(value, ()), key=lambda n: candidate_order(final, n)):
                    proof = prove_equal(new_sim, net, final_sim, final_net, args.proof_leaves, complement)
                    if proof:
                        proven.append(final_net)
                        if len(proven) == args.choices:
                            break
                    elif proof is None:
                        unproven[net] += 1
                if proven:
                    found = ("inverted" if complement else "net", proven, "proven")
                    break
            if found:
                resolved[net] = found
                continue
            resolved[net] = ("cell", instance, "")
            cone_cells.append(instance)
            stack.extend(new.pins(instance, "input").values())
        cones[(name, pin)] = cone_cells[earlier:]
    return cones, cone_cells, resolved, unproven


def layout_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def name_patch(new, final, cone_cells, resolved, args):
    taken_instances = set(final.instances)
    taken_nets = set(final.drivers) | {net for _, connections in final.instances.values()
                                       for net in connections.values()}
    instance_names = {name: layout_name(args.prefix, name) for name in cone_cells}
    net_names = {}
    for name in cone_cells:
        for net in new.pins(name, "output").values():
            net_names[net] = layout_name(args.prefix + "net_", net)
    inverters = {}
    for net, (kind, final_net, _) in sorted(resolved.items()):
        if kind == "inverted":
            inverters[net] = (layout_name(args.prefix + "inv_", net), layout_name(args.prefix + "net_inv_", net))
    for kind, names, taken in (
            ("instance", list(instance_names.values()) + [i for i, _ in inverters.values()], taken_instances),
            ("net", list(net_names.values()) + [n for _, n in inverters.values()], taken_nets)):
        clashes = [name for name in names if name in taken]
        if clashes:
            raise EcoError(f"new {kind} names are already in the final netlist: {', '.join(clashes[:5])}")
        if len(set(names)) != len(names):
            raise EcoError(f"new {kind} names collide after renaming")
    return instance_names, net_names, inverters


# Output
def tcl_word(text):
    return text if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text) else "{" + text + "}"


EDIT_PROCS = """\
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

proc eco_find {kind name} {
    set object [$::eco_block find$kind $name]
    if {$object eq "NULL" || $object eq ""} {
        error "ECO edit: no $kind $name in the database"
    }
    return $object
}

proc eco_cell {name master} {
    set library_cell [$::eco_db findMaster $master]
    if {$library_cell eq "NULL" || $library_cell eq ""} {
        error "ECO edit: no master $master"
    }
    odb::dbInst_create $::eco_block $library_cell $name
    lappend ::eco_cells $name
}

proc eco_net {name} {
    odb::dbNet_create $::eco_block $name
    lappend ::eco_nets $name
}

proc eco_connect {instance pin net} {
    set iterm [[eco_find Inst $instance] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "ECO edit: no pin $pin on $instance"
    }
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        $iterm disconnect
    }
    $iterm connect [eco_find Net $net]
}

proc eco_connect_choice {instance pin nets} {
    eco_connect $instance $pin [lindex $nets 0]
    dict set ::eco_choices [list $instance $pin] $nets
}
"""


def write_edits(path, new, changed, cone_cells, resolved, instance_names, net_names, inverters, args):
    released = {}

    def target(net):
        """Net name, or the proven nets of a cut for the layout to choose from."""
        if net in net_names:
            return net_names[net]
        kind, final_nets, _ = resolved[net]
        return inverters[net][1] if kind == "inverted" else final_nets

    def connect(instance, pin, net):
        return connect_to(instance, pin, target(net))

    def connect_to(instance, pin, nets):
        if isinstance(nets, list):
            if len(nets) == 1:
                return f"eco_connect {tcl_word(instance)} {pin} {tcl_word(nets[0])}"
            return f"eco_connect_choice {tcl_word(instance)} {pin} {{{' '.join(tcl_word(n) for n in nets)}}}"
        return f"eco_connect {tcl_word(instance)} {pin} {tcl_word(nets)}"

    lines = [f"# ECO edits from {new.path}", "", EDIT_PROCS]
    lines.append("set eco_cells {}")
    lines.append("set eco_nets {}")
    lines.append("set eco_choices {}")
    lines.append("")
    lines.append("# New cells and nets")
    for name in cone_cells:
        lines.append(f"eco_cell {tcl_word(instance_names[name])} {new.cell(name).name}")
    for net, (instance, inverted_net) in sorted(inverters.items()):
        lines.append(f"eco_cell {tcl_word(instance)} {args.inverter}")
    for net in sorted(set(net_names.values()) | {n for _, n in inverters.values()}):
        lines.append(f"eco_net {tcl_word(net)}")
    lines.append("")
    lines.append("# Pins of the new cells")
    for name in cone_cells:
        for pin, net in sorted(new.connections(name).items()):
            if pin_direction(new.cell(name), pin) == "output" and net not in net_names:
                continue
            lines.append(connect(instance_names[name], pin, net))
    inverter_cell = new.cells[args.inverter]
    input_pin = next(p for p, d in inverter_cell.directions.items() if d == "input")
    output_pin = next(p for p, d in inverter_cell.directions.items() if d == "output")
    for net, (instance, inverted_net) in sorted(inverters.items()):
        lines.append(connect_to(instance, input_pin, resolved[net][1]))
        lines.append(f"eco_connect {tcl_word(instance)} {output_pin} {tcl_word(inverted_net)}")
    lines.append("")
    lines.append("# Changed register inputs")
    lines.append("set eco_released_nets {}")
    for name, pin, _ in changed:
        lines.append(f"lappend eco_released_nets [[[[eco_find Inst {tcl_word(name)}] findITerm {pin}] getNet] getName]")
        lines.append(connect(name, pin, new.connections(name)[pin]))
        source = target(new.connections(name)[pin])
        if isinstance(source, list):
            source = source[0] if len(source) == 1 else f"one of {len(source)} nets equal to {source[0]}"
        released[(name, pin)] = source
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return released


def write_report(path, new, final, changed, agreeing, cones, resolved, instance_names, net_names, inverters,
                 targets, unproven, aliases, extra_leaves, args):
    out = ["ECO patch", ""]
    out.append(f"new netlist      {new.path}")
    out.append(f"final netlist    {final.path}")
    out.append(f"patterns         {args.rounds} rounds of {args.patterns} random patterns from seed {args.seed}; "
               f"proofs on up to {args.proof_leaves} leaves")
    out.append("")
    out.append(f"Changed register inputs: {len(changed)} ({agreeing} other register, clock gate and macro inputs "
               f"and output ports agree on every pattern)")
    for name, pin, count in changed:
        old_net = final.connections(name)[pin]
        seen = f"differs on {count} patterns" if count else "named by --registers, not proven unchanged"
        out.append(f"  {name}/{pin}: {seen}; final net {old_net}, new source {targets[(name, pin)]}")
    out.append("")
    out.append("Cones")
    for name, pin, _ in changed:
        cone = cones[(name, pin)]
        out.append(f"  {name}/{pin}: {len(cone)} new cells")
        for cell in cone:
            out.append(f"    {instance_names[cell]:<44} {new.cell(cell).name:<26} from {cell}")
    out.append("")
    out.append("Cut points (new net, final net, how paired)")
    for net, (kind, final_nets, how) in sorted(resolved.items()):
        if kind == "cell":
            continue
        note = how + (", through a new inverter" if kind == "inverted" else "")
        if len(final_nets) > 1:
            more = len(final_nets) - 1
            note += f", {more} more equal {'net' if more == 1 else 'nets'} for the layout to choose from"
        out.append(f"  {net:<44} {final_nets[0]:<44} {note}")
    out.append("")
    if unproven:
        out.append(f"Nets with a candidate whose proof would exceed {args.proof_leaves} leaves, passed over: "
                   f"{len(unproven)}")
        out.append("")
    counts = Counter(new.cell(name).name for name in instance_names)
    counts.update(args.inverter for _ in inverters)
    out.append(f"Cells to add: {sum(counts.values())}")
    for cell, count in sorted(counts.items()):
        out.append(f"  {cell:<28} {count}")
    out.append("")
    out.append(f"New nets: {len(net_names) + len(inverters)}")
    out.append("")
    out.append("Final nets that lose a load (the layout removes what then drives nothing)")
    for name, pin, _ in changed:
        out.append(f"  {final.connections(name)[pin]}: {name}/{pin}")
    out.append("")
    if aliases:
        out.append(f"Register copies of the layout, taken as their registers: {len(aliases)}, such as "
                   + ", ".join(sorted(aliases)[:2]))
    if extra_leaves:
        out.append(f"Leaves of the final netlist alone, given values of their own: {len(extra_leaves)}, such as "
                   + ", ".join(extra_leaves[:3]))
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell in both")
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout tool")
    parser.add_argument("--report", required=True, help="plain report of the patch")
    parser.add_argument("--prefix", default="eco_", help="start of every new instance and net name")
    parser.add_argument("--hold-low", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"], help="output ports that scan rewired")
    parser.add_argument("--copy-suffix", default="_copy", help="suffix of register copies made in layout")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="cell for a complement at a cut")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns per net and round")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of random patterns that look for changes")
    parser.add_argument("--registers", nargs="*", default=[],
                        help="registers that the change is meant to reach (globs): any other change fails, and these "
                             "are patched unless proven unchanged")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-leaves", type=int, default=20, help="most leaves of an exhaustive proof")
    parser.add_argument("--choices", type=int, default=64,
                        help="most proven nets offered for one cut, among which the layout takes the nearest")
    parser.add_argument("--max-cells", type=int, default=0, help="fail above this many new cells (0: no limit)")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        if args.inverter not in cells:
            raise EcoError(f"inverter {args.inverter} is in none of the libraries")
        new = Netlist(args.new, cells)
        final = Netlist(args.final, cells)
        held = set(args.hold_low)
        aliases, extra_leaves = leaf_aliases(new, final, args.copy_suffix)
        differences = Counter()
        skip = tuple(args.skip_ports)
        for round_index in reversed(range(args.rounds)):
            seed = args.seed + round_index
            new_sim = Simulation(new, args.patterns, seed, held, {})
            final_sim = Simulation(final, args.patterns, seed, held, aliases)
            compare_endpoints(new, final, new_sim, final_sim, skip, differences)
        changed = choose_endpoints(new, final, new_sim, final_sim, differences, args)
        agreeing = sum(1 for count in differences.values() if not count)
        cones, cone_cells, resolved, unproven = build_patch(new, final, new_sim, final_sim, changed, args)
        instance_names, net_names, inverters = name_patch(new, final, cone_cells, resolved, args)
    except EcoError as error:
        print(f"ECO FAIL: {error}", file=sys.stderr)
        return 1

    # The report is written in any case, and the edits only for a patch within the cell limit.
    added = len(instance_names) + len(inverters)
    edits = args.edits if not args.max_cells or added <= args.max_cells else args.edits + ".over_limit"
    targets = write_edits(edits, new, changed, cone_cells, resolved, instance_names, net_names, inverters, args)
    write_report(args.report, new, final, changed, agreeing, cones, resolved, instance_names, net_names, inverters,
                 targets, unproven, aliases, extra_leaves, args)
    if edits != args.edits:
        print(f"ECO FAIL: the patch needs {added} new cells, above the limit of {args.max_cells}; see {args.report}",
              file=sys.stderr)
        return 1
    print(f"ECO PATCH: {len(changed)} register inputs change, {added} new cells, "
          f"{len(net_names) + len(inverters)} new nets; see {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
