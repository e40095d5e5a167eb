#!/usr/bin/env python3
"""Compares a hand-off timing model with the routed block's own timing at the same corner.

Reading the model:  model_compare.py --lib MODEL.lib --block FIGURES --raw FIGURES --sdc BLOCK.sdc
                    [--wrapper-dir DIR] [--report FILE]
The model in a top: model_compare.py --wrapper FIGURES --block FIGURES --raw FIGURES [--report FILE]
"""
import argparse
import os
import re
import sys

# TOLERANCES
# The chip's slack moves one for one with a model's error. A model less strict than the block may differ
# by 1 ps, 0.1% of the clk_smp period: that covers the Liberty's rounding to 0.01 ps and its straight-line
# reading of a delay between two load points of a table, and stays below what the chip's margins resolve.
OPTIMISTIC_PS = 1.0
# A model stricter than the block costs the chip margin, never a failure. The layout tool writes the late
# clock-to-output delays of long output wires up to about 1 ps above the block's own, for a reason we have
# not traced, so 2 ps is allowed on that side.
PESSIMISTIC_PS = 2.0
# A figure that no exception touches reads the same with and without the exceptions, to the print's noise.
SAME_PS = 0.01

# READING POINT
# The model is read where the block was timed: ideal transitions at the ports, since the constraints carry
# no driving cell, and the outputs' set_load. An output's load axis counts the whole net: it starts at the
# pin's own capacitance, its wire inside the block, which a timer adds to the load outside.
PORT_TRANSITION = 0.0


class ParseError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError("line %d: cannot read %r" % (line, text[position:position + 20]))
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(tokens):
    """Returns the file as a group. A statement is NAME : VALUE ; or NAME ( ARGS ) with ; or a body."""
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def expect(word):
        nonlocal position
        if peek() != word:
            found, line = tokens[position] if position < len(tokens) else ("the end", tokens[-1][1])
            raise ParseError("line %d: expected %r, found %r" % (line, word, found))
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and peek() != "}":
            name, line = tokens[position]
            position += 1
            if peek() == ":":
                position += 1
                value = []
                while position < len(tokens) and peek() not in (";", "}", "{"):
                    value.append(unquote(tokens[position][0]))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif peek() == "(":
                position += 1
                args = []
                while position < len(tokens) and peek() not in (")", "{", "}", ";"):
                    if peek() != ",":
                        args.append(unquote(tokens[position][0]))
                    position += 1
                expect(")")
                if peek() == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ParseError("line %d: %r is followed by %r" % (line, name, peek()))

    if not tokens:
        raise ParseError("the file is empty")
    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise ParseError("line %d: unexpected %r" % (tokens[position][1], tokens[position][0]))
    return top


def numbers(args, where):
    values = []
    for arg in args:
        for word in arg.split(","):
            try:
                values.append(float(word))
            except ValueError:
                raise ParseError("%s: %r is no number" % (where, word))
    return values


class Table:
    """A lookup table, with its variables from the template and its own indices where it gives them."""

    def __init__(self, group, templates, where):
        self.where = where
        self.variables = []
        self.indices = []
        template_name = group.name()
        if template_name != "scalar":
            if template_name not in templates:
                raise ParseError("%s: no template %s" % (where, template_name))
            template = templates[template_name]
            for number in (1, 2, 3):
                variable = template.attributes.get("variable_%d" % number)
                if variable is None:
                    break
                if number == 3:
                    raise ParseError("%s: a table of three variables" % where)
                index = group.complex.get("index_%d" % number) or template.complex.get("index_%d" % number)
                if not index:
                    raise ParseError("%s: no index_%d" % (where, number))
                self.variables.append(variable)
                self.indices.append(numbers(index[0], where))
        if "values" not in group.complex:
            raise ParseError("%s: no values" % where)
        rows = group.complex["values"][0]
        if len(self.variables) == 2:
            self.values = [numbers([row], where) for row in rows]
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
                raise ParseError("%s: the values do not fit the indices" % where)
        else:
            self.values = numbers(rows, where)
            if len(self.values) != (len(self.indices[0]) if self.variables else 1):
                raise ParseError("%s: the values do not fit the indices" % where)

    def bracket(self, index, value):
        if value < index[0] - 1e-9 or value > index[-1] + 1e-9:
            raise ParseError("%s: %g lies outside the table (%g to %g)" % (self.where, value, index[0], index[-1]))
        if len(index) == 1:
            return 0, 0.0
        for position in range(len(index) - 1):
            if value <= index[position + 1]:
                low, high = index[position], index[position + 1]
                return position, (value - low) / (high - low)
        return len(index) - 2, 1.0

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ParseError("%s: no reading point for %s" % (self.where, variable))
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            position, weight = self.bracket(self.indices[0], point[self.variables[0]])
            if weight == 0.0:
                return self.values[position]
            return self.values[position] * (1 - weight) + self.values[position + 1] * weight
        row, row_weight = self.bracket(self.indices[0], point[self.variables[0]])
        column, column_weight = self.bracket(self.indices[1], point[self.variables[1]])

        def at(row_position, column_position):
            return self.values[min(row_position, len(self.indices[0]) - 1)][
                min(column_position, len(self.indices[1]) - 1)]

        low = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
        high = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
        return low * (1 - row_weight) + high * row_weight


TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
TRANSITIONS = ("rise_transition", "fall_transition")


def read_model(path):
    """Returns (cell, {pin: {"direction", "capacitance", "bus", "arcs": [(related, type, early, tables)]}})."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(str(error))
    top = parse(tokenize(text))
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        raise ParseError("%s: not one library group" % path)
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError("%s: time unit %s, not 1ps" % (path, library.attributes.get("time_unit")))
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ParseError("%s: load unit %s, not 1 fF" % (path, library.complex.get("capacitive_load_unit")))
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ParseError("%s: %d cells" % (path, len(cells)))
    pins = {}

    def read_pin(group, bus):
        name = group.name()
        where = "%s: pin %s" % (path, name)
        if group.attributes.get("direction") not in ("input", "output"):
            raise ParseError("%s: direction %s" % (where, group.attributes.get("direction")))
        try:
            capacitance = float(group.attributes.get("capacitance", "0"))
        except ValueError:
            raise ParseError("%s: capacitance %r" % (where, group.attributes["capacitance"]))
        arcs = []
        for timing in group.children("timing"):
            if "timing_type" not in timing.attributes:
                raise ParseError("%s: a timing group without timing_type" % where)
            kind = timing.attributes["timing_type"]
            tables = {}
            for table in timing.groups:
                if table.kind in TABLES:
                    tables[table.kind] = Table(table, templates, "%s %s %s" % (where, kind, table.kind))
                elif table.kind not in TRANSITIONS:
                    raise ParseError("%s: group %s in a %s arc" % (where, table.kind, kind))
            arcs.append((timing.attributes.get("related_pin", name), kind, "sdf_cond" in timing.attributes, tables))
        pins[name] = {"direction": group.attributes["direction"], "capacitance": capacitance, "bus": bus,
                      "arcs": arcs}

    for group in cells[0].groups:
        if group.kind == "pin":
            read_pin(group, None)
        elif group.kind == "bus":
            members = group.children("pin")
            if not members or group.children("timing"):
                raise ParseError("%s: bus %s holds no pins or timing of its own" % (path, group.name()))
            for member in members:
                if not member.name().startswith(group.name() + "["):
                    raise ParseError("%s: pin %s in bus %s" % (path, member.name(), group.name()))
                read_pin(member, group.name())
        elif group.kind != "pg_pin":
            raise ParseError("%s: group %s in the cell" % (path, group.kind))
    return cells[0].name(), pins


# FIGURES
def read_figures(path):
    """Returns (title, clocks {port: (name, period)}, ports {port: direction}, arcs {(port, kind, edge): figure})."""
    clocks = {}
    ports = {}
    arcs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(str(error))
    if not lines or lines[0].split()[0] not in ("block", "wrapper"):
        raise ParseError("%s: no title line" % path)
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        where = "%s:%d" % (path, number)
        if len(words) == 5 and words[0] == "clock" and words[3] == "period":
            clocks[words[1]] = (words[2], float(words[4]))
        elif len(words) == 3 and words[0] == "port" and words[2] in ("input", "output"):
            ports[words[1]] = words[2]
        elif len(words) == 5 and words[0] == "arc" and words[4] == "none":
            arcs[(words[1], words[2], words[3])] = None
        elif len(words) == 8 and words[0] == "arc" and words[5] in ("check", "path_delay"):
            try:
                value = float(words[4])
            except ValueError:
                raise ParseError("%s: %r is no number" % (where, words[4]))
            arcs[(words[1], words[2], words[3])] = {"value": value, "type": words[5], "clock": words[7]}
        else:
            raise ParseError("%s: cannot read %r" % (where, line))
    return lines[0], clocks, ports, arcs


def read_settings(path):
    """The constraints' derate of every cell's delay, which the chip applies to the model as to any cell,
    and the load on the outputs."""
    derates = {}
    loads = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(str(error))
    for line in lines:
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match:
            if match.group(1) in derates:
                raise ParseError("%s: two %s cell derates for every cell" % (path, match.group(1)))
            derates[match.group(1)] = float(match.group(2))
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", line)
        if match:
            loads.append(float(match.group(1)))
    if set(derates) != {"early", "late"}:
        raise ParseError("%s: no early and late cell derate for every cell" % path)
    if len(loads) != 1:
        raise ParseError("%s: %d set_load lines for all outputs, not one" % (path, len(loads)))
    return derates, loads[0]


# PORT GROUPS AND FIGURES
GROUPS = (
    ("smp_* in", re.compile(r"smp_(valid|data\[\d+\])$")),
    ("rpt_* in", re.compile(r"rpt_ready$")),
    ("rpt_* out", re.compile(r"rpt_(valid|data\[\d+\])$")),
    ("reg_* in", re.compile(r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])$")),
    ("reg_* out", re.compile(r"reg_(ack|rdata\[\d+\])$")),
    ("rst_*", re.compile(r"rst_\w+_n$")),
    ("scan_*, test_mode", re.compile(r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")),
    ("clocks", re.compile(r"clk_\w+$")),
)

# Figure: (model timing type, table of the rising figure, of the falling one, early arc, derate, later is worse).
KINDS = {
    "setup": ("setup_rising", "rise_constraint", "fall_constraint", False, None, True),
    "hold": ("hold_rising", "rise_constraint", "fall_constraint", False, None, True),
    "co_max": ("rising_edge", "cell_rise", "cell_fall", False, "late", True),
    "co_min": ("rising_edge", "cell_rise", "cell_fall", True, "early", False),
    "latency_max": ("max_clock_tree_path", "cell_rise", "cell_fall", False, "late", True),
    "latency_min": ("min_clock_tree_path", "cell_rise", "cell_fall", False, "early", False),
    "min_period": ("minimum_period", "rise_constraint", "fall_constraint", False, None, True),
    "max_delay": (None, None, None, False, None, False),
}
CLOCK_KINDS = ("latency_max", "latency_min", "min_period")


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def expectations(block_path, raw_path):
    """What the model must give for each figure of the block: a value, or None where the block has no check.

    A figure that the exceptions leave alone is expected as it is. Under set_max_delay the model can only
    give the clocked check without it, and the chip must add the bound; under set_false_path -hold it must
    give no hold arc."""
    title, clocks, ports, block = read_figures(block_path)
    raw_title, raw_clocks, raw_ports, raw = read_figures(raw_path)
    if title.split()[:2] != raw_title.split()[:2] or raw_ports != ports or raw_clocks != clocks:
        raise ParseError("%s and %s are not of one block and corner" % (block_path, raw_path))
    if set(block) != set(raw):
        raise ParseError("%s and %s differ in their figures" % (block_path, raw_path))
    expected = {}
    misses = []
    for key, figure in sorted(block.items()):
        raw_figure = raw[key]
        label = " ".join(key)
        if figure is None and raw_figure is None:
            expected[key] = {"value": None, "exception": None, "clock": None}
        elif figure is None:
            expected[key] = {"value": None, "clock": raw_figure["clock"],
                             "exception": "set_false_path -hold (%.2f ps without it)" % raw_figure["value"]}
        elif figure["type"] == "path_delay":
            if raw_figure is None or raw_figure["type"] != "check":
                misses.append("%s: a set_max_delay path with no clocked check under it" % label)
                continue
            expected[key] = {"value": raw_figure["value"], "clock": raw_figure["clock"],
                             "exception": "set_max_delay, latest arrival at the pin %.2f ps" % figure["value"],
                             "bound": figure["value"]}
        elif raw_figure is None or abs(figure["value"] - raw_figure["value"]) > SAME_PS:
            misses.append("%s: an exception changes this figure in a way this check cannot judge" % label)
        else:
            expected[key] = {"value": figure["value"], "clock": figure["clock"], "exception": None}
    return title, clocks, ports, expected, misses


def model_value(pins, port, kind, edge, related, load, derates):
    """The model's figure, or None where it has no such arc."""
    timing_type, rise_table, fall_table, early, derate, _ = KINDS[kind]
    arcs = [arc for arc in pins[port]["arcs"] if arc[1] == timing_type and arc[2] == early and arc[0] == related]
    if not arcs:
        return None
    if len(arcs) > 1:
        raise ParseError("%s has %d %s arcs of %s" % (port, len(arcs), timing_type, related))
    tables = arcs[0][3]
    table_name = rise_table if edge == "rise" else fall_table
    if table_name not in tables:
        raise ParseError("%s %s arc has no %s" % (port, timing_type, table_name))
    table = tables[table_name]
    if "total_output_net_capacitance" in table.variables:
        first = table.indices[table.variables.index("total_output_net_capacitance")][0]
        if abs(first - pins[port]["capacitance"]) > 1e-3:
            raise ParseError("%s %s arc: the load axis starts at %g fF, not at the pin's %g fF"
                             % (port, timing_type, first, pins[port]["capacitance"]))
    point = {"related_pin_transition": PORT_TRANSITION, "constrained_pin_transition": PORT_TRANSITION,
             "input_net_transition": PORT_TRANSITION,
             "total_output_net_capacitance": load + pins[port]["capacitance"]}
    value = table.lookup(point)
    return value * derates[derate] if derate else value


