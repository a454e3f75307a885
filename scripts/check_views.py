#!/usr/bin/env python3
"""Checks of the hand-off views, read as the chip's integration reads them.

Reads the views that `make views` writes (flow/views.mk) and checks:

- every view is there: GDS, LEF abstract, netlist, SPEF and Liberty at each corner, SDC of each mode;
- LEF: every signal pin lies on the edge and layer that doc/integration.rst gives its group
  (fill_* and req_* south on M5, res_* north on M5, apb_*, clocks, resets and test ports west on
  M4, clk at the south-west corner), the supply pins have straps on M8 and on M9, an OBS section
  exists, and no pin lies under an obstruction of its own layer;
- Liberty: each corner's operating point, the insertion delay of each clock pin, and the setup,
  hold and clock-to-output figures of every port against the budgets of the functional SDC;
- SDC: each mode's file is read whole, with its mode's case analysis and a budget on every port;
- netlist: the view is the final database's netlist (sha256), and its ports are the LEF's and
  the Liberty's;
- SPEF: header, units and one *END for every *D_NET; GDS: a whole stream (HEADER to ENDLIB).

Port budgets count from the clock's mean arrival at the block's registers (the SDC's
-reference_pin is the register nearest that mean), while Liberty counts from the clock pin. Each
model's comment gives that mean arrival L for each clock (flow/tcl/views.tcl), and it must lie
within the insertion delay that the model gives the clock pin (min_clock_tree_path to
max_clock_tree_path, rising). With the clock's uncertainty from the SDC:

  input setup   T_capture - uncertainty - setup - (T_launch + L + input delay max)
  input hold    (T_launch + L + input delay min) - (T_capture - T + uncertainty + hold)
  output setup  (T_capture + L - output delay max - uncertainty) - (T_launch + clock-to-output max)
  output hold   (T_launch + clock-to-output min) - (T_capture - T + L - output delay min + uncertainty)

A negative slack fails. The report also gives each group's worst slack with L anywhere within the
insertion delay, for a chip that balances its clock to another point of the tree; that figure
does not fail the check. The block's own timing also derates the reference register's and the
capturing register's clock paths early and late, which this reading of the model does not, so its
slacks are larger than the block's own on the same paths.

Clock-to-output is read at the port's set_load. Constraint tables give their largest value.

A missing file, a line that the parsers do not know, a missing section or a negative figure fails
the check. Standard library only.
"""

import argparse
import bisect
import hashlib
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase


CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Operating point of each corner's model (the kit's SS and FF libraries)
CORNER_POINTS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}

# Pin placement (doc/integration.rst, flow/tcl/pin_place.tcl): patterns, edge, layer
PIN_RULES = (
    (("clk", "pclk", "rst_n", "presetn"), "west", "M4"),
    (("apb_*",), "west", "M4"),
    (("scan_*", "test_mode"), "west", "M4"),
    (("fill_*", "req_*"), "south", "M5"),
    (("res_*",), "north", "M5"),
)
# clk enters at the south-west corner, on the last M4 track at or below y = 4 um.
CORNER_CLOCK = "clk"
CORNER_CLOCK_MAX_Y = 4.0
CLOCK_PORTS = ("clk", "pclk")
SUPPLY_LAYERS = ("M8", "M9")

# Case analysis of each mode (doc/integration.rst: both 0 in functional mode, both 1 in shift)
MODE_CASES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1", "test_mode": "1"},
}
# The mode whose budgets the timing models are checked against
BUDGET_MODE = "func"
# How the timing models' comment begins (flow/tcl/views.tcl): then "CLOCK N ps" for each clock
ARRIVAL_COMMENT = "Port budgets count from the mean clock arrival at the registers: "


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.problems = []

    def section(self, title):
        self.lines.append("")
        self.lines.append(title)

    def say(self, text):
        self.lines.append("  " + text)

    def fail(self, text):
        self.problems.append(text)
        self.lines.append("  FAIL " + text)

    def check(self, ok, text):
        if ok:
            self.say("ok   " + text)
        else:
            self.fail(text)
        return ok


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.macro = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}        # name -> {"direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}
        self.obs = []         # (layer, x0, y0, x1, y1)
        self.has_obs = False
        self.units = None


def _floats(values, where):
    try:
        return [float(v) for v in values]
    except ValueError:
        raise ParseError(f"{where}: not a number in {' '.join(values)}")


