#!/usr/bin/env python3
"""Compare the Liberty models of make views with sign-off's timing of the same boundary paths."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
DESIGN = "attr_interp"
# The models' name in views/, which each release sets (make views: VIEW_NAME)
model_name = DESIGN

# name, clock, ports
INPUTS = (
    ("param", "fabric_clk", ("param_valid", "param_data[*]")),
    ("cov", "clk", ("cov_valid", "cov_data[*]")),
    ("frag_ready", "clk", ("frag_ready",)),
)
OUTPUTS = (
    ("frag", "clk", ("frag_valid", "frag_data[*]", "frag_last")),
    ("cov_ready", "clk", ("cov_ready",)),
    ("param_ready", "fabric_clk", ("param_ready",)),
)
THROUGH = (("cov_data_to_cov_ready", ("cov_data[*]",), "cov_ready"),)
CLOCKS = ("clk", "fabric_clk")

# A difference above this many ps gets a note in the table.
NOTED = 3.0


def tcl_list(words):
    return " ".join("{%s}" % word for word in words)


def matches(name, patterns):
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", r"\d+")
        if re.fullmatch(expression, name):
            return True
    return False


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [match.group(0) for match in TOKEN.finditer(text)] + ["}"]
    position = 0

    def body():
        nonlocal position
        items = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                items.append(("attr", name, tokens[position + 1].strip('"')))
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                items.append(("group", name, arguments, body()))
                position += 1
            else:
                if tokens[position] == ";":
                    position += 1
                items.append(("complex", name, arguments))
        return items

    return body()


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return default


def complex_values(items, name):
    for item in items:
        if item[0] == "complex" and item[1] == name:
            return item[2]
    return None


def numbers(arguments):
    return [[float(value) for value in argument.split(",")] for argument in arguments]


class Model:
    """The pins and timing arcs of one corner's model."""

    def __init__(self, path):
        library = groups(read_liberty(path), "library")[0]
        body = library[3]
        self.templates = {}
        for template in groups(body, "lu_table_template"):
            inner = template[3]
            variables = [attribute(inner, f"variable_{n}") for n in (1, 2)]
            indices = [complex_values(inner, f"index_{n}") for n in (1, 2)]
            self.templates[template[2][0]] = (variables, [numbers(index)[0] if index else None for index in indices])
        cell = groups(body, "cell")[0]
        self.pins = {}
        for pin in self._pins(cell[3]):
            self.pins[pin[2][0]] = pin[3]

    def _pins(self, items):
        for item in items:
            if item[0] == "group" and item[1] == "pin":
                yield item
            elif item[0] == "group" and item[1] == "bus":
                yield from self._pins(item[3])

    def table(self, group):
        template = group[2][0]
        if template == "scalar":
            values = numbers(complex_values(group[3], "values"))
            return [], [], values
        variables, indices = self.templates[template]
        indices = list(indices)
        for n in (1, 2):
            own = complex_values(group[3], f"index_{n}")
            if own:
                indices[n - 1] = numbers(own)[0]
        values = numbers(complex_values(group[3], "values"))
        return [variable for variable in variables if variable], [index for index in indices if index], values

    def arcs(self, pin, timing_type, related=None, early=None):
        """Timing groups of a pin by type, related pin and early (sdf_cond) or late."""
        found = []
        for timing in groups(self.pins.get(pin, []), "timing"):
            body = timing[3]
            if attribute(body, "timing_type") != timing_type:
                continue
            if related is not None and attribute(body, "related_pin") != related:
                continue
            if early is not None and (attribute(body, "sdf_cond") is not None) != early:
                continue
            found.append(timing)
        return found


def lookup(variables, indices, values, point, nearest):
    """A table's value at a point given by variable name; nearest takes the closest index instead."""
    coordinates = [point[variable] for variable in variables]
    if not indices:
        return values[0][0], ()

    def bracket(index, x):
        if nearest or len(index) == 1:
            best = min(range(len(index)), key=lambda n: abs(index[n] - x))
            return best, best, 0.0
        upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

    if len(indices) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        lower, upper, fraction = bracket(indices[0], coordinates[0])
        taken = (indices[0][lower],) if nearest else ()
        return row[lower] + fraction * (row[upper] - row[lower]), taken
    lower1, upper1, fraction1 = bracket(indices[0], coordinates[0])
    lower2, upper2, fraction2 = bracket(indices[1], coordinates[1])

    def along(row):
        return values[row][lower2] + fraction2 * (values[row][upper2] - values[row][lower2])

    value = along(lower1) + fraction1 * (along(upper1) - along(lower1))
    taken = (indices[0][lower1], indices[1][lower2]) if nearest else ()
    return value, taken


