#!/usr/bin/env python3
"""Compare two Liberty models of one block arc by arc, and hold both against the interface budgets."""

import argparse
import bisect
import os
import re
import sys


class LibertyError(Exception):
    pass


# Reading

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\n]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\\r?\n)*")
  | (?P<punct>[{}();:,])
  | (?P<word>(?:[^\s{}();:,"\\/]|/(?!\*))+)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "string":
            tokens.append(("string", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind in ("punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complexes = []
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def complex(self, name):
        for found, arguments, _ in self.complexes:
            if found == name:
                return arguments
        return None

    def subgroups(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as file:
        tokens = tokenize(file.read(), path)
    position = 0

    def fail(message):
        raise LibertyError(f"{path}:{tokens[position][2]}: {message}")

    def take(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            fail(f"expected {value or kind}, found {token[1] or token[0]!r}")
        position += 1
        return token[1]

    def body(group):
        nonlocal position
        while tokens[position][0] != "end" and tokens[position][1] != "}":
            line = tokens[position][2]
            name = take("word")
            if tokens[position][1] == ":":
                position += 1
                if tokens[position][0] not in ("word", "string"):
                    fail(f"attribute {name} has no value")
                value = tokens[position][1]
                position += 1
                take("punct", ";")
                group.attributes[name] = value
                continue
            take("punct", "(")
            arguments = []
            while tokens[position][1] != ")":
                if tokens[position][0] not in ("word", "string"):
                    fail(f"unexpected {tokens[position][1] or 'end of file'!r} in the arguments of {name}")
                arguments.append(tokens[position][1])
                position += 1
                if tokens[position][1] == ",":
                    position += 1
                elif tokens[position][1] != ")":
                    fail(f"unexpected {tokens[position][1] or 'end of file'!r} in the arguments of {name}")
            position += 1
            if tokens[position][1] == "{":
                position += 1
                child = Group(name, arguments, line)
                body(child)
                if tokens[position][0] == "end":
                    fail(f"{name} ({child.name}) from line {line} is not closed")
                take("punct", "}")
                if tokens[position][1] == ";":
                    position += 1
                group.groups.append(child)
            else:
                take("punct", ";")
                group.complexes.append((name, arguments, line))

    top = Group("file", [], 1)
    body(top)
    if tokens[position][0] != "end":
        fail("a closing brace without its group")
    libraries = top.subgroups("library")
    if top.attributes or top.complexes or len(top.groups) != 1 or len(libraries) != 1:
        raise LibertyError(f"{path}: the file holds more than one library group")
    return libraries[0]


# Units

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


def time_scale(library, path):
    unit = library.attribute("time_unit")
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time_unit {unit!r} is not one of {', '.join(TIME_UNITS)}")
    return TIME_UNITS[unit]


def capacitance_scale(library, path):
    unit = library.complex("capacitive_load_unit")
    if not unit or len(unit) != 2 or unit[1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit {unit!r} cannot be read")
    return float(unit[0]) * CAPACITANCE_UNITS[unit[1].lower()]


# Tables

def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise LibertyError(f"{where}: cannot read the numbers {text[:40]!r}") from None


def weights(index, x):
    if len(index) == 1:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    fraction = (x - index[lower]) / (index[upper] - index[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


class Table:
    def __init__(self, group, model, where):
        self.kind = group.kind
        template = group.name
        if template == "scalar":
            variables, indices = [], []
        elif template in model.templates:
            variables, indices = model.templates[template]
            indices = list(indices)
        else:
            raise LibertyError(f"{where}: {group.kind} uses the unknown template {template!r}")
        for n in range(len(variables)):
            own = group.complex(f"index_{n + 1}")
            if own:
                indices[n] = numbers(own[0], where)
        if any(index is None for index in indices):
            raise LibertyError(f"{where}: {group.kind} has a variable without an index")
        values = group.complex("values")
        if values is None:
            raise LibertyError(f"{where}: {group.kind} has no values")
        rows = [numbers(row, where) for row in values]
        shape = [len(index) for index in indices]
        if len(shape) == 0:
            ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(shape) == 1:
            rows = [[value for row in rows for value in row]]
            ok = len(rows[0]) == shape[0]
        elif len(shape) == 2:
            ok = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        else:
            raise LibertyError(f"{where}: {group.kind} has {len(shape)} variables, and only two are read")
        if not ok:
            raise LibertyError(f"{where}: {group.kind} values do not fit the index sizes {shape}")
        self.variables = variables
        self.indices = [[value * model.scale(variable) for value in index]
                        for variable, index in zip(variables, indices)]
        self.values = [[value * model.time for value in row] for row in rows]

    def at(self, point):
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise LibertyError(f"no reference value for the table variable {missing}") from None
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return sum(weight * self.values[0][n] for n, weight in weights(self.indices[0], coordinates[0]))
        return sum(first * second * self.values[row][column]
                   for row, first in weights(self.indices[0], coordinates[0])
                   for column, second in weights(self.indices[1], coordinates[1]))

    def grid(self):
        if not self.variables:
            yield {}, self.values[0][0]
        elif len(self.variables) == 1:
            for n, x in enumerate(self.indices[0]):
                yield {self.variables[0]: x}, self.values[0][n]
        else:
            for row, x in enumerate(self.indices[0]):
                for column, y in enumerate(self.indices[1]):
                    yield {self.variables[0]: x, self.variables[1]: y}, self.values[row][column]


# Models

SHORT_VARIABLES = {
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "data slew",
    "input_net_transition": "input slew",
    "total_output_net_capacitance": "load",
}
TABLE_ORDER = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")
PIN_FIGURES = (("capacitance", "fF"), ("max_capacitance", "fF"), ("max_transition", "ps"))


class Pin:
    def __init__(self, group, bus):
        attributes = dict(bus.attributes if bus else {})
        attributes.update(group.attributes)
        self.attributes = attributes
        self.direction = attributes.get("direction")
        self.clock = attributes.get("clock") == "true"


class Arc:
    def __init__(self, pin, group, model, where):
        self.pin = pin
        self.related = group.attribute("related_pin", "")
        self.type = group.attribute("timing_type", "combinational")
        self.sense = group.attribute("timing_sense", "")
        conditions = [group.attribute(name) for name in ("when", "sdf_cond") if group.attribute(name) is not None]
        self.condition = "/".join(conditions)
        self.key = (pin, self.related, self.type, self.sense, self.condition)
        self.tables = {}
        for table in group.groups:
            if table.complex("values") is None:
                raise LibertyError(f"{where}: {table.kind} in a timing group is not a table")
            if table.kind in self.tables:
                raise LibertyError(f"{where}: two {table.kind} tables in one timing group")
            self.tables[table.kind] = Table(table, model, f"{where} {table.kind}")

    @property
    def label(self):
        text = f"{self.pin} from {self.related or '-'} {self.type}"
        if self.sense:
            text += f" {self.sense}"
        if self.condition:
            text += f" [{self.condition}]"
        return text


class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.library = library.name
        self.time = time_scale(library, path)
        self.capacitance = capacitance_scale(library, path)
        self.time_unit = library.attribute("time_unit")
        self.templates = {}
        for template in library.subgroups("lu_table_template"):
            variables = []
            indices = []
            for n in (1, 2, 3):
                variable = template.attribute(f"variable_{n}")
                if variable is None:
                    break
                variables.append(variable)
                index = template.complex(f"index_{n}")
                indices.append(numbers(index[0], f"{path}:{template.line}") if index else None)
            self.templates[template.name] = (variables, indices)
        cells = library.subgroups("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
        self.cell = cells[0].name
        self.pins = {}
        self.arcs = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind == "bus":
                for inner in group.groups:
                    if inner.kind != "pin":
                        raise LibertyError(f"{path}:{inner.line}: {inner.kind} in bus {group.name} is not read")
                    self.add_pin(inner, group)
            elif group.kind != "pg_pin":
                raise LibertyError(f"{path}:{group.line}: cell group {group.kind} is not read")

    def scale(self, variable):
        if "capacitance" in variable:
            return self.capacitance
        if "transition" in variable:
            return self.time
        raise LibertyError(f"{self.path}: table variable {variable} has no known unit")

    def add_pin(self, group, bus):
        name = group.name
        where = f"{self.path}:{group.line}"
        if name in self.pins:
            raise LibertyError(f"{where}: pin {name} appears twice")
        self.pins[name] = Pin(group, bus)
        for timing in group.groups:
            if timing.kind != "timing":
                raise LibertyError(f"{where}: group {timing.kind} of pin {name} is not read")
            arc = Arc(name, timing, self, f"{self.path}:{timing.line}")
            if arc.key in self.arcs:
                raise LibertyError(f"{self.path}:{timing.line}: a second timing group {arc.label}")
            self.arcs[arc.key] = arc

    def pin_figure(self, pin, name):
        value = self.pins[pin].attributes.get(name)
        if value is None:
            return None
        try:
            value = float(value)
        except ValueError:
            raise LibertyError(f"{self.path}: {name} of pin {pin} is {value!r}") from None
        return value * (self.capacitance if "capacitance" in name else self.time)


# Arcs by kind and port group

GROUP_ORDER = ("param_*", "cov_*", "frag_*", "scan_*", "clocks", "resets")


def port_group(model, pin):
    if model.pins[pin].clock:
        return "clocks"
    if "rst" in pin:
        return "resets"
    return pin.split("_")[0].split("[")[0] + "_*"


def group_rank(group):
    return (GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER), group)


def figure_of(arc):
    """The figure that an arc gives, and whether its least value is the worst one."""
    # The model writer puts the early times in the timing groups that carry an sdf_cond.
    early = bool(arc.condition)
    side = "early" if early else "late"
    if arc.type.startswith("setup"):
        return "setup", False
    if arc.type.startswith("hold"):
        return "hold", False
    if arc.type in ("rising_edge", "falling_edge"):
        return f"clock to output, {side}", early
    if arc.type == "combinational":
        return f"combinational, {side}", early
    if arc.type == "min_clock_tree_path":
        return "insertion delay, min", True
    if arc.type == "max_clock_tree_path":
        return "insertion delay, max", False
    if arc.type == "min_pulse_width":
        return "minimum pulse width", False
    if arc.type == "minimum_period":
        return "minimum period", False
    return f"{arc.type}, {side}" if early else arc.type, early


def arc_value(arc, point, least):
    tables = [table for name, table in arc.tables.items() if "transition" not in name] or list(arc.tables.values())
    values = [table.at(point) for table in tables]
    return min(values) if least else max(values)


def point_text(point):
    return ", ".join(f"{SHORT_VARIABLES.get(variable, variable)} {value:g}" for variable, value in point.items()) \
        or "scalar"


def compare_table(old, new, reference):
    interpolated = old.variables != new.variables or old.indices != new.indices
    worst = None
    for point, value in old.grid():
        other = new.at({**reference, **point})
        difference = other - value
        if worst is None or abs(difference) > abs(worst["difference"]):
            worst = {"difference": difference, "point": point, "old": value, "new": other}
    worst["interpolated"] = interpolated
    return worst


class Comparison:
    def __init__(self, old, new, slew, loads):
        self.old = old
        self.new = new
        self.slew = slew
        self.loads = loads
        self.pins_only = {"old": sorted(set(old.pins) - set(new.pins)), "new": sorted(set(new.pins) - set(old.pins))}
        self.arcs_only = {"old": sorted(set(old.arcs) - set(new.arcs)), "new": sorted(set(new.arcs) - set(old.arcs))}
        self.tables_only = []
        self.pins = []
        for name in sorted(set(old.pins) & set(new.pins)):
            row = {"pin": name, "group": port_group(old, name), "old_direction": old.pins[name].direction,
                   "new_direction": new.pins[name].direction}
            for figure, _ in PIN_FIGURES:
                row[figure] = (old.pin_figure(name, figure), new.pin_figure(name, figure))
            self.pins.append(row)
        self.arcs = []
        for key in sorted(set(old.arcs) & set(new.arcs)):
            before = old.arcs[key]
            after = new.arcs[key]
            figure, least = figure_of(before)
            point = self.point(key[0])
            tables = []
            for name in sorted(set(before.tables) | set(after.tables), key=table_rank):
                if name not in before.tables or name not in after.tables:
                    self.tables_only.append((before.label, name, "old" if name in before.tables else "new"))
                    continue
                change = compare_table(before.tables[name], after.tables[name], point)
                change["table"] = name
                change["at_old"] = before.tables[name].at(point)
                change["at_new"] = after.tables[name].at(point)
                tables.append(change)
            if old.pins[key[0]].clock:
                label = f"{key[0]} {figure}"
            elif before.related in old.pins and old.pins[before.related].clock:
                label = f"{figure} on {before.related}"
            else:
                label = figure
            self.arcs.append({
                "arc": before, "group": port_group(old, key[0]), "figure": figure, "label": label, "least": least,
                "old": arc_value(before, point, least), "new": arc_value(after, point, least), "tables": tables,
                "largest": max(tables, key=lambda change: abs(change["difference"])) if tables else None,
            })

    def point(self, pin):
        load = self.loads.get(pin, self.loads.get(None, 0.0))
        return {"related_pin_transition": self.slew, "constrained_pin_transition": self.slew,
                "input_net_transition": self.slew, "total_output_net_capacitance": load}

    def direction_changes(self):
        return [row for row in self.pins if row["old_direction"] != row["new_direction"]]

    def missing(self):
        return len(self.pins_only["old"]) + len(self.pins_only["new"]) + len(self.arcs_only["old"]) \
            + len(self.arcs_only["new"]) + len(self.tables_only)


def table_rank(name):
    return (TABLE_ORDER.index(name) if name in TABLE_ORDER else len(TABLE_ORDER), name)


def summarize(arcs):
    """Worst old and new value of a set of arcs of one figure, and the largest table difference among them."""
    least = arcs[0]["least"]
    pick = min if least else max
    old = pick(arcs, key=lambda arc: arc["old"])
    new = pick(arcs, key=lambda arc: arc["new"])
    largest = max((arc for arc in arcs if arc["largest"]), key=lambda arc: abs(arc["largest"]["difference"]),
                  default=None)
    return {"count": len(arcs), "old": old["old"], "old_pin": old["arc"].pin, "new": new["new"],
            "new_pin": new["arc"].pin, "largest": largest}


def figure_rows(arcs, field="figure"):
    """{(group, figure): summary} over the given arcs."""
    grouped = {}
    for arc in arcs:
        grouped.setdefault((arc["group"], arc[field]), []).append(arc)
    return {key: summarize(members) for key, members in sorted(grouped.items(),
                                                               key=lambda item: (group_rank(item[0][0]), item[0][1]))}


# Budgets

def pairs(items, option, numeric=True):
    found = {}
    for item in items:
        name, equals, value = item.partition("=")
        if not equals:
            raise LibertyError(f"{option} {item!r} is not NAME=VALUE")
        found[name] = as_number(value, option) if numeric else value
    return found


def as_number(text, option):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{option}: {text!r} is not a number") from None


class Budgets:
    def __init__(self, arguments):
        self.periods = pairs(arguments.period, "--period")
        self.delays = pairs(arguments.budget, "--budget", numeric=False)
        self.arrivals = pairs(arguments.arrival, "--arrival")
        self.setup_uncertainty = arguments.uncertainty
        self.hold_uncertainty = arguments.hold_uncertainty
        self.derate = arguments.derate / 100.0

    def interface(self, pin):
        for name in self.delays:
            if pin == name or pin.startswith(name + "_"):
                return name
        return None

    def delay(self, interface, clock):
        text = self.delays[interface]
        if text.endswith("%"):
            return as_number(text[:-1], "--budget") / 100.0 * self.period(clock)
        return as_number(text, "--budget")

    def period(self, clock):
        if clock not in self.periods:
            raise LibertyError(f"no --period for clock {clock}")
        return self.periods[clock]


def pin_clock(model, pin):
    for arc in model.arcs.values():
        if arc.pin == pin and arc.type in ("rising_edge", "setup_rising"):
            return arc.related
    return None


def budget_checks(model, comparison, budgets):
    """Every check of the budgets in one model, each as margin = base + slope * arrival."""
    checks = []
    late = 1.0 + budgets.derate
    early = 1.0 - budgets.derate
    setup_uncertainty = budgets.setup_uncertainty
    hold_uncertainty = budgets.hold_uncertainty
    for arc in model.arcs.values():
        interface = budgets.interface(arc.pin)
        if interface is None:
            continue
        point = comparison.point(arc.pin)
        _, least = figure_of(arc)
        value = arc_value(arc, point, least)
        if arc.type == "combinational":
            source = budgets.interface(arc.related)
            clock = pin_clock(model, arc.pin) or pin_clock(model, arc.related)
            if source is None or clock is None:
                raise LibertyError(f"{arc.label}: no budget or clock for the path through the block")
            period = budgets.period(clock)
            delays = budgets.delay(source, clock) + budgets.delay(interface, clock)
            if least:
                # The minimum input and output delays are 0.
                checks.append((interface, clock, "through hold", f"{arc.related} to {arc.pin}", value,
                               early * value - hold_uncertainty, 0))
            else:
                checks.append((interface, clock, "through setup", f"{arc.related} to {arc.pin}", value,
                               period - setup_uncertainty - delays - late * value, 0))
            continue
        clock = arc.related
        if arc.type not in ("setup_rising", "hold_rising", "rising_edge"):
            raise LibertyError(f"{arc.label}: a {arc.type} arc on a budgeted port is not checked")
        period = budgets.period(clock)
        delay = budgets.delay(interface, clock)
        if arc.type == "setup_rising":
            checks.append((interface, clock, "input setup", arc.pin, value,
                           period - setup_uncertainty - delay - value, -1))
        elif arc.type == "hold_rising":
            checks.append((interface, clock, "input hold", arc.pin, value, -hold_uncertainty - value, 1))
        elif least:
            checks.append((interface, clock, "output hold", arc.pin, value, early * value - hold_uncertainty, -1))
        else:
            checks.append((interface, clock, "output setup", arc.pin, value,
                           period - setup_uncertainty - delay - late * value, 1))
    return checks


def worst_checks(checks, arrivals):
    """The least margin of every interface, clock and check: {key: (pin, figure, margin)}."""
    worst = {}
    for interface, clock, check, pin, figure, base, slope in checks:
        margin = base + slope * arrivals[clock]
        key = (interface, clock, check)
        if key not in worst or margin < worst[key][2]:
            worst[key] = (pin, figure, margin)
    return worst


def window(checks, clock):
    """The range of clock arrivals at which every check of a clock keeps its margin."""
    low = max((-base for _, check_clock, _, _, _, base, slope in checks if check_clock == clock and slope > 0),
              default=float("-inf"))
    high = min((base for _, check_clock, _, _, _, base, slope in checks if check_clock == clock and slope < 0),
               default=float("inf"))
    return low, high


def least_insertion(model, clock, slew):
    arcs = [arc for arc in model.arcs.values() if arc.pin == clock and arc.type == "min_clock_tree_path"]
    if not arcs:
        raise LibertyError(f"{model.path}: clock {clock} has no min_clock_tree_path arc")
    point = {"input_net_transition": slew, "related_pin_transition": slew}
    return min(arc_value(arc, point, True) for arc in arcs)


def arrivals_of(comparison, budgets, reference):
    """Each model's clock arrivals, moved from the reference layout's by the change in least insertion delay."""
    arrivals = {"old": {}, "new": {}}
    shifts = {"old": {}, "new": {}}
    for clock in budgets.periods:
        if clock not in budgets.arrivals:
            raise LibertyError(f"no --arrival for clock {clock}")
        given = least_insertion(reference, clock, comparison.slew)
        for side, model in (("old", comparison.old), ("new", comparison.new)):
            # A layout with another clock tree has another mean arrival, and the figure of the reference layout
            # does not hold for it. The least insertion delay is the model's own figure nearest to that mean.
            shift = 0.0 if model is reference else least_insertion(model, clock, comparison.slew) - given
            shifts[side][clock] = shift
            arrivals[side][clock] = budgets.arrivals[clock] + shift
    return arrivals, shifts


# Report

def signed(value):
    return f"{value:+.1f}"


def largest_text(summary):
    arc = summary["largest"]
    if arc is None:
        return ""
    change = arc["largest"]
    text = f"{signed(change['difference'])} {arc['arc'].pin} {change['table']} at {point_text(change['point'])}"
    return text + (", interpolated" if change["interpolated"] else "")


def figure_line(label, summary, unit=""):
    old = f"{summary['old']:.1f} {summary['old_pin']}"
    new = f"{summary['new']:.1f} {summary['new_pin']}"
    return (f"    {label:<30} {summary['count']:>4}  {old:<26} {new:<26} {signed(summary['new'] - summary['old']):>7}"
            f"{unit}  {largest_text(summary)}")


FIGURE_HEADER = (f"    {'':<30} {'arcs':>4}  {'old, worst pin':<26} {'new, worst pin':<26} {'change':>7}"
                 f"  largest difference over the table")


def pin_rows(comparison):
    rows = {}
    for row in comparison.pins:
        for figure, unit in PIN_FIGURES:
            old, new = row[figure]
            if old is None and new is None:
                continue
            rows.setdefault((row["group"], figure, unit), []).append((row["pin"], old, new))
    return dict(sorted(rows.items(), key=lambda item: (group_rank(item[0][0]), item[0][1])))


def pin_summary(members):
    present = [member for member in members if member[1] is not None and member[2] is not None]
    absent = [member[0] for member in members if member[1] is None or member[2] is None]
    old = max(present, key=lambda member: member[1], default=None)
    new = max(present, key=lambda member: member[2], default=None)
    change = max(present, key=lambda member: abs(member[2] - member[1]), default=None)
    return old, new, change, absent


def write_report(comparison, budgets, budget_rows, out):
    old, new = comparison.old, comparison.new
    write = out.append
    write("Timing models compared")
    for side, model in (("old", old), ("new", new)):
        write(f"  {side}: {model.path} (library {model.library}, cell {model.cell}, time unit {model.time_unit})")
    default = comparison.loads.get(None, 0.0)
    loads = ", ".join(f"{pin} {load:g} fF" for pin, load in comparison.loads.items() if pin)
    loads = f" ({loads})" if loads else ""
    write(f"  Figures are in ps and fF. Each arc is read at {comparison.slew:g} ps of slew on its input and clock pins")
    write(f"  and at {default:g} fF of load on outputs{loads}, taking the worse of rise and fall (the lesser for")
    write("  early and least figures). The largest difference of a table is over the old table's points; where")
    write("  the two tables have other indices, the new one is interpolated there (bilinear) and the line says so.")
    write("")

    # Pins
    write("Pins")
    write(f"  {len(comparison.pins)} in both models, {len(comparison.pins_only['old'])} in the old one only, "
          f"{len(comparison.pins_only['new'])} in the new one only, "
          f"{len(comparison.direction_changes())} with another direction.")
    for row in comparison.direction_changes():
        write(f"  {row['pin']}: direction {row['old_direction']} in the old model, {row['new_direction']} in the new")
    write(f"    {'':<30} {'pins':>4}  {'old, largest':<26} {'new, largest':<26}  largest change")
    for (group, figure, unit), members in pin_rows(comparison).items():
        largest_old, largest_new, change, absent = pin_summary(members)
        label = f"{group} {figure} ({unit})"
        if largest_old is None:
            write(f"    {label:<30} {len(members):>4}  present in one model only: {', '.join(absent[:4])}")
            continue
        digits = 3 if unit == "fF" else 1
        write(f"    {label:<30} {len(members):>4}  {f'{largest_old[1]:.{digits}f} {largest_old[0]}':<26} "
              f"{f'{largest_new[2]:.{digits}f} {largest_new[0]}':<26}  "
              f"{change[2] - change[1]:+.{digits}f} {change[0]}"
              + (f"; in one model only on {len(absent)} pins" if absent else ""))
    write("")

    # Clocks
    write("Clocks")
    clocks = [name for name in old.pins if old.pins[name].clock]
    for clock in clocks:
        write(f"  {clock}")
        write(FIGURE_HEADER)
        capacitance = [row for row in comparison.pins if row["pin"] == clock]
        if capacitance and None not in capacitance[0]["capacitance"]:
            before, after = capacitance[0]["capacitance"]
            write(f"    {'pin capacitance (fF)':<30} {'':>4}  {before:<26.3f} {after:<26.3f} {after - before:>+7.3f}")
        own = [arc for arc in comparison.arcs if arc["arc"].pin == clock]
        for (_, figure), summary in figure_rows(own).items():
            write(figure_line(figure, summary))
        related = [arc for arc in comparison.arcs if arc["arc"].related == clock and arc["arc"].pin != clock]
        if related:
            write(f"    arcs on {clock}, by port group")
            for (group, figure), summary in figure_rows(related).items():
                write(figure_line(f"{group} {figure}", summary))
    write("")

    # Data arcs
    data = [arc for arc in comparison.arcs if arc["arc"].related not in clocks and arc["arc"].pin not in clocks]
    write("Arcs between data pins")
    if data:
        write(FIGURE_HEADER)
        for (group, figure), summary in figure_rows(data).items():
            write(figure_line(f"{group} {figure}", summary))
    else:
        write("  none")
    write("")

    if budgets:
        write_budgets(comparison, budgets, budget_rows, write)

    # In one model only
    write("In one model only")
    listed = 0
    for side in ("old", "new"):
        for pin in comparison.pins_only[side]:
            write(f"  pin {pin}: {side} model only")
            listed += 1
        for key in comparison.arcs_only[side]:
            model = old if side == "old" else new
            write(f"  arc {model.arcs[key].label}: {side} model only")
            listed += 1
    for label, table, side in comparison.tables_only:
        write(f"  table {table} of {label}: {side} model only")
        listed += 1
    if not listed:
        write("  nothing")
    write("")

    # Every arc
    write("Every arc: each table at the reading point, old and new, then its largest difference and where")
    for arc in comparison.arcs:
        write(f"  {arc['arc'].label}")
        for change in arc["tables"]:
            write(f"    {change['table']:<16} {change['at_old']:9.2f} {change['at_new']:9.2f} "
                  f"{change['at_new'] - change['at_old']:+8.2f}   largest {change['difference']:+8.2f} at "
                  f"{point_text(change['point'])} ({change['old']:.2f} to {change['new']:.2f})"
                  + (", interpolated" if change["interpolated"] else ""))
    write("")


def write_budgets(comparison, budgets, budget_rows, write):
    reference, arrivals, shifts, checks, worst = budget_rows
    write("Budgets")
    write(f"  Margins in ps, with {budgets.setup_uncertainty:g} ps of setup and {budgets.hold_uncertainty:g} ps "
          f"of hold uncertainty, {budgets.derate * 100:g}% derate on the models' delays,")
    write("  and A the mean clock arrival at the registers after the clock pin:")
    write("    input setup    period - uncertainty - input delay - A - setup")
    write("    output setup   period - uncertainty - output delay - (clock to output - A)")
    write("    through setup  period - uncertainty - input delay - combinational delay - output delay")
    write("    input hold     A - hold uncertainty - hold (minimum input delay 0)")
    write("    output hold    early clock to output - A - hold uncertainty (minimum output delay 0)")
    write(f"  A is given for the layout of {reference.path}, and each model's A is moved from it by the change")
    write("  in the model's least insertion delay. The window is the range of A at which every check keeps its margin.")
    for clock, period in budgets.periods.items():
        write(f"  {clock}, period {period:g}, A given as {budgets.arrivals[clock]:g}")
        for side in ("old", "new"):
            low, high = window(checks[side], clock)
            write(f"    {side} model: A {arrivals[side][clock]:.1f} ({signed(shifts[side][clock])}), "
                  f"window {low:.1f} to {high:.1f}")
    write(f"    {'interface':<10} {'clock':<11} {'check':<14} {'delay':>6}  "
          f"{'old: worst pin':<28} {'figure':>7} {'margin':>7}  {'new: worst pin':<28} {'figure':>7} {'margin':>7}")
    for key in sorted(set(worst["old"]) | set(worst["new"]), key=lambda key: (group_rank(key[0] + "_*"), key[1:])):
        interface, clock, check = key
        delay = budgets.delay(interface, clock)
        cells = []
        for side in ("old", "new"):
            if key in worst[side]:
                pin, figure, margin = worst[side][key]
                cells.append(f"{pin:<28} {figure:7.1f} {signed(margin):>7}")
            else:
                cells.append(f"{'none':<28} {'':>7} {'':>7}")
        write(f"    {interface + '_*':<10} {clock:<11} {check:<14} {delay:6.1f}  {cells[0]}  {cells[1]}")
    write("")


def write_rst(path, comparison):
    old, new = comparison.old, comparison.new
    title = f"{os.path.basename(old.path)} against {os.path.basename(new.path)}"
    lines = [title, "-" * len(title), "",
             f"Worst figure of each port group in the old model (``{old.path}``) and the new one "
             f"(``{new.path}``), in ps and fF, read at {comparison.slew:g} ps of slew and the outputs' loads.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - port group", "     - figure", "     - old", "     - new", "     - change"]

    def row(group, figure, before, after, digits=1):
        lines.extend([f"   * - ``{group}``" if group != "clocks" and group != "resets" else f"   * - {group}",
                      f"     - {figure}", f"     - {before:.{digits}f}", f"     - {after:.{digits}f}",
                      f"     - {after - before:+.{digits}f}"])

    pins = pin_rows(comparison)
    rows = figure_rows(comparison.arcs, "label")
    groups = sorted({key[0] for key in pins} | {key[0] for key in rows}, key=group_rank)
    for group in groups:
        if group == "clocks":
            for pin in comparison.pins:
                if pin["group"] == group and None not in pin["capacitance"]:
                    row(group, f"{pin['pin']} capacitance (fF)", *pin["capacitance"], 3)
        for (pin_group, figure, unit), members in pins.items():
            if pin_group == group != "clocks" and figure == "capacitance":
                largest_old, largest_new, _, _ = pin_summary(members)
                if largest_old:
                    row(group, "largest pin capacitance (fF)", largest_old[1], largest_new[2], 3)
        for (arc_group, figure), summary in rows.items():
            if arc_group == group:
                row(group, figure, summary["old"], summary["new"])
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Main

def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty models of one block, arc by arc.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--allow-missing", action="store_true", help="pins and arcs of one model only do not fail")
    parser.add_argument("--rst", help="write a list-table of the worst figures by port group")
    parser.add_argument("--slew", type=float, default=20.0, help="slew on input and clock pins for reading (ps)")
    parser.add_argument("--load", action="append", default=[], help="output load in fF: LOAD, or PIN=LOAD")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PS")
    parser.add_argument("--budget", action="append", default=[],
                        help="input and output delay of the ports PREFIX_*: PREFIX=PS, or PREFIX=PERCENT%% of the "
                             "period")
    parser.add_argument("--arrival", action="append", default=[],
                        help="CLOCK=PS, mean clock arrival at the registers of the layout of --arrival-model")
    parser.add_argument("--arrival-model", help="model of the layout that --arrival belongs to (default: OLD)")
    parser.add_argument("--uncertainty", type=float, default=0.0, help="setup uncertainty (ps)")
    parser.add_argument("--hold-uncertainty", type=float, default=0.0, help="hold uncertainty (ps)")
    parser.add_argument("--derate", type=float, default=0.0, help="derate on the models' delay arcs (percent)")
    arguments = parser.parse_args()

    try:
        loads = {}
        for item in arguments.load:
            pin, equals, value = item.rpartition("=")
            loads[pin if equals else None] = as_number(value, "--load")
        old = Model(arguments.old)
        new = Model(arguments.new)
        comparison = Comparison(old, new, arguments.slew, loads)
        budgets = Budgets(arguments) if arguments.budget else None
        budget_rows = None
        if budgets:
            reference = old
            if arguments.arrival_model and arguments.arrival_model != arguments.old:
                reference = new if arguments.arrival_model == arguments.new else Model(arguments.arrival_model)
            arrivals, shifts = arrivals_of(comparison, budgets, reference)
            checks = {"old": budget_checks(old, comparison, budgets), "new": budget_checks(new, comparison, budgets)}
            worst = {side: worst_checks(checks[side], arrivals[side]) for side in ("old", "new")}
            budget_rows = (reference, arrivals, shifts, checks, worst)
        lines = []
        write_report(comparison, budgets, budget_rows, lines)
        if arguments.rst:
            write_rst(arguments.rst, comparison)
    except (LibertyError, OSError) as error:
        print(f"FAIL cannot compare: {error}")
        print("FAIL")
        return 2
    print("\n".join(lines))

    # Verdict
    failed = False
    changed = comparison.direction_changes()
    if changed:
        failed = True
        print(f"FAIL pins: {len(changed)} change direction ({', '.join(row['pin'] for row in changed[:4])})")
    else:
        print(f"PASS pins: {len(comparison.pins)} in both models, every direction kept")
    missing = comparison.missing()
    if missing:
        verdict = "PASS" if arguments.allow_missing else "FAIL"
        failed |= not arguments.allow_missing
        only = {side: f"{len(comparison.arcs_only[side])} arcs and {len(comparison.pins_only[side])} pins"
                for side in ("old", "new")}
        print(f"{verdict} arcs: {only['old']} in the old model only, {only['new']} in the new one only, "
              f"{len(comparison.tables_only)} tables in one model only"
              + (" (allowed)" if arguments.allow_missing else ""))
    else:
        print(f"PASS arcs: {len(comparison.arcs)} in both models, each with the same tables")
    if budgets:
        worst = budget_rows[4]["new"]
        short = [(key, value) for key, value in worst.items() if value[2] < 0]
        for (interface, clock, check), (pin, _, margin) in short:
            print(f"FAIL budget {interface}_* {check} on {clock}: {signed(margin)} ps in the new model ({pin})")
        if short:
            failed = True
        elif worst:
            (interface, clock, check), (pin, _, margin) = min(worst.items(), key=lambda item: item[1][2])
            print(f"PASS budgets: every check keeps its margin in the new model, the least {signed(margin)} ps "
                  f"({interface}_* {check} on {clock}, {pin})")
        else:
            failed = True
            print("FAIL budgets: no port of the new model matches a budget")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