def parse_lef(path):
    """The subset of LEF 5.8 that an abstract of one block uses; any other line is an error."""
    lef = Lef()
    context = ["top"]
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{os.path.basename(path)}:{number}"
            words = line.split()
            state = context[-1]
            if state == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if line == "UNITS":
                    context.append("units")
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    if lef.macro is not None:
                        raise ParseError(f"{where}: a second MACRO")
                    lef.macro = words[1]
                    context.append("macro")
                    continue
                if line == "END LIBRARY":
                    context.append("end")
                    continue
            elif state == "units":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                    lef.units = _floats(words[2:3], where)[0]
                    continue
                if line == "END UNITS":
                    context.pop()
                    continue
            elif state == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                    continue
                if words[0] == "ORIGIN" and len(words) == 4 and words[3] == ";":
                    lef.origin = tuple(_floats(words[1:3], where))
                    continue
                if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    lef.size = tuple(_floats([words[1], words[3]], where))
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in lef.pins:
                        raise ParseError(f"{where}: pin {pin} given twice")
                    lef.pins[pin] = {"direction": None, "use": None, "shapes": []}
                    context.append("pin")
                    continue
                if line == "OBS":
                    lef.has_obs = True
                    layer = None
                    context.append("obs")
                    continue
                if words == ["END", lef.macro]:
                    context.pop()
                    continue
            elif state == "pin":
                if words[0] == "DIRECTION" and len(words) == 3 and words[2] == ";":
                    lef.pins[pin]["direction"] = words[1]
                    continue
                if words[0] == "USE" and len(words) == 3 and words[2] == ";":
                    lef.pins[pin]["use"] = words[1]
                    continue
                if words[0] == "SHAPE" and words[-1] == ";":
                    continue
                if line == "PORT":
                    layer = None
                    context.append("port")
                    continue
                if words == ["END", pin]:
                    context.pop()
                    continue
            elif state in ("port", "obs"):
                if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                    continue
                if words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                    if layer is None:
                        raise ParseError(f"{where}: RECT before LAYER")
                    x0, y0, x1, y1 = _floats(words[1:5], where)
                    shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if state == "port":
                        lef.pins[pin]["shapes"].append(shape)
                    else:
                        lef.obs.append(shape)
                    continue
                if line == "END":
                    context.pop()
                    continue
            raise ParseError(f"{where}: unparsed line: {line}")
    if context != ["top", "end"]:
        raise ParseError(f"{os.path.basename(path)}: ends inside {context[-1]}, without END LIBRARY")
    if lef.macro is None or lef.size is None:
        raise ParseError(f"{os.path.basename(path)}: no MACRO with a SIZE")
    return lef


def pin_edges(shapes, width, height, tolerance=1e-6):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if abs(x0) <= tolerance:
            edges.add("west")
        if abs(x1 - width) <= tolerance:
            edges.add("east")
        if abs(y0) <= tolerance:
            edges.add("south")
        if abs(y1 - height) <= tolerance:
            edges.add("north")
    return edges


def port_group(name):
    base = name.split("[", 1)[0]
    for patterns, edge, layer in PIN_RULES:
        if any(fnmatchcase(name, p) or fnmatchcase(base, p) for p in patterns):
            return patterns, edge, layer
    return None


def overlap_area(a, b):
    dx = min(a[3], b[3]) - max(a[1], b[1])
    dy = min(a[4], b[4]) - max(a[2], b[2])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def check_lef(report, lef, netlist_ports):
    report.section(f"LEF abstract: macro {lef.macro}, {lef.size[0]:g} x {lef.size[1]:g} um, "
                   f"{len(lef.pins)} pins")
    width, height = lef.size
    report.check(lef.origin == (0.0, 0.0), f"origin at 0 0 (read {lef.origin[0]:g} {lef.origin[1]:g})")

    signal = {n: p for n, p in lef.pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in lef.pins.items() if p["use"] in ("POWER", "GROUND")}

    # Placement rules
    groups = {}
    misplaced = []
    for name in sorted(signal):
        pin = signal[name]
        rule = port_group(name)
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        if rule is None:
            misplaced.append(f"{name} has no placement rule")
            continue
        patterns, edge, layer = rule
        edges = pin_edges(pin["shapes"], width, height)
        layers = {s[0] for s in pin["shapes"]}
        if edges != {edge}:
            misplaced.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {edge}")
        if layers != {layer}:
            misplaced.append(f"{name} on {'/'.join(sorted(layers))}, not {layer}")
        key = " ".join(patterns)
        entry = groups.setdefault(key, {"edge": edge, "layer": layer, "count": 0, "low": None, "high": None})
        entry["count"] += 1
        for _, x0, y0, x1, y1 in pin["shapes"]:
            along = (y0, y1) if edge in ("west", "east") else (x0, x1)
            entry["low"] = along[0] if entry["low"] is None else min(entry["low"], along[0])
            entry["high"] = along[1] if entry["high"] is None else max(entry["high"], along[1])
    for key, entry in groups.items():
        axis = "y" if entry["edge"] in ("west", "east") else "x"
        report.say(f"{key}: {entry['count']} pins, {entry['edge']} edge, {entry['layer']}, "
                   f"{axis} {entry['low']:.3f} to {entry['high']:.3f} um")
    for patterns, _, _ in PIN_RULES:
        if " ".join(patterns) not in groups:
            misplaced.append(f"no pin of {' '.join(patterns)}")
    for text in misplaced:
        report.fail(text)
    if not misplaced:
        report.say("ok   every signal pin on its edge and layer; none on the east edge")

    # The core clock at the south-west corner
    clock = signal.get(CORNER_CLOCK)
    if clock is None or not clock["shapes"]:
        report.fail(f"no pin {CORNER_CLOCK}")
    else:
        x0 = min(s[1] for s in clock["shapes"])
        x1 = max(s[3] for s in clock["shapes"])
        y0 = min(s[2] for s in clock["shapes"])
        y1 = max(s[4] for s in clock["shapes"])
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        report.check("west" in pin_edges(clock["shapes"], width, height) and centre[1] <= CORNER_CLOCK_MAX_Y,
                     f"{CORNER_CLOCK} at the south-west corner: centre {centre[0]:.3f} {centre[1]:.3f} um on the "
                     f"west edge, at most {CORNER_CLOCK_MAX_Y:g} um above the south edge")
    for name in CLOCK_PORTS:
        if name in signal:
            report.check(signal[name]["use"] == "CLOCK", f"{name} USE CLOCK (read {signal[name]['use']})")

    # Supply pins
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = supply.get(name)
        if pin is None or pin["use"] != use:
            report.fail(f"no {name} pin with USE {use}")
            continue
        counts = {layer: sum(1 for s in pin["shapes"] if s[0] == layer) for layer in SUPPLY_LAYERS}
        for layer in SUPPLY_LAYERS:
            report.check(counts[layer] > 0, f"{name} ({use}) has {counts[layer]} straps on {layer}")
    others = sorted(set(supply) - {"VDD", "VSS"})
    if others:
        report.fail(f"supply pins other than VDD and VSS: {' '.join(others)}")

    # Obstructions
    if not lef.has_obs or not lef.obs:
        report.fail("no OBS section, or an empty one")
    else:
        layers = {}
        for shape in lef.obs:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
        report.say("OBS: " + ", ".join(f"{layer} {count}" for layer, count in layers.items()) + " rectangles")
        pin_layers = sorted({s[0] for p in lef.pins.values() for s in p["shapes"]})
        for layer in pin_layers:
            report.check(layer in layers, f"OBS on {layer}, a pin layer")
        covered = []
        by_layer = {}
        for shape in lef.obs:
            by_layer.setdefault(shape[0], []).append(shape)
        for name, pin in lef.pins.items():
            for shape in pin["shapes"]:
                if any(overlap_area(shape, o) > 0 for o in by_layer.get(shape[0], [])):
                    covered.append(name)
                    break
        report.check(not covered, "no pin under an obstruction of its layer"
                     + (f" (covered: {' '.join(sorted(covered)[:8])}{' ...' if len(covered) > 8 else ''})" if covered else ""))

    # Pins against the netlist's ports
    if netlist_ports is not None:
        lef_names = set(signal)
        missing = sorted(set(netlist_ports) - lef_names)
        extra = sorted(lef_names - set(netlist_ports))
        report.check(not missing and not extra,
                     f"LEF signal pins are the netlist's {len(netlist_ports)} ports"
                     + (f" (missing {' '.join(missing[:8])}; extra {' '.join(extra[:8])})" if missing or extra else ""))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


_LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def _lib_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = _LIB_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{os.path.basename(path)}:{line}: unreadable text")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def _unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse_liberty(path):
    """Liberty's group, simple and complex attribute syntax; any other text is an error."""
    with open(path) as handle:
        tokens = _lib_tokens(handle.read(), path)
    name = os.path.basename(path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            got = tokens[index] if index < len(tokens) else ("end of file", tokens[-1][1] if tokens else 0)
            raise ParseError(f"{name}:{got[1]}: expected '{value}', read '{got[0]}'")
        index += 1

    def statement(parent):
        nonlocal index
        word, line = tokens[index]
        if word in "(){}:;,":
            raise ParseError(f"{name}:{line}: unparsed text at '{word}'")
        index += 1
        if index >= len(tokens):
            raise ParseError(f"{name}:{line}: file ends after '{word}'")
        if tokens[index][0] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index][0] not in (";", "}"):
                value.append(_unquote(tokens[index][0]))
                index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            if not value:
                raise ParseError(f"{name}:{line}: attribute {word} has no value")
            parent.attrs[word] = " ".join(value)
            return
        expect("(")
        args = []
        while index < len(tokens) and tokens[index][0] != ")":
            token = tokens[index][0]
            if token != ",":
                args.append(_unquote(token))
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(word, args, line)
            while index < len(tokens) and tokens[index][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            parent.complex.setdefault(word, []).append(args)

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1 or root.attrs or root.complex or len(root.groups) != 1:
        raise ParseError(f"{name}: not one library group")
    return libraries[0]


def _numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


def table_values(table, templates):
    """(variables, indices, values) of a table group; values is a list of rows."""
    template = templates.get(table.name(), {}) if table.name() != "scalar" else {}
    variables = [template.get(f"variable_{i}") for i in (1, 2, 3) if template.get(f"variable_{i}")]
    indices = []
    for i in range(1, len(variables) + 1):
        own = table.complex.get(f"index_{i}")
        source = own[0] if own else template.get(f"index_{i}")
        if source is None:
            raise ParseError(f"table at line {table.line} has no index_{i}")
        indices.append(_numbers(" ".join(source)))
    rows = table.complex.get("values")
    if not rows:
        raise ParseError(f"table {table.kind} at line {table.line} has no values")
    values = [_numbers(row) for row in rows[0]]
    return variables, indices, values


def _interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    i = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
    x0, x1, y0, y1 = xs[i - 1], xs[i], ys[i - 1], ys[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def table_at_load(table, templates, load, pick):
    """The table's value at the load, over every other index the largest (pick=max) or smallest."""
    variables, indices, values = table_values(table, templates)
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        if variables[0] == "total_output_net_capacitance":
            return _interpolate(indices[0], values[0], load)
        return pick(values[0])
    if len(variables) == 2:
        if variables[0] == "total_output_net_capacitance":
            column = [_interpolate(indices[0], [row[j] for row in values], load) for j in range(len(indices[1]))]
            return pick(column)
        if variables[1] == "total_output_net_capacitance":
            return pick(_interpolate(indices[1], row, load) for row in values)
        return pick(v for row in values for v in row)
    raise ParseError(f"table at line {table.line} has {len(variables)} indices")


class LibertyModel:
    def __init__(self, library):
        self.library = library
        self.templates = {}
        for template in library.find("lu_table_template"):
            entry = dict(template.attrs)
            for key, value in template.complex.items():
                entry[key] = value[0]
            self.templates[template.name()] = entry
        cells = library.find("cell")
        if len(cells) != 1:
            raise ParseError(f"library {library.name()} has {len(cells)} cells, not one")
        self.cell = cells[0]
        self.supplies = {pin.name(): pin.attrs.get("pg_type") for pin in self.cell.find("pg_pin")}
        self.voltages = {args[0]: float(args[1]) for args in library.complex.get("voltage_map", []) if len(args) == 2}
        self.arrivals = {}
        comment = library.attrs.get("comment", "")
        if comment.startswith(ARRIVAL_COMMENT):
            for clock, value in re.findall(r"(\S+) (-?[0-9.]+) ps", comment[len(ARRIVAL_COMMENT):]):
                self.arrivals[clock] = float(value)
        self.pins = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.name()] = pin
        for bus in self.cell.find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.name()] = pin

    def timings(self, pin):
        return self.pins[pin].find("timing")

    def insertion(self, clock):
        """(smallest, largest) rising insertion delay of the clock pin, and all four figures."""
        found = {}
        for timing in self.timings(clock):
            kind = timing.attrs.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        found[(kind, table.kind)] = table_at_load(table, self.templates, 0.0, max)
        if ("min_clock_tree_path", "cell_rise") not in found or ("max_clock_tree_path", "cell_rise") not in found:
            return None
        return found