def judge(label, kind, model, expected, misses):
    """Adds a miss where the model is off the block beyond the tolerance of its side."""
    if expected is None and model is not None:
        misses.append("%s: the model has an arc (%.2f ps) where the block has no check" % (label, model))
    elif expected is not None and model is None:
        misses.append("%s: no arc in the model, the block gives %.2f ps" % (label, expected))
    elif expected is not None:
        difference = model - expected
        stricter = difference > 0 if KINDS[kind][5] else difference < 0
        limit = PESSIMISTIC_PS if stricter else OPTIMISTIC_PS
        if abs(difference) > limit:
            misses.append("%s: model %.2f ps, block %.2f ps, %+.2f ps %s than the block, beyond %.1f ps"
                          % (label, model, expected, difference, "stricter" if stricter else "looser", limit))


def compare_library(lib_path, block_path, raw_path, sdc_path):
    cell, pins = read_model(lib_path)
    derates, load = read_settings(sdc_path)
    title, clocks, ports, expected, misses = expectations(block_path, raw_path)
    block_ports = set(ports) | set(clocks)
    for port in sorted(set(pins) - block_ports):
        misses.append("%s: in the model, not in the block" % port)
    for port in sorted(block_ports - set(pins)):
        misses.append("%s: in the block, not in the model" % port)
    clock_ports = {name: port for port, (name, _) in clocks.items()}
    rows = []
    exceptions = []
    figured = set()
    for key, entry in sorted(expected.items()):
        port, kind, edge = key
        if port not in pins:
            continue
        # The model relates a port's arcs to the clock's pin, and a clock pin's own arcs to itself.
        related = port if kind in CLOCK_KINDS else clock_ports.get(entry["clock"])
        if entry["clock"] and not related:
            raise ParseError("%s: no pin of clock %s" % (" ".join(key), entry["clock"]))
        model = model_value(pins, port, kind, edge, related, load, derates)
        rows.append((port, kind, edge, model, entry["value"]))
        figured.add((port, KINDS[kind][0], KINDS[kind][3], related))
        if entry["exception"]:
            exceptions.append((port, kind, edge, entry, model))
        judge(" ".join(key), kind, model, entry["value"], misses)
    for port, pin in sorted(pins.items()):
        for related, timing_type, early, _ in pin["arcs"]:
            if timing_type != "min_pulse_width" and (port, timing_type, early, related) not in figured:
                misses.append("%s: model arc %s%s of %s, which the block gives no figure for"
                              % (port, timing_type, " (early)" if early else "", related))
    for port in ports:
        if group_of(port) is None:
            misses.append("%s: in no port group" % port)
    return cell, title, pins, clocks, derates, load, expected, rows, exceptions, misses


