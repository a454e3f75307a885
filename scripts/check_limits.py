#!/usr/bin/env python3
"""Project checks: the specification's limits applied to the project's own reports.

Reads three reports and judges them against the limits of doc/plan.rst (Budgets,
Floorplan) and the statement of work:

  clock tree  scripts/report_clock_tree.tcl (final_clock_tree.txt)
      1. clk insertion delay, the latest sink's late arrival, at most 350 ps at SS, TT, FF
      2. clk skew, latest less earliest sink over flops and macros together (the
         'all' row), at most 80 ps at SS, TT, FF
  Vt mix      scripts/report_vt_mix.tcl (final_vt_mix.txt)
      3. SLVT at most 32% of the standard cells
  floorplan   flow/tcl/floorplan.tcl (floorplan.txt)
      4. starting utilization 46% +/- 0.5 point over the rows left beside the macros,
         their halos and the ring channels

Every report is parsed strictly: a missing or empty file, a line that matches none of
the report's formats, a missing clock or corner, or figures that contradict each other
make the items that rest on that report FAIL. One line is printed per item (and per
corner), then a summary; the exit status is 1 when any item fails, 2 on a usage error.
With --out the same text is also written to a file.
"""

import argparse
import os
import re
import sys

# Limits (doc/plan.rst, Budgets: "Insertion 300 ps, skew 60 ps (limits 350 ps, 80 ps)",
# "SLVT at most 32% of cells"; Floorplan: "4:3 at 46% starting utilization").
CLOCK = "clk"
CORNERS = ("SS", "TT", "FF")
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
SLVT_MAX_PCT = 32.0
UTILIZATION_PCT = 46.0

# Tolerance of the starting utilization. flow/tcl/floorplan.tcl sizes the core for exactly
# 46% and then rounds the core height up to whole rows (0.270 um) and the width, which
# follows from the height at 4:3, up to whole sites (0.054 um). That adds less than one
# row of height and 0.414 um of width: at the present 273.2 x 203.9 um core at most
# 158 um2 on 22,858 um2 of placeable rows, which lowers the share by at most 0.32 point
# (runs/flow/floorplan.txt reads 45.7%, 45.74% from its areas). The rounding only lowers the share;
# the band is kept symmetric, since the specification gives 46% without a direction.
# +/-0.5 point covers the rounding with room for a larger or smaller netlist, while an
# outline set by another bound (the ring blocks' height) or a changed setting falls
# outside. The share is judged from the two areas, not from the printed 0.1-point figure.
UTILIZATION_TOLERANCE_PCT = 0.5
UTILIZATION_NOTE = "tolerance: rounding the core up to whole rows and sites lowers the share by <= 0.32 point"

# Figures printed to 0.1: a difference of rounded figures may be off by 0.15.
ROUNDING = 0.151


class ReportError(Exception):
    """A report that cannot be read or parsed; every item resting on it fails."""


def read_lines(path, what):
    if not os.path.isfile(path):
        raise ReportError("%s report %s: file missing" % (what, path))
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError("%s report %s: cannot read: %s" % (what, path, error))
    lines = text.splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError("%s report %s: empty" % (what, path))
    return lines


def unparsed(what, path, number, line):
    return ReportError("%s report %s line %d: unparsed line '%s'" % (what, path, number, line.strip()))


NUMBER = r"-?\d+(?:\.\d+)?"

CT_TITLE = re.compile(r"^database (\S+), parasitics ([a-z ]+); late arrival of each sink's active edge \(ps\)$")
CT_HEADER = ["clock", "corner", "sinks", "count", "min", "max", "mean", "skew"]
CT_ROW = re.compile(r"^(\S+)\s+([A-Z]+)\s+(flop|macro|all)\s+(\d+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)$"
                    % (NUMBER, NUMBER, NUMBER, NUMBER))
CT_EARLIEST = re.compile(r"^\s+earliest\s+(\S+)$")
CT_LATEST = re.compile(r"^\s+latest\s+(\S+)$")
CT_PORT_TITLE = "Registers on port paths: clock arrival less the clock's mean over its flops (ps)"
CT_PORT_HEADER = ["clock", "corner", "count", "early", "late", "farthest", "register"]
CT_PORT_ROW = re.compile(r"^(\S+)\s+([A-Z]+)\s+(\d+)\s+(%s)\s+(%s)(?:\s+(\S+))?$" % (NUMBER, NUMBER))