# ----------------------------------------------------------------------------
# SDC (as write_sdc writes it)
# ----------------------------------------------------------------------------

def tcl_words(text, where):
    """Words of one Tcl command: braces and brackets nest, quotes group."""
    words = []
    i = 0
    n = len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        start = i
        depth = {"{": 0, "[": 0}
        if text[i] == '"':
            i += 1
            while i < n and text[i] != '"':
                i += 2 if text[i] == "\\" else 1
            if i >= n:
                raise ParseError(f"{where}: open quote")
            i += 1
        else:
            while i < n and (not text[i].isspace() or depth["{"] or depth["["]):
                c = text[i]
                if c in "{[":
                    depth[c] += 1
                elif c == "}":
                    depth["{"] -= 1
                elif c == "]":
                    depth["["] -= 1
                if depth["{"] < 0 or depth["["] < 0:
                    raise ParseError(f"{where}: unbalanced {c}")
                i += 1
            if depth["{"] or depth["["]:
                raise ParseError(f"{where}: unbalanced braces or brackets")
        words.append(text[start:i])
    return words


def sdc_objects(word, where):
    """[get_ports {a b}], [get_clocks {c}], [list [...] ...] or a bare name: a list of (kind, name)."""
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_words(word[1:-1], where)
        if not inner:
            raise ParseError(f"{where}: empty command {word}")
        command = inner[0]
        if command == "list":
            found = []
            for item in inner[1:]:
                found.extend(sdc_objects(item, where))
            return found
        kinds = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin",
                 "get_lib_cells": "lib_cell", "get_cells": "cell", "get_nets": "net"}
        if command not in kinds:
            raise ParseError(f"{where}: unparsed object command {command}")
        names = []
        for item in inner[1:]:
            if item.startswith("-"):
                raise ParseError(f"{where}: unparsed option {item} of {command}")
            names.extend(item[1:-1].split() if item.startswith("{") else [item])
        return [(kinds[command], name) for name in names]
    if word.startswith("{") and word.endswith("}"):
        return [("name", name) for name in word[1:-1].split()]
    return [("name", word)]


def _number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{where}: '{word}' is not a number")


class Sdc:
    def __init__(self):
        self.clocks = {}        # name -> {"period", "waveform", "sources"}
        self.uncertainty = {}   # (clock, "setup"|"hold") -> value
        self.input_delays = {}  # port -> list of {"clock", "min"|"max", "value", "fall", "reference"}
        self.output_delays = {}
        self.loads = {}
        self.cases = {}
        self.false_from = []    # (setup|hold|both, [objects]) with no -to
        self.max_delay_from = []
        self.commands = {}


SDC_IGNORED = {"current_design", "set_propagated_clock", "set_timing_derate", "set_driving_cell",
               "set_units"}