def model_figure(model, arcs, timing_type, early, tables, point, largest):
    """The worst value over (pin, related pin) arcs: (value, pin, index) at the nearest index, and interpolated."""
    results = []
    for nearest in (True, False):
        best = None
        for pin, related in arcs:
            for timing in model.arcs(pin, timing_type, related, early):
                for table in [item for item in timing[3] if item[0] == "group" and item[1] in tables]:
                    value, taken = lookup(*model.table(table), point, nearest)
                    if best is None or (value > best[0] if largest else value < best[0]):
                        best = (value, pin if related in CLOCKS or related is None else related, taken)
        results.append(best)
    return results


# Sign-off's reports

NUMBER = re.compile(r"-?\d+\.\d+")


def read_reports(path):
    """{marker: [path, ...]}, each path a dict with its start, end, rows and kind."""
    reports = {}
    with open(path) as file:
        text = file.read()
    for block in re.split(r"^@ ", text, flags=re.M)[1:]:
        marker, _, rest = block.partition("\n")
        paths = []
        for chunk in re.split(r"^Startpoint: ", rest, flags=re.M)[1:]:
            paths.append(read_path("Startpoint: " + chunk))
        reports[marker.strip()] = paths
    return reports


def read_path(text):
    lines = text.splitlines()
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    head = text[: text.index("Path Group:")]
    end = re.search(r"Endpoint: (\S+)", head).group(1)
    end_kind = re.search(r"Endpoint: \S+\s*\(([^)]*)\)", head, flags=re.S).group(1)
    header = next(line for line in lines if re.search(r"\bDelay\s+Time\s+Description", line))
    columns = {name: header.index(name) + len(name) for name in ("Cap", "Slew", "Delay", "Time") if name in header}
    rows = []
    for line in lines[lines.index(header) + 2:]:
        if line.startswith("-----"):
            break
        found = list(NUMBER.finditer(line))
        if not found:
            continue
        description = line[found[-1].end():].strip()
        edge = description[:2] if description[:2] in ("^ ", "v ") else ""
        row = {"desc": description[len(edge):], "edge": edge.strip()}
        for match in found:
            column = min(columns, key=lambda name: abs(columns[name] - match.end()))
            row[column.lower()] = float(match.group(0))
        rows.append(row)
    return {"start": start, "end": end, "end_kind": end_kind, "rows": rows, "text": text}


def pin_rows(rows):
    return [row for row in rows if row["edge"] and not row["desc"].endswith("external delay")]


def split_path(path):
    rows = path["rows"]
    arrival = next(n for n, row in enumerate(rows) if row["desc"] == "data arrival time")
    return rows[: arrival + 1], rows[arrival + 1:]


def on_fakeram(path):
    return "(fakeram" in path["text"]


def input_check(path):
    """Setup or hold at an input port, counted from the port and the clock port as a model counts them."""
    launch, capture = split_path(path)
    external = next(n for n, row in enumerate(launch) if row["desc"] == "input external delay")
    port = pin_rows(launch[external:])[0]
    reference = launch[external - 1]
    launch_clock_pin = pin_rows(launch)[0]
    data_delay = launch[-1]["time"] - port["time"]
    clock_pin = pin_rows(capture)[0]
    edge = capture[0]["time"]
    register = [row for row in pin_rows(capture)][-1]
    latency = register["time"] - clock_pin["time"]
    pessimism = next((row["delay"] for row in capture if row["desc"] == "clock reconvergence pessimism"), 0.0)
    library = next(row for row in capture if row["desc"].startswith("library "))
    needed = latency + pessimism + library["delay"]
    setup = library["desc"] == "library setup time"
    return {
        "value": data_delay - needed if setup else needed - data_delay,
        "port": port["desc"].split()[0],
        "data_slew": port["slew"],
        "clock_slew": clock_pin["slew"],
        "reference": reference["desc"].split()[0],
        "reference_latency": reference["time"] - launch_clock_pin["time"],
        "clock_pin_delay": clock_pin["time"] - edge,
        "fakeram": on_fakeram(path),
    }


