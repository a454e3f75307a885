#!/usr/bin/env python3
"""Writes doc/report.rst, the short report of the statement of work, from a release run's outputs.

    scripts/write_report.py --run NAME [--commit SHA] [--flow-reports DIR] [--signoff DIR]
                            [--bench-w32 DIR] [--design FILE] [--limits FILE] [--out FILE]

Inputs (defaults as the Makefile's report target passes them):

  --flow-reports  the flow's report folder (build/flow/pnr/reports):
      final_vt_mix.txt      scripts/report_vt_mix.tcl on the final database
      final_clock_tree.txt  scripts/report_clock_tree.tcl on the final database
      final_utilization.txt scripts/report_utilization.tcl on the final database
  --signoff       the sign-off output folder (build/signoff/full):
      report.json           verdict, figures, and the items of the checks clocks, ir, slack, power
      power/instances.tsv   power of every instance, of which the ten macros are read
      ir/VDD.log, ir/VSS.log  the static IR-drop analysis of each rail
  --bench-w32     the folder of make bench-w32 (scripts/bench_width.sh 32 writes build/bench_w32/runN.log,
                  one log for each run that design.json lists)
  --design        design.json, for the number of bench runs
  --limits        the locked limits (signoff/seguidilla_attn.limits.toml), for the goals' bounds and
                  the IR-drop limit (limits.ir_drop_pct)

Sign-off's power check gives each macro the power of its Liberty model at the workload's activity,
and its ir check judges the static IR drop at that power. The power section sets each macro's row
of power/instances.tsv against the specification's figure (MACRO_SPEC, doc/plan.rst, Power grid)
and judges that none is below it, so that the IR drop is judged at a load no lighter than the
specification's; it checks the ten rows' sum against sign-off's figure macro_power_mw, and the
IR section states the macro power the drop was judged at and checks the IR logs' total power
against sign-off's figure power_mw.

A sign-off check that did not run to its end (status 'error', or an item in status 'error') is
stated as such in the sections that read it, quoting the text of its items in status 'error'; its
figures are not read, and the summary gives its rows a status that is not a pass. The power
section then still gives each macro's Liberty power from power/instances.tsv against the
specification's figure, and gives no total power; the IR section reads no log and gives no drop.

Every figure of the report names the run and the commit given (the commit defaults to
'git rev-parse --short HEAD'). A missing input, a missing figure or item, a line or a text
that does not parse, or two inputs that contradict each other is an error: every error is
printed, the exit status is 1, and the output file is left as it was. Nothing is written
as a blank or a zero in place of a figure that could not be read.
"""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = "scripts/write_report.py"

# Limits that the locked limits file leaves to the project (doc/plan.rst, Budgets:
# "Insertion 300 ps, skew 60 ps (limits 350 ps, 80 ps)", "SLVT at most 32% of cells").
CLOCK = "clk"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
SLVT_MAX_PCT = 32.0

# Array widths (doc/plan.rst: shipped width 16, ARRAY_WIDTH_DEFAULT; width 32 by make bench-w32)
SHIPPED_WIDTH = 16
WIDE_WIDTH = 32

# The specification's macro power (doc/plan.rst, Power grid), 18.2 mW for the ten macros; sign-off's
# power and IR analysis is to give each macro at least this figure: master -> (mW, use, instances)
MACRO_SPEC = {
    "fakeram7_256x256": (2.0, "ring bank", 8),
    "fakeram7_64x256": (1.0, "query buffer", 1),
    "fakeram_256x128": (1.2, "output buffer", 1),
}
MACRO_SPEC_MW = sum(spec * instances for spec, _, instances in MACRO_SPEC.values())
# A macro's power within this of its figure (mW) counts as at the figure; it covers the floating-point
# error of converting the power table's watts to milliwatts
MACRO_EPSILON_MW = 1e-9

# Supply rails of the block
RAILS = ("VDD", "VSS")

# Sign-off checks whose items the report reads
READ_CHECKS = ("clocks", "power", "ir", "slack")

# Printed figures are rounded: 0.1 in the flow's reports
ROUNDING = 0.051

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class InputError(Exception):
    """An input that is missing, cannot be parsed, or contradicts another."""


# ----------------------------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------------------------

def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError("%s %s: file missing" % (what, path))
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError("%s %s: cannot read: %s" % (what, path, error))
    if not text.strip():
        raise InputError("%s %s: empty" % (what, path))
    return text


def unparsed(what, path, number, line):
    return InputError("%s %s line %d: unparsed line '%s'" % (what, path, number, line.strip() or "<blank>"))


def to_number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError("%s: '%s' is not a number" % (what, text))
    if not math.isfinite(value):
        raise InputError("%s: '%s' is not a finite number" % (what, text))
    return value


# Vt mix (scripts/report_vt_mix.tcl)
VT_TITLE = re.compile(r"^database (\S+), (\d+) standard cells$")
VT_ROW = re.compile(r"^([A-Z]+)\s+(\d+) cells\s+(%s)%%\s+(%s) um2$" % (NUMBER, NUMBER))


def parse_vt_mix(path):
    what = "Vt mix report"
    lines = read_text(path, what).splitlines()
    total = None
    flavours = {}
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        if number == 1:
            match = VT_TITLE.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            total = int(match.group(2))
            continue
        match = VT_ROW.match(line)
        if not match:
            raise unparsed(what, path, number, line)
        label = match.group(1)
        if label in flavours:
            raise InputError("%s %s line %d: second %s line" % (what, path, number, label))
        flavours[label] = {"count": int(match.group(2)), "share": float(match.group(3)),
                           "area": float(match.group(4))}
    if not total:
        raise InputError("%s %s: no standard cells" % (what, path))
    if sum(entry["count"] for entry in flavours.values()) != total:
        raise InputError("%s %s: the flavours add up to %d cells, the title says %d"
                         % (what, path, sum(entry["count"] for entry in flavours.values()), total))
    for label, entry in flavours.items():
        if abs(100.0 * entry["count"] / total - entry["share"]) > ROUNDING:
            raise InputError("%s %s: %s share %.1f%% is not %d of %d cells"
                             % (what, path, label, entry["share"], entry["count"], total))
    for label in ("LVT", "SLVT"):
        if label not in flavours:
            raise InputError("%s %s: no %s line" % (what, path, label))
    return {"total": total, "flavours": flavours}


# Clock tree (scripts/report_clock_tree.tcl)
CT_TITLE = re.compile(r"^database (\S+), parasitics ([a-z ]+); late arrival of each sink's active edge \(ps\)$")
CT_HEADER = ["clock", "corner", "sinks", "count", "min", "max", "mean", "skew"]
CT_ROW = re.compile(r"^(\S+)\s+([A-Z]+)\s+(flop|macro|all)\s+(\d+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)$"
                    % (NUMBER, NUMBER, NUMBER, NUMBER))
CT_SINK = re.compile(r"^\s+(earliest|latest)\s+(\S+)$")
CT_PORT_TITLE = "Registers on port paths: clock arrival less the clock's mean over its flops (ps)"
CT_PORT_HEADER = ["clock", "corner", "count", "early", "late", "farthest", "register"]
CT_PORT_ROW = re.compile(r"^(\S+)\s+([A-Z]+)\s+(\d+)\s+(%s)\s+(%s)(?:\s+(\S+))?$" % (NUMBER, NUMBER))