def parse_sdc(path):
    sdc = Sdc()
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    statements = []
    buffer = ""
    first = 0
    for number, raw in enumerate(lines, 1):
        if not buffer:
            first = number
        if raw.endswith("\\"):
            buffer += raw[:-1] + " "
            continue
        buffer += raw
        stripped = buffer.strip()
        buffer = ""
        if stripped and not stripped.startswith("#"):
            statements.append((first, stripped))
    if buffer.strip():
        raise ParseError(f"{os.path.basename(path)}: ends in a continued line")

    for number, statement in statements:
        where = f"{os.path.basename(path)}:{number}"
        words = tcl_words(statement, where)
        command = words[0]
        sdc.commands[command] = sdc.commands.get(command, 0) + 1
        if command in SDC_IGNORED:
            continue
        options, flags, positional = {}, set(), []
        i = 1
        takes_value = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-from", "-to",
                       "-through"}
        while i < len(words):
            word = words[i]
            if word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
                if command == "set_clock_uncertainty" and word in ("-setup", "-hold"):
                    options[word] = words[i + 1]
                    i += 2
                    continue
                if word in ("-setup", "-hold"):
                    flags.add(word)
                    i += 1
                    continue
                if word in takes_value:
                    if i + 1 >= len(words):
                        raise ParseError(f"{where}: {word} has no value")
                    options[word] = words[i + 1]
                    i += 2
                    continue
                flags.add(word)
                i += 1
                continue
            positional.append(word)
            i += 1

        if command == "create_clock":
            if "-name" not in options or "-period" not in options or len(positional) != 1:
                raise ParseError(f"{where}: unparsed create_clock")
            period = _number(options["-period"], where)
            waveform = [0.0, period / 2]
            if "-waveform" in options:
                waveform = [_number(w, where) for w in options["-waveform"].strip("{}").split()]
            sdc.clocks[options["-name"]] = {"period": period, "waveform": waveform,
                                            "sources": [n for _, n in sdc_objects(positional[0], where)]}
        elif command == "set_clock_uncertainty":
            if len(positional) != 1 or not ({"-setup", "-hold"} & set(options)):
                raise ParseError(f"{where}: unparsed set_clock_uncertainty")
            for side in ("-setup", "-hold"):
                if side in options:
                    for _, clock in sdc_objects(positional[0], where):
                        sdc.uncertainty[(clock, side[1:])] = _number(options[side], where)
        elif command in ("set_input_delay", "set_output_delay"):
            if len(positional) != 2 or "-clock" not in options:
                raise ParseError(f"{where}: unparsed {command}")
            value = _number(positional[0], where)
            clocks = [n for _, n in sdc_objects(options["-clock"], where)]
            sides = [s for s in ("min", "max") if f"-{s}" in flags] or ["min", "max"]
            target = sdc.input_delays if command == "set_input_delay" else sdc.output_delays
            for _, port in sdc_objects(positional[1], where):
                for side in sides:
                    target.setdefault(port, []).append({
                        "clock": clocks[0], "side": side, "value": value,
                        "fall": "-clock_fall" in flags, "reference": options.get("-reference_pin")})
            unknown = flags - {"-min", "-max", "-add_delay", "-clock_fall", "-network_latency_included",
                               "-source_latency_included"}
            if unknown:
                raise ParseError(f"{where}: unparsed option {' '.join(sorted(unknown))}")
        elif command == "set_load":
            if len(positional) != 2 or flags - {"-pin_load", "-min", "-max"}:
                raise ParseError(f"{where}: unparsed set_load")
            value = _number(positional[0], where)
            for _, port in sdc_objects(positional[1], where):
                sdc.loads[port] = value
        elif command == "set_case_analysis":
            if len(positional) != 2:
                raise ParseError(f"{where}: unparsed set_case_analysis")
            for _, port in sdc_objects(positional[1], where):
                sdc.cases[port] = positional[0]
        elif command in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            if command == "set_false_path" and positional:
                raise ParseError(f"{where}: unparsed set_false_path")
            if command != "set_false_path" and len(positional) != 1:
                raise ParseError(f"{where}: unparsed {command}")
            if command in ("set_min_delay", "set_multicycle_path"):
                raise ParseError(f"{where}: {command} is not read by this check")
            if "-from" in options and "-to" not in options and "-through" not in options:
                objects = sdc_objects(options["-from"], where)
                if command == "set_false_path":
                    side = "setup" if "-setup" in flags else "hold" if "-hold" in flags else "both"
                    sdc.false_from.append((side, objects))
                else:
                    sdc.max_delay_from.append((_number(positional[0], where), objects))
        else:
            raise ParseError(f"{where}: unparsed command {command}")
    if not sdc.clocks:
        raise ParseError(f"{os.path.basename(path)}: no clock")
    return sdc


def check_sdc(report, mode, sdc, ports):
    report.section(f"SDC {mode}: " + ", ".join(
        f"{name} {clock['period']:g} ps on {' '.join(clock['sources'])}" for name, clock in sdc.clocks.items()))
    for port, value in MODE_CASES[mode].items():
        report.check(sdc.cases.get(port) == value,
                     f"case analysis {port} = {value} (read {sdc.cases.get(port, 'none')})")
    for clock in sdc.clocks:
        for side in ("setup", "hold"):
            if (clock, side) not in sdc.uncertainty:
                report.fail(f"clock {clock} has no {side} uncertainty")
    if ports is None:
        return
    sources = {s for clock in sdc.clocks.values() for s in clock["sources"]}
    unbudgeted = []
    for name, direction in sorted(ports.items()):
        if name in sources or name in sdc.cases or direction == "inout":
            continue
        delays = sdc.input_delays if direction == "input" else sdc.output_delays
        sides = {d["side"] for d in delays.get(name, [])}
        if sides != {"min", "max"}:
            unbudgeted.append(name)
    report.check(not unbudgeted, f"every port that is no clock and no constant has a min and a max "
                 f"budget ({len(sdc.input_delays)} inputs, {len(sdc.output_delays)} outputs)"
                 + (f"; not: {' '.join(unbudgeted[:8])}" if unbudgeted else ""))
    reset_bounds = [f"{' '.join(n for _, n in objects)} at most {value:g} ps" for value, objects in sdc.max_delay_from]
    if reset_bounds:
        report.say("max delay from ports: " + "; ".join(reset_bounds))


# ----------------------------------------------------------------------------
# Port timing of the models against the budgets
# ----------------------------------------------------------------------------

def _matches(objects, port):
    return any(kind in ("port", "name") and name == port for kind, name in objects)