def output_arrival(path):
    """Clock to output, from the clock port."""
    launch, _ = split_path(path)
    clock_pin = pin_rows(launch)[0]
    return {
        "value": launch[-1]["time"] - clock_pin["time"],
        "port": path["end"],
        "clock_slew": clock_pin["slew"],
        "clock_pin_delay": clock_pin["time"] - launch[0]["time"],
        "fakeram": on_fakeram(path),
    }


def through_delay(path):
    launch, _ = split_path(path)
    external = next(n for n, row in enumerate(launch) if row["desc"] == "input external delay")
    port = pin_rows(launch[external:])[0]
    return {
        "value": launch[-1]["time"] - port["time"],
        "port": path["start"],
        "data_slew": port["slew"],
        "fakeram": on_fakeram(path),
    }


def read_clocks(path):
    with open(path) as file:
        text = file.read()
    figures = {}
    for block in re.split(r"^@ ", text, flags=re.M)[1:]:
        marker, _, rest = block.partition("\n")
        words = marker.split()
        if words[0] == "net":
            pins = re.search(r"Pin capacitance: ([\d.]+)(?:-([\d.]+))?", rest)
            wire = re.search(r"Wire capacitance: ([\d.]+)", rest)
            total = re.search(r"Total capacitance: ([\d.]+)(?:-([\d.]+))?", rest)
            figures[("net", words[1])] = {
                "pin": float(pins.group(2) or pins.group(1)),
                "wire": float(wire.group(1)),
                "total": float(total.group(2) or total.group(1)),
            }
        elif words[0] == "latency":
            rise = rest.split("fall -> fall")[0]
            lines = [line for line in rise.splitlines() if "network latency" in line]
            minimum = lines[0].split()
            maximum = lines[1].split()
            figures[("latency", words[1])] = {
                "min": float(minimum[0]), "min_pin": minimum[-1],
                "max": float(maximum[0]), "max_pin": maximum[-1],
            }
        elif words[0] == "macros":
            figures["macros"] = rest.split()
    return figures


def read_loads(path):
    loads = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
    return loads


# Sessions