def parse_clock_tree(path):
    what = "clock tree report"
    lines = read_text(path, what).splitlines()
    rows = {}
    ports = {}
    state = "title"
    title = None
    current = None
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        if state == "title":
            match = CT_TITLE.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            title = match.groups()
            state = "header"
        elif state == "header":
            if line.split() != CT_HEADER:
                raise unparsed(what, path, number, line)
            state = "row"
        elif state == "row":
            match = CT_ROW.match(line)
            if match:
                key = (match.group(1), match.group(2))
                if current is not None and current != key:
                    raise InputError("%s %s line %d: the rows of %s %s end without an 'all' row"
                                     % (what, path, number, current[0], current[1]))
                entry = rows.setdefault(key, {})
                kind = match.group(3)
                if kind in entry:
                    raise InputError("%s %s line %d: second '%s' row of %s %s" % (what, path, number, kind, *key))
                entry[kind] = {"count": int(match.group(4)), "min": float(match.group(5)),
                               "max": float(match.group(6)), "mean": float(match.group(7)),
                               "skew": float(match.group(8))}
                current = key
                if kind == "all":
                    state = "earliest"
            elif not line and current is None:
                state = "port_title"
            else:
                raise unparsed(what, path, number, line)
        elif state in ("earliest", "latest"):
            match = CT_SINK.match(line)
            if not match or match.group(1) != state:
                raise unparsed(what, path, number, line)
            rows[current][state] = match.group(2)
            if state == "earliest":
                state = "latest"
            else:
                state = "row"
                current = None
        elif state == "port_title":
            if line != CT_PORT_TITLE:
                raise unparsed(what, path, number, line)
            state = "port_header"
        elif state == "port_header":
            if line.split() != CT_PORT_HEADER:
                raise unparsed(what, path, number, line)
            state = "port_row"
        elif state == "port_row":
            if not line:
                continue
            match = CT_PORT_ROW.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            ports[(match.group(1), match.group(2))] = {
                "count": int(match.group(3)), "early": float(match.group(4)), "late": float(match.group(5)),
                "farthest": match.group(6)}
    if state != "port_row":
        raise InputError("%s %s: ends before its section '%s'" % (what, path, CT_PORT_TITLE))
    if title[1] != "extracted":
        raise InputError("%s %s: parasitics '%s'; the report takes clock figures on extracted parasitics only"
                         % (what, path, title[1]))
    for corner in CORNERS:
        entry = rows.get((CLOCK, corner))
        if entry is None:
            raise InputError("%s %s: no %s rows at %s" % (what, path, CLOCK, corner))
        if "macro" not in entry or "flop" not in entry:
            raise InputError("%s %s: %s at %s needs flop and macro rows" % (what, path, CLOCK, corner))
        if (CLOCK, corner) not in ports:
            raise InputError("%s %s: no port-path row of %s at %s" % (what, path, CLOCK, corner))
        whole = entry["all"]
        parts = [entry["flop"], entry["macro"]]
        if whole["count"] != sum(part["count"] for part in parts):
            raise InputError("%s %s: %s %s 'all' counts %d sinks, its flop and macro rows %d"
                             % (what, path, CLOCK, corner, whole["count"], sum(part["count"] for part in parts)))
        if whole["max"] != max(part["max"] for part in parts) or whole["min"] != min(part["min"] for part in parts):
            raise InputError("%s %s: %s %s 'all' min/max differ from its flop and macro rows"
                             % (what, path, CLOCK, corner))
        if abs(whole["max"] - whole["min"] - whole["skew"]) > 0.151:
            raise InputError("%s %s: %s %s skew %.1f is not max %.1f less min %.1f"
                             % (what, path, CLOCK, corner, whole["skew"], whole["max"], whole["min"]))
    return {"database": title[0], "rows": rows, "ports": ports}


# Utilization (scripts/report_utilization.tcl)
UT_LINES = [
    ("database", re.compile(r"^database\s+(\S+)$")),
    ("core", re.compile(r"^core\s+(%s) um2$" % NUMBER)),
    ("macros", re.compile(r"^macros\s+(%s) um2$" % NUMBER)),
    ("rows", re.compile(r"^rows \(placeable\)\s+(%s) um2, of which ring channels (%s) um2$" % (NUMBER, NUMBER))),
    ("cells", re.compile(r"^standard cells\s+(\d+) cells, (%s) um2 \(flops (\d+), (%s) um2; buffers (\d+)\); "
                         r"taps (\d+), fill and decap (\d+)$" % (NUMBER, NUMBER))),
    ("utilization_rows", re.compile(r"^utilization over rows\s+(%s)%%$" % NUMBER)),
    ("utilization", re.compile(r"^utilization \(rows less channels\)\s+(%s)%%$" % NUMBER)),
    ("grid_VDD", re.compile(r"^grid VDD: (.+)$")),
    ("grid_VSS", re.compile(r"^grid VSS: (.+)$")),
]


def parse_utilization(path):
    what = "utilization report"
    lines = [line.rstrip() for line in read_text(path, what).splitlines()]
    while lines and not lines[-1]:
        lines.pop()
    found = {}
    for number, (name, pattern) in enumerate(UT_LINES, 1):
        if number > len(lines):
            raise InputError("%s %s: ends before its '%s' line" % (what, path, name))
        match = pattern.match(lines[number - 1])
        if not match:
            raise unparsed(what, path, number, lines[number - 1])
        found[name] = match.groups()
    if len(lines) > len(UT_LINES):
        raise unparsed(what, path, len(UT_LINES) + 1, lines[len(UT_LINES)])
    cells = found["cells"]
    return {
        "core": float(found["core"][0]), "macros": float(found["macros"][0]),
        "rows": float(found["rows"][0]), "channels": float(found["rows"][1]),
        "cells": int(cells[0]), "cell_area": float(cells[1]), "flops": int(cells[2]),
        "flop_area": float(cells[3]), "buffers": int(cells[4]), "taps": int(cells[5]), "fill": int(cells[6]),
        "utilization_rows": float(found["utilization_rows"][0]),
        "utilization": float(found["utilization"][0]),
        "grid": {"VDD": found["grid_VDD"][0], "VSS": found["grid_VSS"][0]},
    }


# Sign-off output folder
class Signoff:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        text = read_text(self.path, "sign-off report")
        try:
            self.data = json.loads(text)
        except json.JSONDecodeError as error:
            raise InputError("sign-off report %s: not JSON: %s" % (self.path, error))
        for key, kind in (("verdict", str), ("figures", dict), ("checks", dict), ("not_run", list)):
            if not isinstance(self.data.get(key), kind):
                raise InputError("sign-off report %s: no '%s'" % (self.path, key))

    def figure(self, name):
        figures = self.data["figures"]
        if name not in figures:
            raise InputError("sign-off report %s: no figure '%s'" % (self.path, name))
        value = figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError("sign-off report %s: figure '%s' is '%s', not a number" % (self.path, name, value))
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or not isinstance(check.get("items"), list):
            state = "not run" if name in self.data["not_run"] else "missing"
            raise InputError("sign-off report %s: check '%s' %s" % (self.path, name, state))
        return check

    def stopped(self, name):
        """The items in status 'error' of a check that did not run to its end; [] for a check that did.

        A check in status 'error', or one with an item in status 'error' (sign-off gives such a check
        the status 'open' when the item has a pending row), did not run to its end: its other items
        and its figures are not read. A check in status 'error' with no item to say why is an error."""
        check = self.check(name)
        if not isinstance(check.get("status"), str):
            raise InputError("sign-off report %s: check '%s' has no status" % (self.path, name))
        errors = []
        for item in check["items"]:
            if isinstance(item, dict) and item.get("status") == "error":
                if not isinstance(item.get("name"), str) or not isinstance(item.get("text"), str) \
                        or not item["text"].strip():
                    raise InputError("sign-off report %s: check '%s' has an item in status 'error' without "
                                     "name or text: %s" % (self.path, name, item))
                errors.append(item)
        if check["status"] == "error" and not errors:
            raise InputError("sign-off report %s: check '%s' is in status 'error' and has no item in status "
                             "'error' that says why" % (self.path, name))
        return errors

    def items(self, check_name, prefix):
        """Items of a check whose names start with prefix, by name."""
        found = {}
        for item in self.check(check_name)["items"]:
            if not isinstance(item, dict) or not isinstance(item.get("name"), str) \
                    or not isinstance(item.get("text"), str) or item.get("status") not in ("pass", "fail"):
                raise InputError("sign-off report %s: check '%s' has an item without name, text or status: %s"
                                 % (self.path, check_name, item))
            if item["name"].startswith(prefix):
                found[item["name"]] = item
        return found

    def item(self, check_name, name):
        items = self.items(check_name, name)
        if name not in items:
            raise InputError("sign-off report %s: check '%s' has no item '%s'" % (self.path, check_name, name))
        return items[name]