def parse_clock_tree(path):
    """Rows of report_clock_tree.tcl: {(clock, corner): {kind: figures}} and the parasitics."""
    what = "clock tree"
    lines = read_lines(path, what)
    rows = {}
    ports = set()
    state = "title"
    parasitics = None
    current = None
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        if not line:
            # Blank lines only end the arrival section.
            if state in ("row", "port_row"):
                continue
            raise unparsed(what, path, number, "<blank>")
        if state == "title":
            match = CT_TITLE.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            parasitics = match.group(2)
            state = "header"
        elif state == "header":
            if line.split() != CT_HEADER:
                raise unparsed(what, path, number, line)
            state = "row"
        elif state == "row":
            match = CT_ROW.match(line)
            if match:
                clock, corner, kind = match.group(1), match.group(2), match.group(3)
                figures = {
                    "count": int(match.group(4)),
                    "min": float(match.group(5)),
                    "max": float(match.group(6)),
                    "mean": float(match.group(7)),
                    "skew": float(match.group(8)),
                }
                key = (clock, corner)
                if current is not None and current != key:
                    raise ReportError("%s report %s line %d: rows of %s %s end without an 'all' row"
                                      % (what, path, number, current[0], current[1]))
                entry = rows.setdefault(key, {})
                if kind in entry:
                    raise ReportError("%s report %s line %d: second '%s' row for %s %s"
                                      % (what, path, number, kind, clock, corner))
                entry[kind] = figures
                current = key
                if kind == "all":
                    state = "earliest"
                continue
            if line == CT_PORT_TITLE and current is None:
                state = "port_header"
                continue
            raise unparsed(what, path, number, line)
        elif state == "earliest":
            if not CT_EARLIEST.match(line):
                raise unparsed(what, path, number, line)
            state = "latest"
        elif state == "latest":
            if not CT_LATEST.match(line):
                raise unparsed(what, path, number, line)
            current = None
            state = "row"
        elif state == "port_header":
            if line.split() != CT_PORT_HEADER:
                raise unparsed(what, path, number, line)
            state = "port_row"
        elif state == "port_row":
            match = CT_PORT_ROW.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            ports.add((match.group(1), match.group(2)))
    if state != "port_row":
        raise ReportError("%s report %s: ends early (%s)" % (what, path, {
            "title": "no title line",
            "header": "no column header",
            "row": "no section 'Registers on port paths'",
            "earliest": "no 'earliest' line after the last 'all' row",
            "latest": "no 'latest' line after the last 'all' row",
            "port_header": "no column header of the port-path section",
        }[state]))
    if not rows:
        raise ReportError("%s report %s: no arrival rows" % (what, path))
    if ports != set(rows):
        raise ReportError("%s report %s: the port-path section covers %s, the arrivals %s"
                          % (what, path, sorted(ports), sorted(rows)))
    for (clock, corner), entry in rows.items():
        check_clock_rows(what, path, clock, corner, entry)
    return parasitics, rows


def check_clock_rows(what, path, clock, corner, entry):
    """The 'all' row must be the union of the flop and macro rows."""
    where = "%s report %s: %s %s" % (what, path, clock, corner)
    parts = [entry[kind] for kind in ("flop", "macro") if kind in entry]
    whole = entry["all"]
    if not parts:
        raise ReportError("%s: an 'all' row without flop or macro rows" % where)
    if whole["count"] <= 0 or whole["count"] != sum(part["count"] for part in parts):
        raise ReportError("%s: 'all' counts %d sinks, the flop and macro rows %d"
                          % (where, whole["count"], sum(part["count"] for part in parts)))
    if whole["min"] != min(part["min"] for part in parts) or whole["max"] != max(part["max"] for part in parts):
        raise ReportError("%s: 'all' min/max %.1f/%.1f differ from the flop and macro rows"
                          % (where, whole["min"], whole["max"]))
    for kind, figures in entry.items():
        if abs(figures["max"] - figures["min"] - figures["skew"]) > ROUNDING:
            raise ReportError("%s %s: skew %.1f is not max %.1f less min %.1f"
                              % (where, kind, figures["skew"], figures["max"], figures["min"]))
        if not figures["min"] - ROUNDING <= figures["mean"] <= figures["max"] + ROUNDING:
            raise ReportError("%s %s: mean %.1f outside min..max" % (where, kind, figures["mean"]))


VT_TITLE = re.compile(r"^database (\S+), (\d+) standard cells$")
VT_ROW = re.compile(r"^([A-Z]+)\s+(\d+) cells\s+(%s)%%\s+(%s) um2$" % (NUMBER, NUMBER))
VT_LABELS = ("LVT", "SLVT", "RVT", "SRAM")