def corner_libraries(build, corner):
    script = os.path.join(build, "signoff", "full", "timing", "func", corner, "sta.tcl")
    with open(script) as file:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", file.read(), flags=re.M)
    if not match:
        raise SystemExit(f"{script}: no liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def run_session(build, corner, root, sdc, folder):
    os.makedirs(folder, exist_ok=True)
    signoff = os.path.join(build, "signoff", "full")
    environment = dict(os.environ)
    environment.update(
        MODEL_LIBS=tcl_list(corner_libraries(build, corner)),
        MODEL_ODB=os.path.join(signoff, "layout", "final.odb"),
        MODEL_SPEF=os.path.join(signoff, "parasitics", f"{corner}.spef"),
        MODEL_ROOT=root,
        MODEL_SDC=sdc,
        MODEL_OUT=folder,
        MODEL_INPUTS=" ".join(f"{name} {{{tcl_list(ports)}}}" for name, _, ports in INPUTS),
        MODEL_OUTPUTS=" ".join(f"{name} {{{tcl_list(ports)}}}" for name, _, ports in OUTPUTS),
        MODEL_THROUGH=" ".join(f"{name} {{{tcl_list(ports)}}} {to}" for name, ports, to in THROUGH),
    )
    for key in ("MODEL_ODB", "MODEL_SPEF"):
        if not os.path.isfile(environment[key]):
            raise SystemExit(f"missing {environment[key]}")
    script = os.path.join(root, "scripts", "model_timing_table.tcl")
    log = os.path.join(folder, "session.log")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=folder, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"the {corner} session failed, see {log}")
    with open(log) as file:
        errors = [line for line in file if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise SystemExit(f"the {corner} session reported errors, see {log}")


# Figures

def worst(paths, measure, largest, keep=lambda path: True):
    found = [measure(path) for path in paths if keep(path)]
    if not found:
        raise SystemExit("a report holds no path to measure")
    return (max if largest else min)(found, key=lambda figure: figure["value"])


def registers_only(path):
    return "output port" not in path["end_kind"]


def signoff_figures(folder):
    """Sign-off's figure of every row from one set of reports, by row key."""
    inputs = read_reports(os.path.join(folder, "inputs.rpt"))
    outputs = read_reports(os.path.join(folder, "outputs.rpt"))
    through = read_reports(os.path.join(folder, "through.rpt"))
    clocks = read_clocks(os.path.join(folder, "clocks.rpt"))
    figures = {}
    capture = {}
    for name, clock, _ in INPUTS:
        for side, check in (("max", "setup"), ("min", "hold")):
            figure = worst(inputs[f"{name} {side}"], input_check, True, registers_only)
            figures[(check, name)] = figure
            capture.setdefault((clock, side), figure)
    for name, _, _ in OUTPUTS:
        for side, title, largest in (("max", "late", True), ("min", "early", False)):
            figures[(title, name)] = worst(outputs[f"{name} {side}"], output_arrival, largest)
    for name, _, _ in THROUGH:
        for side, title, largest in (("max", "late", True), ("min", "early", False)):
            figures[(title, name)] = worst(through[f"{name} {side}"], through_delay, largest)
    for clock in CLOCKS:
        net = clocks[("net", clock)]
        figures[("capacitance", clock)] = {"value": net["total"], "port": clock, "fakeram": False}
        latency = clocks[("latency", clock)]
        # report_clock_latency counts from the clock's edge, so the clock port's own driver is taken off, early
        # on the setup side and late on the hold side.
        for key, side in (("min", "max"), ("max", "min")):
            side_figure = capture[(clock, side)]
            sink = latency[f"{key}_pin"]
            figures[(f"latency {key}", clock)] = {
                "value": latency[key] - side_figure["clock_pin_delay"],
                "port": sink,
                "clock_slew": side_figure["clock_slew"],
                "fakeram": any(sink.startswith(macro + "/") for macro in clocks["macros"]),
            }
        figures[("reference", clock)] = {
            "value": (capture[(clock, "max")]["reference_latency"] + capture[(clock, "min")]["reference_latency"]) / 2,
            "port": capture[(clock, "max")]["reference"],
        }
    return figures


def loads_at(folder):
    return read_loads(os.path.join(folder, "constraints.sdc"))


def corner_rows(build, view, folder):
    model = Model(os.path.join(build, "views", f"{model_name}_{view}.lib"))
    derated = signoff_figures(os.path.join(folder, "derated"))
    nominal = signoff_figures(os.path.join(folder, "nominal"))
    loads = loads_at(folder)
    rows = []

    def add(label, key, kind, arcs, timing_type, early, tables, point, largest):
        figure = derated[key]
        pair = model_figure(model, arcs, timing_type, early, tables, point, largest)
        if early and pair[1] is None:
            pair = model_figure(model, arcs, timing_type, None, tables, point, largest)
        nearest, interpolated = pair
        like = figure if kind == "check" else nominal[key]
        rows.append({
            "figure": label,
            "kind": kind,
            "model_pin": interpolated[1] if interpolated else None,
            "model_nearest": nearest[0] if nearest else None,
            "index": nearest[2] if nearest else (),
            "model": interpolated[0] if interpolated else None,
            "signoff_pin": figure["port"],
            "signoff": figure["value"],
            "nominal": nominal[key]["value"],
            "difference": interpolated[0] - like["value"] if interpolated else None,
            "estimate": figure["fakeram"] or nominal[key]["fakeram"],
            "point": point,
        })

    checks = ("rise_constraint", "fall_constraint")
    delays = ("cell_rise", "cell_fall")
    for name, clock, ports in INPUTS:
        arcs = [(pin, clock) for pin in model.pins if matches(pin, ports)]
        for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            figure = derated[(check, name)]
            point = {"related_pin_transition": figure["clock_slew"], "constrained_pin_transition": figure["data_slew"]}
            add(f"{check} of {name_of(ports)} on {clock}", (check, name), "check", arcs, timing_type, None, checks,
                point, True)

    for name, clock, ports in OUTPUTS:
        arcs = [(pin, clock) for pin in model.pins if matches(pin, ports)]
        for title, early in (("late", False), ("early", True)):
            figure = derated[(title, name)]
            point = {"input_net_transition": figure["clock_slew"],
                     "total_output_net_capacitance": loads.get(figure["port"], 0.0)}
            add(f"{clock} to {name_of(ports)}, {title}", (title, name), "delay", arcs, "rising_edge", early, delays,
                point, not early)

    for name, ports, to in THROUGH:
        arcs = [(to, pin) for pin in model.pins if matches(pin, ports)]
        for title, early in (("late", False), ("early", True)):
            figure = derated[(title, name)]
            point = {"input_net_transition": figure["data_slew"], "total_output_net_capacitance": loads.get(to, 0.0)}
            add(f"{name_of(ports)} to {to}, {title}", (title, name), "delay", arcs, "combinational", early, delays,
                point, not early)

    for clock in CLOCKS:
        capacitance = float(attribute(model.pins[clock], "capacitance"))
        figure = derated[("capacitance", clock)]
        rows.append({
            "figure": f"{clock} pin capacitance (fF)", "kind": "capacitance", "model_pin": clock,
            "model_nearest": capacitance, "index": (), "model": capacitance, "signoff_pin": clock,
            "signoff": figure["value"], "nominal": nominal[("capacitance", clock)]["value"],
            "difference": capacitance - figure["value"], "estimate": False, "point": {},
        })
        for key, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
            figure = derated[(f"latency {key}", clock)]
            point = {"input_net_transition": figure["clock_slew"]}
            add(f"{clock} insertion delay, {key}", (f"latency {key}", clock), "delay", [(clock, None)], timing_type,
                None, ("cell_rise",), point, key == "max")

    references = {clock: derated[("reference", clock)] for clock in CLOCKS}
    return rows, references


def name_of(ports):
    names = [port.replace("[*]", "") for port in ports]
    return ", ".join(names)


# Table

def number(value, digits=1, sign=False):
    if value is None:
        return ""
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def index_text(row):
    point = ", ".join(f"{value:.1f}" for value in row["point"].values())
    taken = ", ".join(f"{value:g}" for value in row["index"])
    return f"{point} ({taken})" if taken else point


METHOD = """\
How the figures are taken
-------------------------

Each model was written by ``make views`` from the final database, one corner to a session, with the layout
tool's own extraction and the functional constraints less their driving cells. For sign-off's side we run one
timing session a corner on sign-off's own database and SPEF, with the libraries of its timing run, the
committed functional constraints and propagated clocks, as sign-off reads them.

Every figure counts from the block's pins, as a model does. The driver that the constraints put on each input
(``BUFx4_ASAP7_75t_L``, clock pins included) is taken out of sign-off's arrivals, but the slew it gives is
kept, and the model's tables are read at that slew and at the constraints' load (4 fF, and 10 fF on
``param_ready``). The lookup column gives that point (clock or input slew in ps, then data slew in ps or load
in fF) and, in brackets, the nearest table index. The interpolated column reads linearly between the two
indices on each side of the point.

Sign-off's figures are derived from its reports as follows. Input setup is the longest data delay from the
input pin to a register, plus the library setup time, less the capture clock's early delay from the clock pin.
Input hold is the capture clock's late delay plus the library hold time, less the shortest data delay. Clock
to output is the arrival at the output less the arrival at the clock pin, late or early. The combinational row
is the arrival at ``cov_ready`` less the arrival at ``cov_data``. Insertion delay is the least early and the
greatest late clock arrival over every sink of the clock, fakerams included, less the clock port's driver.
The clock pin capacitance is the pin and wire capacitance of the port's net in sign-off's SPEF. Each row takes
the worst pin of its group on each side, so the two sides can name different pins. Clock uncertainty (30 ps
for setup, 8 ps for hold) is in neither figure.

The models hold the block's derates in their setup and hold checks, but not in their delays (clock to output,
the combinational arc and the clock tree), which come out close to sign-off's figures without derates. A timer
that reads a model applies its own cell derate to those delays. The difference is therefore the interpolated
model less sign-off's derated figure for setup and hold, and less sign-off's figure without derates for every
delay. A positive difference means that the model reads more than sign-off. That is pessimistic for setup,
hold and late delays, and optimistic for hold at the registers that an early output reaches.

Sign-off's port budgets count from the mean clock arrival at the registers, given at the head of each corner,
while a model counts from the clock pin. In the model's terms an input delay of the budget is therefore that
delay plus the mean arrival after the clock edge at the pin.

A figure whose path passes a fakeram, or ends at a fakeram's clock pin, is marked as an estimate, because the
fakerams have only a typical view. Sign-off gives their delays a 10% derate instead of 5%.
"""


def write_table(path, build, build_commit, commit, results, notes):
    title = "Timing models against sign-off"
    lines = [
        title, "=" * len(title), "",
        "The Liberty models of ``attr_interp`` stand here beside sign-off's timing of the same boundary paths on "
        "the final layout, one table for each corner.",
        "",
        f"Build ``{build}``, from the sources at commit {build_commit}. Compared at commit {commit}.",
        "",
    ]
    for view, corner in CORNERS:
        rows, references = results[corner]
        heading = f"{view.capitalize()} model and sign-off at {corner}"
        lines += [heading, "-" * len(heading), ""]
        lines += [
            "The mean clock arrival at the registers lies "
            + " and ".join(f"{number(figure['value'])} ps after the ``{clock}`` pin" for clock, figure in references.items())
            + ".",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - figure (ps)",
            "     - worst pin, model / sign-off",
            "     - lookup point (nearest index)",
            "     - model, nearest index",
            "     - model, interpolated",
            "     - sign-off, derated",
            "     - sign-off, no derates",
            "     - difference",
        ]
        for row in rows:
            digits = 2 if row["kind"] == "capacitance" else 1
            pins = row["model_pin"] or ""
            if row["signoff_pin"] and row["signoff_pin"] != row["model_pin"]:
                pins = f"{pins} / {row['signoff_pin']}"
            label = row["figure"] + (" (estimate)" if row["estimate"] else "")
            lines += [
                f"   * - {label}",
                f"     - ``{pins}``",
                f"     - {index_text(row)}",
                f"     - {number(row['model_nearest'], digits)}",
                f"     - {number(row['model'], digits)}",
                f"     - {number(row['signoff'], digits)}",
                f"     - {number(row['nominal'], digits) if row['kind'] != 'capacitance' else ''}",
                f"     - {number(row['difference'], digits, sign=True)}",
            ]
        lines.append("")
    flagged = [(corner, row) for _, corner in CORNERS for row in results[corner][0]
               if row["difference"] is not None and abs(row["difference"]) > NOTED and row["kind"] != "capacitance"]
    if flagged:
        lines += [f"These rows differ by more than {NOTED:g} ps:", ""]
        for corner, row in flagged:
            lines.append(f"- {corner}, {row['figure']}: {number(row['difference'], 1, sign=True)} ps")
        lines.append("")
    lines += METHOD.splitlines() + [""] + notes
    with open(path, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")


def views_commit(build):
    with open(os.path.join(build, "views", f"{model_name}_slow.lib")) as file:
        match = re.search(r"at commit (\w+)", file.readline())
    return match.group(1) if match else None


def write_figures(path, results):
    columns = ("figure", "kind", "model_pin", "model_nearest", "model", "signoff_pin", "signoff", "nominal",
               "difference", "estimate")
    with open(path, "w") as file:
        file.write("\t".join(("corner",) + columns + ("point", "index")) + "\n")
        for _, corner in CORNERS:
            for row in results[corner][0]:
                values = [number(row[key], 3) if isinstance(row[key], float) else str(row[key]) for key in columns]
                point = " ".join(f"{key}={value:.3f}" for key, value in row["point"].items())
                index = ",".join(f"{value:g}" for value in row["index"])
                file.write("\t".join([corner] + values + [point, index]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder with views/ and signoff/full/")
    parser.add_argument("output", help="folder for the sessions' reports, figures.tsv and table.rst")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--notes", help="reStructuredText to append below the tables")
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run in OUTPUT")
    parser.add_argument("--build-commit", help="the sources' commit, where the models do not name it")
    parser.add_argument("--model-name", default=DESIGN, help="name of the models in views/, such as attr_interp-3.0")
    arguments = parser.parse_args()
    global model_name
    model_name = arguments.model_name
    build = os.path.abspath(arguments.build)
    output = os.path.abspath(arguments.output)

    for view, _ in CORNERS:
        model = os.path.join(build, "views", f"{model_name}_{view}.lib")
        if not os.path.isfile(model):
            raise SystemExit(f"missing {model}")

    # One single-threaded timing session for each corner, side by side
    if not arguments.reuse:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            jobs = [pool.submit(run_session, build, corner, arguments.root, arguments.sdc,
                                os.path.join(output, corner)) for _, corner in CORNERS]
            for job in jobs:
                job.result()

    results = {corner: corner_rows(build, view, os.path.join(output, corner)) for view, corner in CORNERS}
    commit = subprocess.run(["git", "-C", arguments.root, "log", "-1", "--format=%h"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    notes = []
    if arguments.notes:
        with open(arguments.notes) as file:
            notes = file.read().splitlines()
    write_figures(os.path.join(output, "figures.tsv"), results)
    build_commit = views_commit(build) or arguments.build_commit or "unknown"
    write_table(os.path.join(output, "table.rst"), arguments.build.rstrip("/"), build_commit, commit, results,
                notes)
    print(f"wrote {os.path.join(output, 'table.rst')}")


if __name__ == "__main__":
    sys.exit(main())