def check_budgets(report, corner, model, sdc, config_allow):
    """Slack of every port's Liberty figure against its budget; returns {(group, check): worst}."""
    report.section(f"Port timing of the {corner} model against the {BUDGET_MODE} SDC's budgets")
    clock_of_source = {}
    for name, clock in sdc.clocks.items():
        for source in clock["sources"]:
            clock_of_source[source] = name

    # Insertion delay of each clock pin, and the mean arrival that the budgets count from
    reference = {}
    ranges = {}
    for source, name in clock_of_source.items():
        if source not in model.pins:
            report.fail(f"clock pin {source} missing from the {corner} model")
            continue
        found = model.insertion(source)
        if found is None:
            report.fail(f"clock pin {source} has no min and max clock tree path in the {corner} model")
            continue
        low = found[("min_clock_tree_path", "cell_rise")]
        high = found[("max_clock_tree_path", "cell_rise")]
        falls = ""
        if ("min_clock_tree_path", "cell_fall") in found and ("max_clock_tree_path", "cell_fall") in found:
            falls = (f"; fall {found[('min_clock_tree_path', 'cell_fall')]:.1f} to "
                     f"{found[('max_clock_tree_path', 'cell_fall')]:.1f} ps")
        if name not in model.arrivals:
            report.fail(f"the {corner} model's comment gives no mean arrival of {name}")
            continue
        mean = model.arrivals[name]
        ranges[name] = (low, high)
        reference[name] = mean
        report.say(f"{source}: insertion delay rise {low:.1f} to {high:.1f} ps{falls}; "
                   f"mean arrival at the registers {mean:.1f} ps")
        if not low <= mean <= high:
            report.fail(f"{name}'s mean arrival {mean:.1f} ps lies outside its insertion delay")

    setup_false = [objects for side, objects in sdc.false_from if side in ("setup", "both")]
    hold_false = [objects for side, objects in sdc.false_from if side in ("hold", "both")]
    rows = []          # (group, port, check, figure, slack at the mean, slack at the worse end of the range)
    unexplained = []
    combinational = []

    def edge_times(clock, launch_fall, capture_fall):
        period = sdc.clocks[clock]["period"]
        rise, fall = sdc.clocks[clock]["waveform"][:2]
        launch = fall if launch_fall else rise
        capture = fall if capture_fall else rise
        while capture <= launch:
            capture += period
        while capture - period > launch:
            capture -= period
        return period, launch, capture

    def add(group, port, check, figure, clock, slack_at):
        low, high = ranges[clock]
        rows.append((group, port, check, figure, slack_at(reference[clock]), min(slack_at(low), slack_at(high))))

    for port, pin in sorted(model.pins.items()):
        direction = pin.attrs.get("direction")
        if port in clock_of_source:
            continue
        group = port_group(port)
        group = " ".join(group[0]) if group else port
        timings = pin.find("timing")
        budgets = (sdc.input_delays if direction == "input" else sdc.output_delays).get(port, [])
        if any(t.attrs.get("timing_type", "combinational") in ("combinational", "combinational_rise",
                                                               "combinational_fall") for t in timings):
            combinational.append(port)
            continue
        if not timings:
            allowed = (port in sdc.cases
                       or (direction == "input" and port in config_allow.get("unread_input", ()))
                       or (direction == "output" and port in config_allow.get("constant_output", ())))
            if budgets and not allowed:
                unexplained.append(f"{port} has a budget but no arc")
            continue
        if not budgets:
            unexplained.append(f"{port} has arcs but no budget")
            continue
        for timing in timings:
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            clock = clock_of_source.get(related)
            if clock is None:
                unexplained.append(f"{port}: arc {kind} related to {related or 'no pin'}, which is no clock")
                continue
            mine = [b for b in budgets if b["clock"] == clock]
            if not mine:
                others = sorted({b["clock"] for b in budgets})
                unexplained.append(f"{port}: arc on {clock}, budget on {' '.join(others)}")
                continue
            if clock not in reference:
                continue
            limits = {b["side"]: b for b in mine}
            if "min" not in limits or "max" not in limits:
                unexplained.append(f"{port}: budget on {clock} lacks a min or a max")
                continue
            setup_u = sdc.uncertainty.get((clock, "setup"), 0.0)
            hold_u = sdc.uncertainty.get((clock, "hold"), 0.0)
            if direction == "input" and kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                figure = max(table_at_load(t, model.templates, 0.0, max) for t in timing.groups
                             if t.kind in ("rise_constraint", "fall_constraint"))
                capture_fall = kind.endswith("falling")
                if kind.startswith("setup"):
                    if any(_matches(o, port) for o in setup_false):
                        continue
                    budget = limits["max"]
                    period, launch, capture = edge_times(clock, budget["fall"], capture_fall)
                    add(group, port, "input setup", figure, clock,
                        lambda at: capture - setup_u - figure - (launch + at + budget["value"]))
                else:
                    if any(_matches(o, port) for o in hold_false):
                        continue
                    budget = limits["min"]
                    period, launch, capture = edge_times(clock, budget["fall"], capture_fall)
                    add(group, port, "input hold", figure, clock,
                        lambda at: (launch + at + budget["value"]) - (capture - period + hold_u + figure))
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                load = sdc.loads.get(port, 0.0)
                delays = [t for t in timing.groups if t.kind in ("cell_rise", "cell_fall")]
                latest = max(table_at_load(t, model.templates, load, max) for t in delays)
                earliest = min(table_at_load(t, model.templates, load, min) for t in delays)
                launch_fall = kind == "falling_edge"
                budget = limits["max"]
                period, launch, capture = edge_times(clock, launch_fall, budget["fall"])
                add(group, port, "output setup", latest, clock,
                    lambda at: (capture + at - budget["value"] - setup_u) - (launch + latest))
                budget = limits["min"]
                period, launch, capture = edge_times(clock, launch_fall, budget["fall"])
                add(group, port, "output hold", earliest, clock,
                    lambda at: (launch + earliest) - (capture - period + at - budget["value"] + hold_u))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                unexplained.append(f"{port}: clock tree path on a port that is no clock")
            else:
                unexplained.append(f"{port}: arc {kind} not read by this check")

    for text in unexplained:
        report.fail(text)
    if combinational:
        report.fail(f"combinational arcs from inputs to outputs: {' '.join(combinational[:8])}")
    if not rows:
        report.fail(f"no port figure read from the {corner} model")
        return {}

    worst = {}
    for group, port, check, figure, slack, range_slack in rows:
        key = (group, check)
        count = worst[key][4] + 1 if key in worst else 1
        if key not in worst or slack < worst[key][2]:
            worst[key] = [port, figure, slack, range_slack, count]
        else:
            worst[key][4] = count
        worst[key][3] = min(worst[key][3], range_slack)
    report.say(f"{'ports':<24} {'check':<13} {'count':>5}  {'worst port':<16} {'figure':>7} {'slack':>7}"
               f" {'range':>7}")
    for (group, check), (port, figure, slack, range_slack, count) in sorted(worst.items()):
        report.say(f"{group:<24} {check:<13} {count:>5}  {port:<16} {figure:7.1f} {slack:7.1f} {range_slack:7.1f}")
    report.say("(figure: the worst port's setup or hold, or clock-to-output at its load, ps; slack against the "
               "budget from the mean arrival; range: the group's worst slack with the reference anywhere "
               "within the insertion delay)")
    negative = [(port, check, slack) for _, port, check, _, slack, _ in rows if slack < 0]
    if negative:
        port, check, slack = min(negative, key=lambda r: r[2])
        report.fail(f"{len(negative)} of {len(rows)} port figures of the {corner} model miss their budgets, "
                    f"the worst {port} ({check}) by {-slack:.1f} ps")
    else:
        report.say(f"ok   {len(rows)} port figures of the {corner} model fit their budgets")
    return worst