def parse_vt_mix(path):
    """Cell counts by threshold flavour of report_vt_mix.tcl: (total, {label: count})."""
    what = "Vt mix"
    lines = read_lines(path, what)
    total = None
    counts = {}
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        if total is None:
            match = VT_TITLE.match(line)
            if not match:
                raise unparsed(what, path, number, line)
            total = int(match.group(2))
            continue
        if not line:
            raise unparsed(what, path, number, "<blank>")
        match = VT_ROW.match(line)
        if not match or match.group(1) not in VT_LABELS:
            raise unparsed(what, path, number, line)
        label, count, share = match.group(1), int(match.group(2)), float(match.group(3))
        if label in counts:
            raise ReportError("%s report %s line %d: second %s line" % (what, path, number, label))
        if total <= 0:
            raise ReportError("%s report %s: %d standard cells" % (what, path, total))
        if abs(100.0 * count / total - share) > 0.051:
            raise ReportError("%s report %s line %d: %s share %.1f%% is not %d of %d cells"
                              % (what, path, number, label, share, count, total))
        counts[label] = count
    if total is None or total <= 0:
        raise ReportError("%s report %s: no standard cells" % (what, path))
    if sum(counts.values()) != total:
        raise ReportError("%s report %s: flavours add up to %d cells, the title says %d"
                          % (what, path, sum(counts.values()), total))
    # The flow builds on LVT with SLVT (doc/plan.rst); a report without either is not
    # of this design's flow, and a missing SLVT line is not read as zero.
    for label in ("LVT", "SLVT"):
        if label not in counts:
            raise ReportError("%s report %s: no %s line" % (what, path, label))
    return total, counts


FP_AREA = r"(%s) um2" % NUMBER
FP_LINES = [
    ("cell_area", re.compile(r"^standard-cell area \(scan netlist\)\s+%s$" % FP_AREA)),
    ("blocked_area", re.compile(r"^macro and halo area kept free\s+%s$" % FP_AREA)),
    ("channel", re.compile(r"^ring channel\s+\d+ wires / %s tracks per um = %s um, \+ 2 halos = (%s) um$"
                           % (NUMBER, NUMBER, NUMBER))),
    ("ring_block", re.compile(r"^ring block\s+(%s) x (%s) um$" % (NUMBER, NUMBER))),
    ("core", re.compile(r"^core\s+(%s) x (%s) um \(height bound: ([a-z ]+)\)$" % (NUMBER, NUMBER))),
    ("die", re.compile(r"^die\s+(%s) x (%s) um \(aspect (%s)\)$" % (NUMBER, NUMBER, NUMBER))),
    ("placeable_area", re.compile(r"^placeable area\s+%s$" % FP_AREA)),
    ("utilization", re.compile(r"^starting utilization\s+(%s)%%$" % NUMBER)),
]


def parse_floorplan(path):
    """Figures of flow/tcl/floorplan.tcl's report, every line in its order."""
    what = "floorplan"
    lines = [line.rstrip() for line in read_lines(path, what)]
    while lines and not lines[-1]:
        lines.pop()
    figures = {}
    for number, (name, pattern) in enumerate(FP_LINES, 1):
        if number > len(lines):
            raise ReportError("%s report %s: ends before the '%s' line" % (what, path, name.replace("_", " ")))
        match = pattern.match(lines[number - 1])
        if not match:
            raise unparsed(what, path, number, lines[number - 1])
        figures[name] = match.groups()
    if len(lines) > len(FP_LINES):
        raise unparsed(what, path, len(FP_LINES) + 1, lines[len(FP_LINES)])
    cell_area = float(figures["cell_area"][0])
    blocked_area = float(figures["blocked_area"][0])
    placeable_area = float(figures["placeable_area"][0])
    core_width, core_height = float(figures["core"][0]), float(figures["core"][1])
    printed = float(figures["utilization"][0])
    if cell_area <= 0 or placeable_area <= 0:
        raise ReportError("%s report %s: cell area %.1f um2, placeable area %.1f um2"
                          % (what, path, cell_area, placeable_area))
    # Figures are printed to 0.1 um2 and 0.001 um; 1 um2 covers the rounding.
    if abs(core_width * core_height - blocked_area - placeable_area) > 1.0:
        raise ReportError("%s report %s: placeable area %.1f um2 is not the core %.3f x %.3f um less %.1f um2"
                          % (what, path, placeable_area, core_width, core_height, blocked_area))
    share = 100.0 * cell_area / placeable_area
    if abs(share - printed) > 0.051:
        raise ReportError("%s report %s: starting utilization %.1f%% is not %.1f / %.1f um2"
                          % (what, path, printed, cell_area, placeable_area))
    return {"share": share, "printed": printed, "cell_area": cell_area,
            "placeable_area": placeable_area, "bound": figures["core"][2]}


class Results:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, figure, limit, note=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        text = "%-4s  %-28s %-12s %-22s" % ("PASS" if ok else "FAIL", name, figure, limit)
        if note:
            text += "  " + note
        self.lines.append(text.rstrip())

    def note(self, text):
        self.lines.append(text)