def chip_constraints(exceptions):
    """The bounds the chip must add on the model's pins, one line each: set_max_delay with the pin's
    clocked setup arc counted back in, since the chip's timer subtracts that arc from the bound, and
    set_false_path -hold."""
    bounds = {}
    holds = set()
    for port, kind, edge, entry, model in exceptions:
        if kind == "setup" and "bound" in entry:
            if model is None:
                continue
            bound = entry["bound"] + model
            bounds[port] = min(bounds.get(port, bound), bound)
        elif kind == "hold":
            holds.add(port)
    lines = []
    for port in sorted(set(bounds) | holds):
        if port in bounds:
            lines.append(("max", port, bounds[port]))
        if port in holds:
            lines.append(("hold", port, None))
    return lines


def write_wrapper(directory, cell, pins, clocks, derates, expected, load, constraints):
    """A top of the model's ports with the model inside, and the chip's constraints of it."""
    os.makedirs(directory, exist_ok=True)
    buses = {}
    for name, pin in pins.items():
        if pin["bus"]:
            bits = buses.setdefault(pin["bus"], {"direction": pin["direction"], "bits": []})
            bits["bits"].append(int(name[len(pin["bus"]) + 1:-1]))
    declarations = []
    connections = []
    for name, pin in sorted(pins.items()):
        if not pin["bus"]:
            declarations.append("  %s %s;" % (pin["direction"], name))
            connections.append("    .%s(%s)" % (name, name))
    for name, bus in sorted(buses.items()):
        bits = sorted(bus["bits"])
        if bits != list(range(bits[0], bits[-1] + 1)):
            raise ParseError("bus %s has gaps" % name)
        declarations.append("  %s [%d:%d] %s;" % (bus["direction"], bits[-1], bits[0], name))
        connections.append("    .%s(%s)" % (name, name))
    names = [name for name, pin in sorted(pins.items()) if not pin["bus"]] + sorted(buses)
    with open(os.path.join(directory, "wrapper.v"), "w") as handle:
        handle.write("module %s_wrapper (%s);\n" % (cell, ", ".join(names)))
        handle.write("\n".join(declarations) + "\n")
        handle.write("  %s u_block (\n%s\n  );\n" % (cell, ",\n".join(connections)))
        handle.write("endmodule\n")

    lines = []
    for port, (clock, period) in sorted(clocks.items()):
        lines.append("create_clock -name %s -period %g [get_ports %s]" % (clock, period, port))
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_timing_derate -early %g -cell_delay" % derates["early"])
    lines.append("set_timing_derate -late %g -cell_delay" % derates["late"])
    lines.append("set_load %g [all_outputs]" % load)
    delays = {}
    for (port, kind, edge), entry in sorted(expected.items()):
        if port in clocks or entry["clock"] in (None, "-"):
            continue
        delays.setdefault(port, set()).add(entry["clock"])
    for port, port_clocks in sorted(delays.items()):
        if len(port_clocks) != 1:
            raise ParseError("%s is timed by %s" % (port, ", ".join(sorted(port_clocks))))
        command = "set_input_delay" if pins[port]["direction"] == "input" else "set_output_delay"
        lines.append("%s -clock %s 0 [get_ports {%s}]" % (command, port_clocks.pop(), port))
    for kind, port, bound in constraints:
        if kind == "max":
            lines.append("set_max_delay %.2f -ignore_clock_latency -to [get_pins {u_block/%s}]" % (bound, port))
        else:
            lines.append("set_false_path -hold -to [get_pins {u_block/%s}]" % port)
    with open(os.path.join(directory, "chip.sdc"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare_wrapper(wrapper_path, block_path, raw_path):
    """The model as the chip's timer sees it, with the chip's constraints, against the block."""
    title, clocks, ports, expected, misses = expectations(block_path, raw_path)
    _, wrapper_clocks, wrapper_ports, wrapper = read_figures(wrapper_path)
    if wrapper_ports != ports or wrapper_clocks != clocks:
        raise ParseError("%s does not have the block's ports and clocks" % wrapper_path)
    rows = []
    exceptions = []
    for key, entry in sorted(expected.items()):
        port, kind, edge = key
        if kind in CLOCK_KINDS:
            continue
        if key not in wrapper:
            raise ParseError("%s: no figure in %s" % (" ".join(key), wrapper_path))
        figure = wrapper[key]
        value = entry.get("bound", entry["value"])
        if figure is not None and figure["type"] != ("path_delay" if "bound" in entry else "check"):
            misses.append("%s: a %s figure in the top, where the block has %s"
                          % (" ".join(key), figure["type"], "set_max_delay" if "bound" in entry else "a check"))
            continue
        model = figure["value"] if figure else None
        shown_kind = "max_delay" if "bound" in entry else kind
        rows.append((port, shown_kind, edge, model, value))
        if entry["exception"]:
            exceptions.append((port, kind, edge, entry, model))
        judge(" ".join(key), shown_kind, model, value, misses)
    return title, rows, exceptions, misses


def summary_lines(rows):
    """Per port group and figure: the worst model value, the block's value there, the largest difference."""
    table = {}
    for port, kind, edge, model, block in rows:
        entry = table.setdefault((group_of(port) or "other", kind), {"ports": set(), "arcs": 0, "worst": None,
                                                                      "largest": None})
        entry["ports"].add(port)
        if model is None or block is None:
            continue
        entry["arcs"] += 1
        later = KINDS[kind][5]
        if entry["worst"] is None or (model > entry["worst"][0] if later else model < entry["worst"][0]):
            entry["worst"] = (model, block)
        if entry["largest"] is None or abs(model - block) > abs(entry["largest"][0]):
            entry["largest"] = (model - block, port, edge)
    lines = ["%-18s %-12s %5s %5s %9s %9s %8s  %s" % ("group", "figure", "ports", "arcs", "model", "block",
                                                    "largest", "at")]
    for name, _ in GROUPS:
        for kind in KINDS:
            entry = table.get((name, kind))
            if not entry:
                continue
            if entry["worst"] is None:
                lines.append("%-18s %-12s %5d %5d %9s %9s" % (name, kind, len(entry["ports"]), 0, "none", "none"))
                continue
            difference, port, edge = entry["largest"]
            lines.append("%-18s %-12s %5d %5d %9.2f %9.2f %+8.2f  %s %s" % (
                name, kind, len(entry["ports"]), entry["arcs"], entry["worst"][0], entry["worst"][1], difference,
                port, edge))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", help="the model, read as Liberty")
    parser.add_argument("--wrapper", help="figures of the model in a top with the chip's constraints")
    parser.add_argument("--block", required=True, help="figures of the block with its exceptions")
    parser.add_argument("--raw", required=True, help="figures of the block without its exceptions")
    parser.add_argument("--sdc", help="the block's constraints, for the cell derates and the outputs' load")
    parser.add_argument("--wrapper-dir", help="where to write the top and the chip's constraints")
    parser.add_argument("--report")
    options = parser.parse_args()
    if bool(options.lib) == bool(options.wrapper) or (options.lib and not options.sdc):
        parser.error("give --lib with --sdc, or --wrapper")

    lines = []
    try:
        if options.lib:
            cell, title, pins, clocks, derates, load, expected, rows, exceptions, misses = compare_library(
                options.lib, options.block, options.raw, options.sdc)
            constraints = chip_constraints(exceptions)
            if options.wrapper_dir:
                write_wrapper(options.wrapper_dir, cell, pins, clocks, derates, expected, load, constraints)
            lines.append("model compare: %s against %s; ports at %g ps, outputs at %g fF, delays derated %g/%g"
                         % (options.lib, title, PORT_TRANSITION, load, derates["early"], derates["late"]))
        else:
            title, rows, exceptions, misses = compare_wrapper(options.wrapper, options.block, options.raw)
            constraints = []
            lines.append("model compare: the model in a top (%s) against %s" % (options.wrapper, title))
    except ParseError as error:
        print("model compare: cannot run: %s" % error)
        sys.exit(1)

    lines.extend(summary_lines(rows))
    touched = sorted({port for port, _, _, _, _ in exceptions})
    figures = len({(port, kind, edge) for port, kind, edge, _, _ in rows})
    lines.append("exceptions touch %d of %d figures, on %s" % (len(exceptions), figures, ", ".join(touched) or "none"))
    for port, kind, edge, entry, model in exceptions:
        shown = "no arc" if model is None else "%.2f ps" % model
        lines.append("exception: %s %s %s: %s; model %s" % (port, kind, edge, entry["exception"], shown))
    for kind, port, bound in constraints:
        if kind == "max":
            lines.append("chip constraint: set_max_delay %.2f -ignore_clock_latency -to <instance>/%s" % (bound, port))
        else:
            lines.append("chip constraint: set_false_path -hold -to <instance>/%s" % port)
    for miss in misses:
        lines.append("MISS %s" % miss)
    lines.append("model compare: %s (%d figures, %d misses)" % ("FAIL" if misses else "PASS", len(rows), len(misses)))
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