def parse_item(signoff, check, item, pattern):
    match = re.match(pattern, item["text"])
    if not match:
        raise InputError("sign-off report %s: %s item '%s': unparsed text '%s'"
                         % (signoff.path, check, item["name"], item["text"]))
    return match


def item_status(item):
    if item["status"] == "pass":
        return "pass"
    return "fail, pending row" if item.get("pending") else "fail"


SLACK_TEXT = (r"^(%s) ns \(at least (%s)\), (\S+) to (\S+)(?:; (\d+) of (\d+) endpoints miss, by (%s) ns in all)?$"
              % (NUMBER, NUMBER, NUMBER))
SLEW_TEXT = r"^(%s) ps \(at most (%s)\), (\S+); (\d+) of (\d+) pins over$" % (NUMBER, NUMBER)
PORT_SKEW_TEXT = (r"^(%s) ns \(at most (%s)\), (\S+) at (%s), mean (%s); (\d+) of (\d+) port registers over$"
                  % (NUMBER, NUMBER, NUMBER, NUMBER))
IR_TEXT = r"^(%s) %% \(at most (%s)\), (%s) mV at (\S+) \((%s), (%s)\)$" % (NUMBER, NUMBER, NUMBER, NUMBER, NUMBER)
POWER_TEXT = r"^(%s) mW on the run (\S+), mode (\S+), corner (\S+)$" % NUMBER


# IR logs (OpenROAD's analyze_power_grid report)
IR_LOG_FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)$"),
    "power": re.compile(r"^Total power\s*:\s*(%s) W$" % NUMBER),
    "supply": re.compile(r"^Supply voltage\s*:\s*(%s) V$" % NUMBER),
    "average": re.compile(r"^Average IR drop\s*:\s*(%s) V$" % NUMBER),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(%s) V$" % NUMBER),
    "percent": re.compile(r"^Percentage drop\s*:\s*(%s) %%$" % NUMBER),
}


def parse_ir_log(path, rail):
    what = "IR log"
    lines = read_text(path, what).splitlines()
    try:
        start = lines.index("########## IR report #################")
    except ValueError:
        raise InputError("%s %s: no IR report section" % (what, path))
    found = {}
    for number, raw in enumerate(lines[start + 1:], start + 2):
        line = raw.strip()
        if line.startswith("######"):
            break
        for name, pattern in IR_LOG_FIELDS.items():
            match = pattern.match(line)
            if match:
                if name in found:
                    raise InputError("%s %s line %d: second '%s' line" % (what, path, number, name))
                found[name] = match.group(1)
                break
    for name in IR_LOG_FIELDS:
        if name not in found:
            raise InputError("%s %s: no '%s' line in the IR report section" % (what, path, name))
    if found["net"] != rail:
        raise InputError("%s %s: the report is of net %s, not %s" % (what, path, found["net"], rail))
    if not any(line.strip() == "SCRIPT FINISHED" for line in lines):
        raise InputError("%s %s: the analysis did not finish" % (what, path))
    result = {name: to_number(found[name], "%s %s %s" % (what, path, name)) for name in IR_LOG_FIELDS if name != "net"}
    return result


# Power per instance (sign-off's power/instances.tsv)
def parse_macro_power(path):
    what = "power per instance"
    if not os.path.isfile(path):
        raise InputError("%s %s: file missing" % (what, path))
    macros = []
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError("%s %s: header %s, expected %s" % (what, path, header, expected))
        rows = 0
        for number, line in enumerate(handle, 2):
            rows += 1
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise unparsed(what, path, number, line)
            if fields[1] in MACRO_SPEC:
                values = [to_number(value, "%s %s line %d" % (what, path, number)) for value in fields[2:]]
                if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-12:
                    raise InputError("%s %s line %d: total %g W is not the sum of its parts"
                                     % (what, path, number, values[3]))
                macros.append({"instance": fields[0], "master": fields[1], "internal": values[0] * 1e3,
                               "switching": values[1] * 1e3, "leakage": values[2] * 1e3, "total": values[3] * 1e3})
    if rows == 0:
        raise InputError("%s %s: no instances" % (what, path))
    for master, (_, use, count) in MACRO_SPEC.items():
        found = sum(1 for macro in macros if macro["master"] == master)
        if found != count:
            raise InputError("%s %s: %d instances of %s (%s), the design has %d"
                             % (what, path, found, master, use, count))
    return sorted(macros, key=lambda macro: macro["instance"])


# Width-32 bench (scripts/bench_width.sh 32)
BENCH_FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