def check_clock_tree(results, path):
    insertion_limit = "limit <= %.0f ps" % INSERTION_MAX_PS
    skew_limit = "limit <= %.0f ps" % SKEW_MAX_PS
    try:
        parasitics, rows = parse_clock_tree(path)
        if parasitics != "extracted":
            raise ReportError("clock tree report %s: parasitics '%s'; the limits apply to extracted "
                              "parasitics of the routed database" % (path, parasitics))
        if not any(clock == CLOCK for clock, _ in rows):
            raise ReportError("clock tree report %s: no rows of clock %s" % (path, CLOCK))
    except ReportError as error:
        for corner in CORNERS:
            results.item(False, "%s insertion delay %s" % (CLOCK, corner), "-", insertion_limit, str(error))
        for corner in CORNERS:
            results.item(False, "%s skew %s" % (CLOCK, corner), "-", skew_limit, str(error))
        return
    corners = list(CORNERS) + sorted(corner for clock, corner in rows if clock == CLOCK and corner not in CORNERS)
    for check in ("insertion", "skew"):
        for corner in corners:
            entry = rows.get((CLOCK, corner))
            if check == "insertion":
                name, limit, bound = "%s insertion delay %s" % (CLOCK, corner), insertion_limit, INSERTION_MAX_PS
            else:
                name, limit, bound = "%s skew %s" % (CLOCK, corner), skew_limit, SKEW_MAX_PS
            if entry is None:
                results.item(False, name, "-", limit, "no %s rows at corner %s in %s" % (CLOCK, corner, path))
                continue
            if "macro" not in entry:
                results.item(False, name, "-", limit, "no macro row of %s at %s in %s: the figure must cover "
                             "flops and macros together" % (CLOCK, corner, path))
                continue
            whole = entry["all"]
            figure = whole["max"] if check == "insertion" else whole["skew"]
            note = "latest of %d sinks" % whole["count"] if check == "insertion" else \
                "%.1f - %.1f ps over %d sinks" % (whole["max"], whole["min"], whole["count"])
            results.item(figure <= bound, name, "%.1f ps" % figure, limit, note)


def check_vt_mix(results, path):
    name = "SLVT share of cells"
    limit = "limit <= %.0f%%" % SLVT_MAX_PCT
    try:
        total, counts = parse_vt_mix(path)
    except ReportError as error:
        results.item(False, name, "-", limit, str(error))
        return
    slvt = counts["SLVT"]
    # Judged on the counts, not on the printed share rounded to 0.1.
    ok = slvt * 100.0 <= SLVT_MAX_PCT * total
    results.item(ok, name, "%.2f%%" % (100.0 * slvt / total), limit, "%d of %d cells" % (slvt, total))


def check_floorplan(results, path):
    name = "starting utilization"
    limit = "%.0f%% +/- %.1f point" % (UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT)
    try:
        floorplan = parse_floorplan(path)
    except ReportError as error:
        results.item(False, name, "-", limit, str(error))
        return
    share = floorplan["share"]
    ok = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT + 1e-9
    results.item(ok, name, "%.2f%%" % share, limit,
                 "%.1f / %.1f um2, height bound: %s; %s"
                 % (floorplan["cell_area"], floorplan["placeable_area"], floorplan["bound"], UTILIZATION_NOTE))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the project's reports against the specification's limits.")
    parser.add_argument("--clock-tree", required=True, help="report of scripts/report_clock_tree.tcl")
    parser.add_argument("--vt-mix", required=True, help="report of scripts/report_vt_mix.tcl")
    parser.add_argument("--floorplan", required=True, help="report of flow/tcl/floorplan.tcl")
    parser.add_argument("--out", help="also write the result to this file")
    args = parser.parse_args(argv)

    results = Results()
    results.note("project checks on %s, %s, %s (limits of doc/plan.rst and the statement of work)"
                 % (args.clock_tree, args.vt_mix, args.floorplan))
    check_clock_tree(results, args.clock_tree)
    check_vt_mix(results, args.vt_mix)
    check_floorplan(results, args.floorplan)
    verdict = "PASS" if results.failed == 0 else "FAIL"
    results.note("project checks %s: %d pass, %d fail" % (verdict, results.passed, results.failed))

    text = "\n".join(results.lines) + "\n"
    sys.stdout.write(text)
    status = 0 if results.failed == 0 else 1
    if args.out:
        try:
            directory = os.path.dirname(args.out)
            if directory:
                os.makedirs(directory, exist_ok=True)
            with open(args.out, "w", encoding="utf-8") as handle:
                handle.write(text)
        except OSError as error:
            sys.stderr.write("check_limits: cannot write %s: %s\n" % (args.out, error))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