def check_liberty_header(report, corner, model, ports):
    library = model.library
    report.section(f"Liberty {corner}: library {library.name()}, cell {model.cell.name()}, {len(model.pins)} pins")
    voltage = float(library.attrs.get("nom_voltage", "nan"))
    temperature = float(library.attrs.get("nom_temperature", "nan"))
    want = CORNER_POINTS[corner]
    report.check((voltage, temperature) == want,
                 f"operating point {voltage:g} V, {temperature:g} C (the kit's {corner}: {want[0]:g} V, {want[1]:g} C)")
    report.check(library.attrs.get("time_unit") == "1ps", f"time unit {library.attrs.get('time_unit')}")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    report.check(load_unit == ["1", "fF"], f"capacitive load unit {' '.join(load_unit)}")
    supplies = {"VDD": "primary_power", "VSS": "primary_ground"}
    report.check(model.supplies == supplies, "supply pins " + (", ".join(
        f"{n} {t}" for n, t in sorted(model.supplies.items())) or "none") + " (VDD primary_power, VSS primary_ground)")
    report.check(model.voltages.get("VDD") == voltage and model.voltages.get("VSS") == 0.0,
                 "voltage map " + (", ".join(f"{n} {v:g} V" for n, v in sorted(model.voltages.items())) or "none"))
    if ports is not None:
        signal = set(ports)
        missing = sorted(signal - set(model.pins))
        extra = sorted(set(model.pins) - signal)
        report.check(not missing and not extra, f"Liberty pins are the netlist's {len(signal)} signal ports"
                     + (f" (missing {' '.join(missing[:8])}; extra {' '.join(extra[:8])})" if missing or extra else ""))