def parse_bench(folder, design_path):
    what = "width-32 bench"
    if not os.path.isdir(folder):
        raise InputError("%s %s: folder missing (make bench-w32 writes it)" % (what, folder))
    design = read_text(design_path, "design file")
    try:
        runs = json.loads(design)["bench"]["plusargs"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError("design file %s: no bench.plusargs: %s" % (design_path, error))
    logs = sorted(glob.glob(os.path.join(folder, "run*.log")),
                  key=lambda name: int(re.sub(r"\D", "", os.path.basename(name)) or -1))
    expected = [os.path.join(folder, "run%d.log" % index) for index in range(len(runs))]
    missing = [log for log in expected if log not in logs]
    if missing or len(logs) != len(expected):
        raise InputError("%s %s: %d run logs, design.json lists %d runs (missing: %s)"
                         % (what, folder, len(logs), len(runs), ", ".join(missing) or "none"))
    figures = {}
    for index, log in enumerate(expected):
        lines = read_text(log, "%s log" % what).splitlines()
        meaningful = [line for line in lines if line.strip() and not line.startswith("- ")]
        if not meaningful or meaningful[-1] != "BENCH PASS" or any(
                "BENCH FAIL" in line or "%Error" in line for line in lines):
            raise InputError("%s log %s (%s): the run did not end with BENCH PASS" % (what, log, runs[index]))
        for number, line in enumerate(lines, 1):
            if line.startswith("FIGURE"):
                match = BENCH_FIGURE.match(line.strip())
                if not match:
                    raise unparsed("%s log" % what, log, number, line)
                value = to_number(match.group(2), "%s log %s line %d" % (what, log, number))
                figures.setdefault(match.group(1), []).append((value, runs[index]))
    for name in ("handoff_cycles", "cube_cycles", "array_width"):
        if name not in figures:
            raise InputError("%s %s: no run printed 'FIGURE %s'" % (what, folder, name))
    widths = sorted(set(value for value, _ in figures["array_width"]))
    if widths != [WIDE_WIDTH]:
        raise InputError("%s %s: the runs printed array_width %s, not %d" % (what, folder, widths, WIDE_WIDTH))
    if len(figures["handoff_cycles"]) != len(runs):
        raise InputError("%s %s: %d of %d runs printed handoff_cycles"
                         % (what, folder, len(figures["handoff_cycles"]), len(runs)))
    cubes = sorted(set(value for value, _ in figures["cube_cycles"]))
    if len(cubes) != 1:
        raise InputError("%s %s: the runs printed different cube_cycles %s" % (what, folder, cubes))
    return {"runs": len(runs), "logs": expected,
            "handoff": max(value for value, _ in figures["handoff_cycles"]),
            "handoff_min": min(value for value, _ in figures["handoff_cycles"]),
            "cube_cycles": cubes[0]}


# Goals of the locked limits
def read_goals(path):
    text = read_text(path, "limits file")
    try:
        limits = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError("limits file %s: %s" % (path, error))
    goals = {}
    for goal in limits.get("goal", []):
        if "max" in goal:
            goals[goal["figure"]] = float(goal["max"])
    for name in ("bench_handoff_cycles", "cube_cycles_at_width_32", "die_area_um2"):
        if name not in goals:
            raise InputError("limits file %s: no goal with a max on '%s'" % (path, name))
    if "cells" not in limits:
        raise InputError("limits file %s: no 'cells'" % path)
    goals["cells"] = float(limits["cells"])
    ir_limit = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(ir_limit, bool) or not isinstance(ir_limit, (int, float)) or not ir_limit > 0:
        raise InputError("limits file %s: no limits.ir_drop_pct above 0" % path)
    goals["ir_drop_pct"] = float(ir_limit)
    return goals


# ----------------------------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------------------------

def literal(text):
    return "``%s``" % text


def count(value):
    return "{:,}".format(int(round(value)))


def ps(value_ns, signed=False):
    return ("%+.1f" if signed else "%.1f") % (value_ns * 1e3)


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: " + title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError("internal: a row of table '%s' has %d cells for %d columns" % (title, len(row), len(header)))
        for column, cell in enumerate(row):
            text = str(cell).strip()
            if not text:
                raise InputError("table '%s': a blank cell in row %s" % (title, row))
            lines.append(("   * - " if column == 0 else "     - ") + text)
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def stopped_lines(signoff, name, errors, missing):
    """Lines that say that sign-off's check name did not run to its end, quoting its items in status
    'error', and what the section therefore leaves out (missing, a sentence)."""
    lines = ["Sign-off's %s check did not run to its end: %s gives the check the status %s, and %s in "
             "status %s %s:" % (literal(name), literal("report.json"), literal(signoff.check(name)["status"]),
                                "its item" if len(errors) == 1 else "its items", literal("error"),
                                "says" if len(errors) == 1 else "say"), "", "::", ""]
    for item in errors:
        text = item["text"].splitlines()
        lines += ["   %s: %s" % (item["name"], text[0])] + ["     " + line for line in text[1:]]
    lines.append("")
    pending = [literal(item["name"]) for item in errors if item.get("pending")]
    if pending:
        lines += ["Sign-off matches the item %s to a row of the project's %s." % (", ".join(pending),
                                                                                  literal("signoff/pending")), ""]
    lines += [missing, ""]
    return lines


def not_measured(name):
    return "not measured: sign-off %s check stopped" % name


def sink_edge(name):
    """The edge of a sink, from the register type that synthesis left in its name."""
    match = re.search(r"\$_[A-Z]+_([NP])", name)
    if match:
        return "falling edge" if match.group(1) == "N" else "rising edge"
    if name.endswith("/clk"):
        return "rising edge, macro clock pin"
    return "active edge"


class Report:
    def __init__(self, args):
        self.args = args
        self.run = args.run
        self.commit = args.commit
        self.errors = []
        self.summary = []
        self.tag = "run %s (commit %s)" % (literal(self.run), literal(self.commit))

    def add_summary(self, target, limit, measured, met, section):
        """A row of the summary; met is True, False or a sign-off status."""
        if met is True:
            status = "met"
        elif met is False:
            status = "**missed**"
        else:
            status = met if met == "pass" else "**%s**" % met
        self.summary.append([target, limit, measured, status, section])

    def source(self, path):
        return literal(os.path.relpath(path, ROOT) if os.path.isabs(path) and path.startswith(ROOT + os.sep) else path)

    def attempt(self, function, *arguments):
        try:
            return function(*arguments)
        except InputError as error:
            self.errors.append(str(error))
            return None


def section_vt(report, vt):
    lines = heading("Threshold-voltage mix", "=")
    total = vt["total"]
    rows = []
    for label in sorted(vt["flavours"], key=lambda name: (name != "LVT", name != "SLVT", name)):
        entry = vt["flavours"][label]
        limit = "at most %.0f%%" % SLVT_MAX_PCT if label == "SLVT" else "base"
        rows.append([label, count(entry["count"]), "%.2f%%" % (100.0 * entry["count"] / total),
                     "%.1f" % entry["area"], limit])
    slvt = vt["flavours"]["SLVT"]["count"]
    lines += list_table("Standard cells by threshold voltage, %s, %s" % (report.tag, report.source(report.vt_path)),
                        ["Flavour", "Cells", "Share of cells", "Area (um2)", "Limit"], rows, [14, 16, 18, 18, 34])
    within = slvt * 100.0 <= SLVT_MAX_PCT * total
    report.add_summary("SLVT share of the standard cells", "at most %.0f%%" % SLVT_MAX_PCT,
                       "%.2f%% (%s of %s)" % (100.0 * slvt / total, count(slvt), count(total)), within,
                       "Threshold-voltage mix")
    lines += ["The SLVT share is %.2f%% of %s standard cells (taps and fill left out), %s the cap of "
              "%.0f%% (doc/plan.rst)." % (100.0 * slvt / total, count(total),
                                          "within" if within else "**over**", SLVT_MAX_PCT), ""]
    return lines


def section_clock(report, tree, signoff):
    lines = heading("Clock tree", "=")
    lines += ["The project's clock report (%s) gives the late arrival of each sink's active edge on extracted "
              "parasitics: the falling edge at the falling-edge SRAM input registers, the rising edge at every "
              "other register and at the macro clock pins. The insertion delay is the latest sink's arrival, "
              "the skew the latest less the earliest over the flops and the macro clock pins together. The "
              "limits are the specification's (doc/plan.rst, Budgets)." % report.source(report.tree_path), ""]
    rows = []
    for corner in CORNERS:
        entry = tree["rows"][(CLOCK, corner)]
        whole = entry["all"]
        rows.append([corner, "%.1f" % whole["max"], "within" if whole["max"] <= INSERTION_MAX_PS else "**over**",
                     "%.1f" % whole["skew"], "within" if whole["skew"] <= SKEW_MAX_PS else "**over**",
                     "%.1f" % whole["min"], "%.1f" % whole["mean"], count(whole["count"])])
    lines += list_table("%s tree, %s, %s (ps)" % (literal(CLOCK), report.tag, report.source(report.tree_path)),
                        ["Corner", "Insertion delay (limit %.0f)" % INSERTION_MAX_PS, "Insertion",
                         "Skew (limit %.0f)" % SKEW_MAX_PS, "Skew", "Earliest sink", "Mean", "Sinks"],
                        rows, [8, 16, 10, 12, 10, 12, 10, 10])
    for figure, limit, key in (("insertion delay", INSERTION_MAX_PS, "max"), ("skew", SKEW_MAX_PS, "skew")):
        values = [tree["rows"][(CLOCK, corner)]["all"][key] for corner in CORNERS]
        report.add_summary("%s %s at %s" % (literal(CLOCK), figure, ", ".join(CORNERS)), "at most %.0f ps" % limit,
                           " / ".join("%.1f" % value for value in values) + " ps",
                           all(value <= limit for value in values), "Clock tree")
    sinks = []
    for corner in CORNERS:
        entry = tree["rows"][(CLOCK, corner)]
        sinks.append("* %s: latest %s (%s), earliest %s (%s)"
                     % (corner, literal(entry["latest"]), sink_edge(entry["latest"]),
                        literal(entry["earliest"]), sink_edge(entry["earliest"])))
    lines += ["Sinks that set the figures:", ""] + sinks + [""]

    others = sorted(clock for clock, corner in tree["rows"] if clock != CLOCK)
    for clock in sorted(set(others)):
        rows = []
        for corner in CORNERS:
            entry = tree["rows"].get((clock, corner))
            if entry is None:
                raise InputError("clock tree report %s: no %s rows at %s" % (report.tree_path, clock, corner))
            whole = entry["all"]
            rows.append([corner, "%.1f" % whole["max"], "%.1f" % whole["skew"], "%.1f" % whole["mean"],
                         count(whole["count"])])
        lines += list_table("%s tree, %s, %s (ps)" % (literal(clock), report.tag, report.source(report.tree_path)),
                            ["Corner", "Insertion delay", "Skew", "Mean", "Sinks"], rows, [10, 22, 22, 22, 24])

    errors = signoff.stopped("clocks")
    if errors:
        lines += stopped_lines(signoff, "clocks", errors,
                               "This section therefore gives neither sign-off's reference of the port budgets "
                               "(figures clock_arrival_%s_func_CORNER_ns and the port_skew items) nor the "
                               "clock-pin slew; the figures above are those of the project's clock report only."
                               % CLOCK)
        report.add_summary("Clock-pin slew", "sign-off's limit, not read", "not measured", not_measured("clocks"),
                           "Clock tree")
        return lines

    # Port budgets count from sign-off's mean clock arrival at the registers (at_mean_arrival).
    rows = []
    for corner in CORNERS:
        mean = signoff.figure("clock_arrival_%s_func_%s_ns" % (CLOCK, corner))
        item = signoff.item("clocks", "port_skew/func/%s/%s" % (corner, CLOCK))
        match = parse_item(signoff, "clocks", item, PORT_SKEW_TEXT)
        ports = tree["ports"][(CLOCK, corner)]
        rows.append([corner, ps(mean), "%s ps (at most %s ps), %s" % (ps(float(match.group(1))),
                                                                      ps(float(match.group(2))),
                                                                      literal(match.group(3))),
                     item_status(item), "%+.1f to %+.1f" % (ports["early"], ports["late"])])
    lines += list_table("Reference of the port budgets, %s: sign-off's mean %s arrival at the registers "
                        "(figure clock_arrival_%s_func_CORNER_ns), its port_skew items, and the project "
                        "report's spread of the port registers about its own mean" % (report.tag, literal(CLOCK), CLOCK),
                        ["Corner", "Mean arrival (ps)", "Farthest port register from the mean", "Status",
                         "Port registers about the report's mean (ps)"], rows, [8, 14, 44, 12, 22])

    slews = signoff.items("clocks", "slew/")
    if not slews:
        raise InputError("sign-off report %s: check 'clocks' has no slew items" % signoff.path)
    for name in slews:
        if len(name.split("/")) != 3:
            raise InputError("sign-off report %s: clocks item '%s' is not slew/MODE/CORNER" % (signoff.path, name))
    rows = []
    worst_slew = None
    for name in sorted(slews, key=lambda name: (MODES.index(name.split("/")[1]) if name.split("/")[1] in MODES
                                                 else len(MODES), name)):
        item = slews[name]
        match = parse_item(signoff, "clocks", item, SLEW_TEXT)
        parts = name.split("/")
        if worst_slew is None or float(match.group(1)) > float(worst_slew[1].group(1)):
            worst_slew = (item, match)
        rows.append([parts[1], parts[2], match.group(1), match.group(2), literal(match.group(3)),
                     "%s of %s" % (count(float(match.group(4))), count(float(match.group(5)))), item_status(item)])
    failed = [item for item in slews.values() if item["status"] != "pass"]
    item, match = worst_slew
    report.add_summary("Clock-pin slew", "at most %s ps" % match.group(2), "%s ps (%s)" % (match.group(1), item["name"]),
                       item_status(failed[0]) if failed else "pass", "Clock tree")
    lines += list_table("Clock-pin slew, %s, sign-off %s check (%s)" % (report.tag, literal("clocks"),
                                                                       report.source(signoff.path)),
                        ["Mode", "Corner", "Worst (ps)", "Limit (ps)", "Worst pin", "Pins over", "Status"],
                        rows, [8, 8, 10, 10, 40, 12, 12])
    return lines


def section_bench(report, signoff, bench, goals):
    lines = heading("Throughput and latency", "=")
    width = signoff.figure("bench_array_width")
    if width != SHIPPED_WIDTH:
        raise InputError("sign-off report %s: bench_array_width %g, not the shipped width %d"
                         % (signoff.path, width, SHIPPED_WIDTH))
    handoff = signoff.figure("bench_handoff_cycles")
    cube = signoff.figure("bench_cube_cycles")
    scaled = signoff.figure("cube_cycles_at_width_32")
    handoff_goal = goals["bench_handoff_cycles"]
    cube_goal = goals["cube_cycles_at_width_32"]

    def judged(value, goal):
        return "%s (goal at most %s)" % ("met" if value <= goal else "**missed**", count(goal))

    bench_source = "%s, %d run logs of %s" % (report.source(report.args.bench_w32), bench["runs"],
                                              literal("make bench-w32"))
    rows = [
        ["Handoff: last K word read to the first P at the PV array (cycles)", str(SHIPPED_WIDTH), count(handoff),
         judged(handoff, handoff_goal), "sign-off figure bench_handoff_cycles"],
        ["Handoff (cycles), largest of the runs", str(WIDE_WIDTH), count(bench["handoff"]),
         judged(bench["handoff"], handoff_goal), bench_source + ", FIGURE handoff_cycles"],
        ["Interior query cube (cycles)", str(SHIPPED_WIDTH), count(cube), "scaled in the next row",
         "sign-off figure bench_cube_cycles"],
        ["Interior query cube scaled to width 32 (cycles x width / 32)", "%d, scaled" % SHIPPED_WIDTH,
         count(scaled), judged(scaled, cube_goal), "sign-off figure cube_cycles_at_width_32"],
        ["Interior query cube (cycles)", str(WIDE_WIDTH), count(bench["cube_cycles"]),
         judged(bench["cube_cycles"], cube_goal), bench_source + ", FIGURE cube_cycles"],
    ]
    for row, target in ((rows[0], "Handoff at width %d (cycles)" % SHIPPED_WIDTH),
                        (rows[1], "Handoff at width %d (cycles)" % WIDE_WIDTH),
                        (rows[3], "Interior query cube, width %d scaled to %d (cycles)" % (SHIPPED_WIDTH, WIDE_WIDTH)),
                        (rows[4], "Interior query cube at width %d (cycles)" % WIDE_WIDTH)):
        goal = handoff_goal if "Handoff" in target else cube_goal
        report.add_summary(target, "at most %s" % count(goal), row[2], row[3].startswith("met"),
                           "Throughput and latency")
    lines += list_table("Bench figures, %s; goals from %s" % (report.tag, report.source(report.args.limits)),
                        ["Figure", "Array width", "Measured", "Against the goal", "Source"],
                        rows, [34, 10, 10, 18, 28])
    return lines


def section_size(report, signoff, utilization, vt, goals):
    lines = heading("Cells and areas", "=")
    placed = signoff.figure("placed_cells")
    synthesized = signoff.figure("synth_cells")
    die = signoff.figure("die_area_um2")
    die_width = signoff.figure("die_width_um")
    die_height = signoff.figure("die_height_um")
    core = signoff.figure("core_area_um2")
    cell_area = signoff.figure("cell_area_um2")
    macro_area = signoff.figure("macro_area_um2")

    # The flow's reports and the sign-off run must be of one database.
    where = "sign-off report %s and %s" % (signoff.path, report.util_path)
    if placed != utilization["cells"] or placed != vt["total"]:
        raise InputError("%s and %s: %d, %d and %d standard cells; the inputs are not of one database"
                         % (where, report.vt_path, placed, utilization["cells"], vt["total"]))
    for name, signed, flow in (("core area", core, utilization["core"]), ("macro area", macro_area, utilization["macros"]),
                               ("standard-cell area", cell_area, utilization["cell_area"])):
        if abs(signed - flow) > ROUNDING:
            raise InputError("%s: %s %.1f and %.1f um2; the inputs are not of one database" % (where, name, signed, flow))
    if abs(die_width * die_height - die) > 0.01 * die_width + 0.01 * die_height + 0.01:
        raise InputError("sign-off report %s: die area %.1f um2 is not %.3f x %.3f um" % (signoff.path, die, die_width, die_height))

    signed_source = "sign-off figure %s"
    util_source = report.source(report.util_path)
    rows = [
        ["Standard cells, placed and routed", count(placed), "bar %s (%s)" % (count(goals["cells"]),
                                                                              report.source(report.args.limits)),
         (signed_source % "placed_cells") + ", equal in " + util_source],
        ["Standard cells, synthesized", count(synthesized), "about 50,000 planned (doc/plan.rst)",
         signed_source % "synth_cells"],
        ["Flip-flops, buffers (placed)", "%s, %s" % (count(utilization["flops"]), count(utilization["buffers"])),
         "none", util_source],
        ["Die (um2)", "%s (%.3f x %.3f um)" % ("{:,.1f}".format(die), die_width, die_height),
         "goal at most %s, %s" % (count(goals["die_area_um2"]), "met" if die <= goals["die_area_um2"] else "**missed**"),
         signed_source % "die_area_um2"],
        ["Core (um2)", "{:,.1f}".format(core), "none", signed_source % "core_area_um2"],
        ["Standard cells (um2)", "{:,.1f}".format(cell_area), "none", signed_source % "cell_area_um2"],
        ["Macros (um2)", "{:,.1f}".format(macro_area), "none", signed_source % "macro_area_um2"],
        ["Utilization of the rows less the ring channels", "%.1f%%" % utilization["utilization"], "none", util_source],
    ]
    report.add_summary("Standard cells, placed and routed", "bar %s" % count(goals["cells"]), count(placed),
                       placed <= goals["cells"], "Cells and areas")
    report.add_summary("Die area", "at most %s um2" % count(goals["die_area_um2"]), "{:,.1f} um2".format(die),
                       die <= goals["die_area_um2"], "Cells and areas")
    lines += list_table("Size, %s" % report.tag, ["Figure", "Measured", "Limit", "Source"], rows, [30, 22, 24, 24])
    return lines


def section_power(report, signoff, macros):
    lines = heading("Power", "=")
    errors = signoff.stopped("power")
    if errors:
        return lines + power_stopped(report, signoff, macros, errors)
    item = signoff.item("power", "total")
    match = parse_item(signoff, "power", item, POWER_TEXT)
    total = signoff.figure("power_mw")
    if abs(float(match.group(1)) - total) > 0.006:
        raise InputError("sign-off report %s: power item says %s mW, the figure power_mw %.3f"
                         % (signoff.path, match.group(1), total))
    parts = [(name, signoff.figure(name + "_power_mw")) for name in
             ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")]
    lines += ["Sign-off's power check puts the block at %.2f mW on the bench run %s, mode %s, corner %s "
              "(figure power_mw, %s)." % (total, literal(match.group(2)), literal(match.group(3)),
                                          literal(match.group(4)), report.tag), ""]
    lines += list_table("Power by kind and by group, %s, sign-off figures (mW)" % report.tag,
                        ["Figure", "mW"], [[name + "_power_mw", "%.2f" % value] for name, value in parts], [60, 40])
    notes = signoff.check("power").get("notes") or []
    if notes:
        lines += ["Sign-off's notes on the power check:", ""] + ["* " + note for note in notes] + [""]

    tsv = report.source(report.tsv_path)
    rows, below = macro_rows(macros)
    lines += list_table("Power of each macro in sign-off's power and IR analysis, %s, column total_w of %s: "
                        "the macro's Liberty model at the workload's activity, against the specification's "
                        "figures (doc/plan.rst, Power grid)" % (report.tag, tsv),
                        ["Instance", "Master", "Use", "Power (mW)", "Specification (mW)", "Difference",
                         "At or above"], rows, [30, 16, 12, 10, 12, 10, 10])
    in_tsv = sum(macro["total"] for macro in macros)
    macro_figure = dict(parts)["macro"]
    lines += ["The rows of the %d macros in %s add up to %.2f mW, against the specification's %.1f mW for them "
              "(%+.2f mW); sign-off's figure macro_power_mw is %.2f mW (a difference of %.2f mW from the rows)."
              % (len(macros), tsv, in_tsv, MACRO_SPEC_MW, in_tsv - MACRO_SPEC_MW, macro_figure,
                 macro_figure - in_tsv), ""]
    report.add_summary("Power of the workload", "none", "%.2f mW" % total, "pass" if item["status"] == "pass"
                       else item_status(item), "Power")
    report.add_summary("Macro power in sign-off's power and IR analysis, against the specification's figures",
                       "at or above each figure", "%d of %d below" % (len(below), len(macros)), not below, "Power")
    if below:
        lines += [".. warning::", "",
                  "   %d of the %d macros draw less than the specification's figure in sign-off's power and IR "
                  "analysis: %s. At these macros sign-off judges the IR drop at a lighter load than the "
                  "specification's." % (len(below), len(macros), ", ".join(literal(name) for name in below)), ""]
    else:
        lines += ["No macro draws less than the specification's figure, so sign-off judges the IR drop at a load "
                  "no lighter than the specification's.", ""]
    return lines


def macro_rows(macros):
    """The rows of the macro power table, and the instances whose power is below the specification's figure."""
    rows = []
    below = []
    for macro in macros:
        spec, use, _ = MACRO_SPEC[macro["master"]]
        at_or_above = macro["total"] >= spec - MACRO_EPSILON_MW
        if not at_or_above:
            below.append(macro["instance"])
        rows.append([literal(macro["instance"]), literal(macro["master"]), use, "%.3f" % macro["total"],
                     "%.1f" % spec, "%+.1f%%" % (100.0 * (macro["total"] / spec - 1.0)),
                     "yes" if at_or_above else "**no**"])
    return rows, below


def power_stopped(report, signoff, macros, errors):
    """The power section of a run whose sign-off power check did not run to its end: no total power, and
    each macro's Liberty power from power/instances.tsv against the specification's figure, shown and
    not judged."""
    tsv = report.source(report.tsv_path)
    lines = stopped_lines(signoff, "power", errors,
                          "This report therefore gives no total power of the block: the figure power_mw and the "
                          "figures by kind and group are not read, and no figure stands in for them.")
    rows, below = macro_rows(macros)
    lines += list_table("Liberty power of each macro, %s, column total_w of %s as the stopped check leaves it: "
                        "the macro's Liberty model at the workload's activity, against the specification's "
                        "figures (doc/plan.rst, Power grid)" % (report.tag, tsv),
                        ["Instance", "Master", "Use", "Liberty power (mW)", "Specification (mW)", "Difference",
                         "At or above"], rows, [30, 16, 12, 12, 12, 8, 10])
    lines += ["The rows of the %d macros in %s add up to %.2f mW, against the specification's %.1f mW for them. "
              "Sign-off judged neither power nor IR drop at these figures, since its power check did not run "
              "to its end, so they are shown and not judged." % (len(macros), tsv,
                                                                  sum(macro["total"] for macro in macros),
                                                                  MACRO_SPEC_MW), ""]
    report.add_summary("Power of the workload", "none", "not measured", not_measured("power"), "Power")
    report.add_summary("Macro power in sign-off's power and IR analysis, against the specification's figures",
                       "at or above each figure", "Liberty model only: %d of %d below" % (len(below), len(macros)),
                       "not judged: sign-off power check stopped", "Power")
    return lines


def ir_rows_signoff(signoff, goals):
    """The static IR drop of each rail from sign-off's ir check and its logs ir/RAIL.log, which must agree.

    One row for each rail of RAILS, a dict: rail, percent (worst drop, % of the supply), limit (%),
    millivolts (worst drop), average_mv, where (the worst point), status, supply (V, None if the log
    gives none above 0), power_mw (the log's total power) and source (the file read)."""
    items = signoff.items("ir", "drop/")
    rows = []
    for rail in RAILS:
        name = "drop/" + rail
        if name not in items:
            raise InputError("sign-off report %s: check 'ir' has no item '%s'" % (signoff.path, name))
        item = items[name]
        match = parse_item(signoff, "ir", item, IR_TEXT)
        percent, limit, millivolts = float(match.group(1)), float(match.group(2)), float(match.group(3))
        if limit != goals["ir_drop_pct"]:
            raise InputError("sign-off report %s: ir item %s has the limit %g%%, the limits file ir_drop_pct %g%%"
                             % (signoff.path, name, limit, goals["ir_drop_pct"]))
        log_path = os.path.join(signoff.folder, "ir", rail + ".log")
        log = parse_ir_log(log_path, rail)
        if abs(log["percent"] - percent) > 0.0051 or abs(log["worst"] * 1e3 - millivolts) > 0.11:
            raise InputError("%s (%.2f%%, %.1f mV) and sign-off item %s (%s%%, %s mV) disagree"
                             % (log_path, log["percent"], log["worst"] * 1e3, name, match.group(1), match.group(3)))
        rows.append({"rail": rail, "percent": percent, "limit": limit, "millivolts": millivolts,
                     "average_mv": log["average"] * 1e3,
                     "where": "%s at (%s, %s)" % (literal(match.group(4)), match.group(5), match.group(6)),
                     "status": item_status(item), "supply": log["supply"] if log["supply"] > 0 else None,
                     "power_mw": log["power"] * 1e3, "source": log_path})
    return rows


# The IR logs print the total power to three significant digits: they agree with sign-off's figure
# power_mw within half a unit of the third digit, at most 0.5%.
IR_POWER_ROUNDING = 0.005


def section_ir(report, signoff, goals):
    lines = heading("Static IR drop", "=")
    logs = ", ".join(literal("ir/%s.log" % rail) for rail in RAILS)
    errors = signoff.stopped("ir")
    if errors:
        lines += stopped_lines(signoff, "ir", errors,
                               "This report therefore gives no drop of either rail: the logs %s are not read, "
                               "and no figure stands in for them." % logs)
        for rail in RAILS:
            report.add_summary("Static IR drop, %s" % rail, "at most %g%%" % goals["ir_drop_pct"], "not computed",
                               not_measured("ir"), "Static IR drop")
        return lines
    rails = ir_rows_signoff(signoff, goals)
    rows = []
    for row in rails:
        rows.append([row["rail"], "%.2f%%" % row["percent"], "%.1f" % row["millivolts"], "%.1f" % row["average_mv"],
                     row["where"], "%g%%" % row["limit"], row["status"], report.source(row["source"])])
        report.add_summary("Static IR drop, %s" % row["rail"], "at most %g%%" % row["limit"],
                           "%.2f%% (%.1f mV)" % (row["percent"], row["millivolts"]), row["status"], "Static IR drop")
    supply = [row["supply"] for row in rails if row["supply"]]
    if not supply:
        raise InputError("IR logs in %s: no supply voltage above 0" % os.path.join(signoff.folder, "ir"))
    lines += list_table("Static IR drop per rail, %s, sign-off %s check and its logs" % (report.tag, literal("ir")),
                        ["Rail", "Worst drop", "Worst (mV)", "Average (mV)", "Worst at", "Limit", "Status", "Log"],
                        rows, [6, 10, 9, 9, 30, 7, 12, 17])
    notes = signoff.check("ir").get("notes") or []
    if notes:
        lines += ["Sign-off's notes on the IR check:", ""] + ["* " + note for note in notes] + [""]
    lines += ir_load_lines(signoff, rails)
    lines += share_lines(report, rails, supply[0], goals)
    return lines


def ir_load_lines(signoff, rails):
    """The power that sign-off judged the drops at: its power check's figures, which the IR logs' total
    power must agree with; not read when the power check stopped."""
    if signoff.stopped("power"):
        return ["The power that sign-off judged these drops at is not read: its %s check did not run to its "
                "end, so the figures power_mw and macro_power_mw are not read." % literal("power"), ""]
    total = signoff.figure("power_mw")
    macro = signoff.figure("macro_power_mw")
    for row in rails:
        if abs(row["power_mw"] - total) > IR_POWER_ROUNDING * total:
            raise InputError("%s (total power %.3g mW) and sign-off figure power_mw (%.2f mW) disagree"
                             % (row["source"], row["power_mw"], total))
    return ["Sign-off judged these drops at the power of its power check: the logs' total power is the "
            "figure power_mw, %.2f mW, of which the ten macros draw %.2f mW (figure macro_power_mw), against "
            "the specification's %.1f mW for them (doc/plan.rst, Power grid)." % (total, macro, MACRO_SPEC_MW), ""]


def share_lines(report, rails, volts, goals):
    """The table of the share of the IR-drop limit that each rail's drop uses."""
    rows = []
    for row in rails:
        limit = goals["ir_drop_pct"]
        percent = row["percent"]
        rest = limit - percent
        rows.append([row["rail"], "%.2f%% of %g%%" % (percent, limit), "%.0f%%" % (100.0 * percent / limit),
                     ("%.2f%% (%.1f mV of %.2f V)" % (rest, rest * volts * 10.0, volts)) if rest > 0 else
                     "**none**: the block alone is %.2f%% over" % -rest])
    lines = list_table("Share of the IR-drop limit that the block uses, %s" % report.tag,
                       ["Rail", "Block's drop", "Share of the limit", "Left for the grids above the block's pins"],
                       rows, [10, 25, 20, 45])
    lines += ["The drops of the levels add: the chip grid's own drop to the block's supply pins must stay "
              "within what the last column leaves.", ""]
    return lines


def section_slack(report, signoff):
    lines = heading("Timing slack", "=")
    errors = signoff.stopped("slack")
    if errors:
        lines += stopped_lines(signoff, "slack", errors,
                               "This report therefore gives no slack of any mode or corner, and no figure stands "
                               "in for them.")
        for kind in ("setup", "hold"):
            report.add_summary("Worst %s slack, every mode and corner" % kind, "at least 0", "not measured",
                               not_measured("slack"), "Timing slack")
        return lines
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for kind in ("setup", "output_setup", "hold", "output_hold"):
                item = signoff.item("slack", "%s/%s/%s" % (kind, mode, corner))
                match = parse_item(signoff, "slack", item, SLACK_TEXT)
                text = ps(float(match.group(1)), signed=True)
                if item["status"] != "pass":
                    text = "**%s** (%s" % (text, item_status(item))
                    if match.group(5):
                        text += "; %s of %s endpoints miss" % (count(float(match.group(5))), count(float(match.group(6))))
                    text += ")"
                row.append(text)
            rows.append(row)
    lines += list_table("Worst slack by mode and corner, %s, sign-off %s check (ps, limit 0)" % (report.tag,
                                                                                               literal("slack")),
                        ["Mode", "Corner", "Setup", "Output setup", "Hold", "Output hold"],
                        rows, [10, 10, 20, 20, 20, 20])
    worst = []
    for kind in ("setup", "hold"):
        items = [signoff.item("slack", "%s/%s/%s" % (kind, mode, corner)) for mode in MODES for corner in CORNERS]
        values = [(float(parse_item(signoff, "slack", item, SLACK_TEXT).group(1)), item) for item in items]
        value, item = min(values, key=lambda pair: pair[0])
        match = parse_item(signoff, "slack", item, SLACK_TEXT)
        report.add_summary("Worst %s slack, every mode and corner" % kind, "at least 0",
                           "%s ps (%s)" % (ps(value, signed=True), item["name"]),
                           "pass" if all(other["status"] == "pass" for other in items) else
                           item_status(next(other for other in items if other["status"] != "pass")), "Timing slack")
        worst.append("* %s: %s ps at %s, from %s to %s" % (kind, ps(value, signed=True), literal(item["name"]),
                                                          literal(match.group(3)), literal(match.group(4))))
    lines += ["Worst register paths:", ""] + worst + [""]
    notes = signoff.check("slack").get("notes") or []
    notes = [note for note in notes if not note.startswith("the worst paths are in ")]
    if notes:
        lines += ["Sign-off's notes on the slack check:", ""] + ["* " + note for note in notes] + [""]
    return lines


def build(args):
    report = Report(args)
    report.vt_path = os.path.join(args.flow_reports, "final_vt_mix.txt")
    report.tree_path = os.path.join(args.flow_reports, "final_clock_tree.txt")
    report.util_path = os.path.join(args.flow_reports, "final_utilization.txt")
    report.tsv_path = os.path.join(args.signoff, "power", "instances.tsv")

    vt = report.attempt(parse_vt_mix, report.vt_path)
    tree = report.attempt(parse_clock_tree, report.tree_path)
    utilization = report.attempt(parse_utilization, report.util_path)
    signoff = report.attempt(Signoff, args.signoff)
    macros = report.attempt(parse_macro_power, report.tsv_path)
    bench = report.attempt(parse_bench, args.bench_w32, args.design)
    goals = report.attempt(read_goals, args.limits)

    sections = []
    if vt:
        sections.append(report.attempt(section_vt, report, vt))
    if tree and signoff:
        sections.append(report.attempt(section_clock, report, tree, signoff))
    if signoff and bench and goals:
        sections.append(report.attempt(section_bench, report, signoff, bench, goals))
    if signoff and utilization and vt and goals:
        sections.append(report.attempt(section_size, report, signoff, utilization, vt, goals))
    if signoff and macros:
        sections.append(report.attempt(section_power, report, signoff, macros))
    if signoff and goals:
        sections.append(report.attempt(section_ir, report, signoff, goals))
    if signoff:
        sections.append(report.attempt(section_slack, report, signoff))
        stopped = report.attempt(lambda: [name for name in READ_CHECKS if signoff.stopped(name)])
    if report.errors:
        return report.errors, None

    title = "Report of run %s" % args.run
    logs = ", ".join(literal("ir/%s.log" % rail) for rail in RAILS)
    inputs = [
        "* the flow's reports of the final database: %s, %s, %s"
        % (report.source(report.vt_path), report.source(report.tree_path), report.source(report.util_path)),
        "* the sign-off output folder %s: %s (verdict %s%s), %s"
        % (report.source(args.signoff), literal("report.json"), literal(signoff.data["verdict"]),
           ", checks not run: " + ", ".join(signoff.data["not_run"]) if signoff.data["not_run"] else
           ", every check run", literal("power/instances.tsv") + (
               "; not %s, since the %s check did not run to its end" % (logs, literal("ir")) if "ir" in stopped
               else " and " + logs)),
        "* the width-32 bench of %s: %s, %d run logs" % (literal("make bench-w32"), report.source(args.bench_w32),
                                                         bench["runs"]),
        "* the goals' bounds in %s" % report.source(args.limits),
    ]
    head = [
        ".. This file is generated by %s from the outputs of run %s at commit %s." % (SCRIPT, args.run, args.commit),
        "   Do not edit it; run 'make report RUN=%s' again instead." % args.run,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "This report is generated by %s (%s) from the outputs of run %s at commit %s, and is not edited "
        "by hand. Every figure below is of that run. It reads:" % (literal(SCRIPT), literal("make report"),
                                                                   literal(args.run), literal(args.commit)),
        "",
    ] + inputs + [
        "",
        "Sign-off's verdict on the run is %s%s." % (literal(signoff.data["verdict"]),
                                                    " (a release run)" if signoff.data.get("release") else ""),
        "",
    ]
    if stopped:
        head += ["Checks that this report reads and that sign-off did not run to their end: %s. The sections "
                 "that read them quote why, judge nothing from them, and give their summary rows the status "
                 "not measured or not judged." % ", ".join(literal(name) for name in stopped), ""]
    body = heading("Summary", "=")
    body += list_table("The statement of work's figures, %s" % report.tag,
                       ["Target", "Limit", "Measured", "Status", "Section"], report.summary, [30, 16, 26, 12, 16])
    for section in sections:
        body += section
    while body and not body[-1]:
        body.pop()
    return [], "\n".join(head + body) + "\n"


def git_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, timeout=30)
    except (OSError, subprocess.SubprocessError) as error:
        raise InputError("git rev-parse --short HEAD: %s" % error)
    commit = result.stdout.strip()
    if result.returncode != 0 or not re.fullmatch(r"[0-9a-f]{4,40}", commit):
        raise InputError("git rev-parse --short HEAD failed: %s" % (result.stderr.strip() or commit))
    return commit


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write doc/report.rst from a release run's outputs.")
    parser.add_argument("--run", required=True, help="name of the run, as in runs/runs.csv")
    parser.add_argument("--commit", help="commit of the run (default: git rev-parse --short HEAD)")
    parser.add_argument("--flow-reports", default="build/flow/pnr/reports", help="the flow's report folder")
    parser.add_argument("--signoff", default="build/signoff/full", help="the sign-off output folder")
    parser.add_argument("--bench-w32", default="build/bench_w32", help="the folder of make bench-w32")
    parser.add_argument("--design", default="design.json", help="design.json, for the bench runs")
    parser.add_argument("--limits", default="signoff/seguidilla_attn.limits.toml", help="the locked limits")
    parser.add_argument("--out", default="doc/report.rst", help="the report to write")
    args = parser.parse_args(argv)

    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        sys.stderr.write("write_report: error: run name '%s' is not a plain name\n" % args.run)
        return 2
    if args.commit is None:
        try:
            args.commit = git_commit()
        except InputError as error:
            sys.stderr.write("write_report: error: %s\n" % error)
            return 1
    elif not re.fullmatch(r"[0-9a-f]{4,40}", args.commit):
        sys.stderr.write("write_report: error: commit '%s' is not a hexadecimal commit id\n" % args.commit)
        return 2

    errors, text = build(args)
    if errors:
        for error in errors:
            sys.stderr.write("write_report: error: %s\n" % error)
        sys.stderr.write("write_report: %d error(s); %s not written\n" % (len(errors), args.out))
        return 1
    try:
        directory = os.path.dirname(args.out)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(args.out + ".tmp", "w", encoding="utf-8") as handle:
            handle.write(text)
        os.replace(args.out + ".tmp", args.out)
    except OSError as error:
        sys.stderr.write("write_report: error: cannot write %s: %s\n" % (args.out, error))
        return 1
    print("write_report: %s written from run %s (commit %s)" % (args.out, args.run, args.commit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
