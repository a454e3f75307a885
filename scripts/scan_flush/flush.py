#!/usr/bin/env python3
"""Scan flush of a stitched database: trace its chains, simulate its netlist in shift mode."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHAINS = 8

# Cell libraries of the flow: LVT and SLVT, one corner (the cell functions are the same at every corner)
LIBRARY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
MACROS = ["fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128"]

# The kit's clock gate: a latch open while CLK is low, then an AND (Liberty gives it no function)
CLOCK_GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def run(command, log, env=None):
    """Run a tool, its output to a log; return (exit code, seconds)."""
    start = time.monotonic()
    with open(log, "w") as stream:
        code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    return code, time.monotonic() - start


# Lines of a stitching report other than chain lines: comments, column headers, summaries
STITCH_REPORT_TEXT = re.compile(r"^\s*$|^#|^chain\s|^scan flops\s|^total scan wire\s")
STITCH_REPORT_CHAIN = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)(\s|$)")


def read_stitch_report(path):
    """Chain lines of the stitching report: ({chain: (domain, length)}, problems)."""
    chains = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = STITCH_REPORT_CHAIN.match(line)
        if match:
            chain = int(match.group(1))
            if chain in chains:
                problems.append(f"chain {chain} listed twice (line {number})")
            chains[chain] = (match.group(2), int(match.group(3)))
        elif not STITCH_REPORT_TEXT.match(line):
            problems.append(f"unparsed line {number}: {line.strip()}")
    return chains, problems


def read_chain_table(path):
    """Chain lines of a chain report: {chain: (domain, length)}."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="stitched OpenROAD database")
    parser.add_argument("--stitch-report", required=True,
                        help="chain report of the database, in its final chain order "
                             "(scan_chains.txt beside a final database)")
    parser.add_argument("--out", default="build/scan", help="output folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    results = []
    lines = []

    # Console lines are kept for flush.txt
    def say(line):
        lines.append(line)
        print(line, flush=True)

    def record(name, passed, detail):
        results.append(passed)
        say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    say(f"scan flush of {Path(arguments.db).name}, seed {arguments.seed}")
    for stale in ("seguidilla_attn_scan.v", "scan_chains.txt", "simulation.log", "flush.txt"):
        (out / stale).unlink(missing_ok=True)

    # The stitching report belongs to the database: without it the chains cannot be checked.
    stitch_report = Path(arguments.stitch_report)
    if not stitch_report.is_file():
        record("stitching report", False, f"{stitch_report} does not exist")
        say("0 passed, 1 failed")
        (out / "flush.txt").write_text("\n".join(lines) + "\n")
        return 1
    say(f"stitching report: {stitch_report}")

    # Netlist and traced chains
    env = dict(os.environ, SCAN_DB=str(Path(arguments.db).resolve()), SCAN_OUT=str(out))
    code, seconds = run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads),
                         str(HERE / "export.tcl")], out / "export.log", env)
    say(f"export: {seconds:.0f} s")
    traced_report = out / "scan_chains.txt"
    if code != 0 or not traced_report.exists():
        record("export", False, f"openroad failed, see {out / 'export.log'}")
        traced = {}
    else:
        for line in traced_report.read_text().splitlines():
            match = re.match(r"check (ok|fail): (.*?): (.*)", line)
            if match:
                record(match.group(2), match.group(1) == "ok", match.group(3))
        traced = read_chain_table(traced_report)

    # Lengths as stitched
    stitched, problems = read_stitch_report(stitch_report)
    if problems:
        record("stitching report", False, f"{stitch_report}: " + "; ".join(problems[:3])
               + (f"; {len(problems) - 3} more" if len(problems) > 3 else ""))
    elif sorted(stitched) != list(range(CHAINS)):
        record("stitching report", False, f"{stitch_report} lists chains {sorted(stitched)}")
    else:
        differ = [chain for chain in range(CHAINS) if traced.get(chain) != stitched[chain]]
        record("traced chains match the stitching report", not differ,
               "all eight" if not differ else "chains " + ", ".join(map(str, differ)) + " differ")

    # Cell models
    # Cells from Liberty, where the kit's clock gate has no function; macros are empty boxes,
    # since in shift mode their outputs reach only functional D inputs.
    netlist = out / "seguidilla_attn_scan.v"
    libraries = [platform / f"lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}{suffix}"
                 for vt in ("LVT", "SLVT") for group, date, suffix in LIBRARY_GROUPS]
    macros = [platform / f"lib/NLDM/{macro}.lib" for macro in MACROS]
    script = ("read_liberty -overwrite -ignore_miss_func " + " ".join(map(str, libraries)) + "; "
              + "read_liberty -lib " + " ".join(map(str, macros)) + "; "
              + f"write_verilog -noattr {out / 'cells.v'}; "
              + f"write_verilog -noattr -blackboxes {out / 'macros.v'}")
    code, seconds = run(["yosys", "-q", "-p", script], out / "cells.log")
    say(f"cell models: {seconds:.0f} s")
    clock_gates = set()
    if netlist.exists():
        clock_gates = set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.MULTILINE))
    (out / "clock_gates.sv").write_text("\n".join(CLOCK_GATE_MODEL.format(name=name)
                                                  for name in sorted(clock_gates)))

    # Simulation
    lengths = {chain: stitched.get(chain, ("", 0))[1] for chain in range(CHAINS)}
    simulated = {}
    if code == 0 and netlist.exists():
        binary = out / "obj" / "scan_flush"
        code, seconds = run(["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                             "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "--top-module", "scan_flush_tb", "-Mdir", str(out / "obj"), "-o", "scan_flush",
                             "-CFLAGS", "-O1",
                             str(out / "cells.v"), str(out / "macros.v"), str(out / "clock_gates.sv"), str(netlist),
                             str(HERE / "scan_flush_tb.sv")], out / "verilator.log")
        say(f"verilator build: {seconds:.0f} s")
        if code == 0:
            plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
            code, seconds = run([str(binary), f"+seed={arguments.seed}", *plusargs], out / "simulation.log")
            say(f"simulation: {seconds:.1f} s")
            for line in (out / "simulation.log").read_text().splitlines():
                match = re.match(r"(PASS|FAIL) chain (\d+): (.*)", line)
                if match:
                    simulated[int(match.group(2))] = (match.group(1) == "PASS", match.group(3))
                elif line.startswith("SIMULATION "):
                    say(f"simulated {line.split()[1]} shift cycles at 5 ns")
    for chain in range(CHAINS):
        passed, detail = simulated.get(chain, (False, f"no simulation result, see logs in {out}"))
        record(f"flush chain {chain}", passed, f"length {lengths[chain]}, {detail}")

    say(f"{results.count(True)} passed, {results.count(False)} failed")
    (out / "flush.txt").write_text("\n".join(lines) + "\n")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