# ----------------------------------------------------------------------------
# Netlist, SPEF, GDS
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_ports(path, top):
    """{port bit: direction} of the top module of a structural Verilog netlist."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in (n.strip() for n in names.split(",")):
                if msb is None:
                    ports[name] = direction
                else:
                    step = 1 if int(lsb) >= int(msb) else -1
                    for bit in range(int(msb), int(lsb) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise ParseError(f"{os.path.basename(path)}: no module {top}")
    if not ports:
        raise ParseError(f"{os.path.basename(path)}: module {top} declares no port")
    return ports


def check_spef(path, top):
    header = {}
    nets = ends = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif not nets and line.startswith("*") and not line[1:2].isdigit():
                key, _, value = line.strip().partition(" ")
                header[key] = value.strip()
    for key in ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            raise ParseError(f"{os.path.basename(path)}: no {key} in the header")
    if header["*DESIGN"].strip('"') != top:
        raise ParseError(f"{os.path.basename(path)}: design {header['*DESIGN']}, not {top}")
    if nets == 0 or ends != nets:
        raise ParseError(f"{os.path.basename(path)}: {nets} *D_NET and {ends} *END")
    return header, nets


def check_gds(path):
    """The stream starts with a HEADER record and ends with ENDLIB (zero padding allowed)."""
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        head = handle.read(4)
        handle.seek(max(0, size - 4096))
        tail = handle.read().rstrip(b"\0")
    if head != b"\x00\x06\x00\x02":
        raise ParseError(f"{os.path.basename(path)}: no GDSII HEADER record")
    # ENDLIB is 00 04 04 00; the stream may be padded with zeros after it.
    if not tail.endswith(b"\x00\x04\x04"):
        raise ParseError(f"{os.path.basename(path)}: no ENDLIB record at the end")
    return size


# ----------------------------------------------------------------------------

def read_allow(config):
    allow = {}
    if config is None:
        return allow
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("allow", []):
        allow.setdefault(entry.get("what"), set()).update(entry.get("names", []))
    return allow


def run(views, name, final_netlist, config):
    report = Report()
    files = {"gds": f"{name}.gds", "lef": f"{name}.lef", "netlist": f"{name}.v"}
    for corner in CORNERS:
        files[f"spef {corner}"] = f"{name}_{corner}.spef"
        files[f"lib {corner}"] = f"{name}_{corner}.lib"
    for mode in MODES:
        files[f"sdc {mode}"] = f"{name}_{mode}.sdc"
    paths = {key: os.path.join(views, file) for key, file in files.items()}

    report.section(f"Views in {views}")
    present = {}
    for key, path in paths.items():
        ok = os.path.isfile(path) and os.path.getsize(path) > 0
        present[key] = ok
        if ok:
            report.say(f"ok   {files[key]} ({os.path.getsize(path):,} bytes)")
        else:
            report.fail(f"{files[key]} missing or empty")

    def guarded(key, action):
        if not present.get(key, True):
            return None
        try:
            return action()
        except (ParseError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
            text = str(error)
            report.fail(text if text.startswith(files.get(key, key)) else f"{files.get(key, key)}: {text}")
            return None

    # Netlist
    report.section("Netlist")
    ports = None
    if present["netlist"]:
        if not os.path.isfile(final_netlist):
            report.fail(f"final netlist {final_netlist} missing")
        else:
            built, final = sha256(paths["netlist"]), sha256(final_netlist)
            report.check(built == final, f"{files['netlist']} is the final database's netlist "
                         f"{final_netlist} (sha256 {built[:16]}, final {final[:16]})")
        ports = guarded("netlist", lambda: netlist_ports(paths["netlist"], name))
        if ports is not None:
            counts = {d: sum(1 for v in ports.values() if v == d) for d in ("input", "output", "inout")}
            report.say(f"module {name}: {counts['input']} input, {counts['output']} output, "
                       f"{counts['inout']} inout port bits")

    # LEF
    lef = guarded("lef", lambda: parse_lef(paths["lef"]))
    if lef is not None:
        if lef.macro != name:
            report.fail(f"LEF macro {lef.macro}, not {name}")
        check_lef(report, lef, ports)

    # SDC
    sdcs = {}
    for mode in MODES:
        sdc = guarded(f"sdc {mode}", lambda mode=mode: parse_sdc(paths[f"sdc {mode}"]))
        if sdc is not None:
            sdcs[mode] = sdc
            check_sdc(report, mode, sdc, ports)
        elif present[f"sdc {mode}"]:
            report.section(f"SDC {mode}: not read")

    # Liberty
    allow = guarded("config", lambda: read_allow(config)) or {}
    for corner in CORNERS:
        key = f"lib {corner}"
        model = guarded(key, lambda key=key: LibertyModel(parse_liberty(paths[key])))
        if model is None:
            continue
        check_liberty_header(report, corner, model, ports)
        if BUDGET_MODE in sdcs:
            guarded(key, lambda model=model, corner=corner: check_budgets(report, corner, model, sdcs[BUDGET_MODE], allow))
        else:
            report.fail(f"no {BUDGET_MODE} SDC to check the {corner} model's port timing against")

    # SPEF and GDS
    report.section("Parasitics and layout")
    net_counts = {}
    for corner in CORNERS:
        key = f"spef {corner}"
        result = guarded(key, lambda key=key: check_spef(paths[key], name))
        if result is not None:
            header, nets = result
            net_counts[corner] = nets
            report.say(f"ok   {files[key]}: {nets} nets, units {header['*T_UNIT']}, {header['*C_UNIT']}, {header['*R_UNIT']}")
    if len(net_counts) == len(CORNERS):
        report.check(len(set(net_counts.values())) == 1, "both corners' SPEF files hold the same nets")
    size = guarded("gds", lambda: check_gds(paths["gds"]))
    if size is not None:
        report.say(f"ok   {files['gds']}: a whole GDSII stream of {size:,} bytes")

    report.lines.append("")
    if report.problems:
        report.lines.append(f"views-check: FAIL, {len(report.problems)} problems")
    else:
        report.lines.append("views-check: PASS")
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--views", required=True, help="folder of the views (make views)")
    parser.add_argument("--name", default="seguidilla_attn", help="the block's name")
    parser.add_argument("--final-netlist", required=True, help="the final database's netlist")
    parser.add_argument("--config", help="sign-off configuration, for its [[allow]] lists of unread inputs and constant outputs")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args(argv)
    report = run(args.views, args.name, args.final_netlist, args.config)
    text = "\n".join(report.lines).lstrip("\n") + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if report.problems else 0


if __name__ == "__main__":
    sys.exit(main())
