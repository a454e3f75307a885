"""The ring read report (scripts/report_ring_reads.tcl) fails on exceptions it has to reject.

The functional SDC is copied with the cases of tests/cases/ring_reads appended, and `make
ring-reads` runs on the final database with the copy, in a temporary build folder that links to
the database. The database is RING_READS_DB, by default the flow build's final database
(build/flow/final/seguidilla_attn.odb); the test fails when it is missing. One run takes about
five minutes (extraction and three corners).

    RING_READS_DB=/path/to/seguidilla_attn.odb python3 -m pytest tests/ring_reads -q
"""

import os
import re
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "ring_reads")
FUNC_SDC = os.path.join(ROOT, "flow", "constraints", "seguidilla_attn.func.sdc")
DB = os.environ.get("RING_READS_DB", os.path.join(ROOT, "build", "flow", "final", "seguidilla_attn.odb"))
THREADS = os.environ.get("RING_READS_THREADS", "4")

# Appended in this order; each case's first command line is looked up in the report.
APPENDED = ["read_output_false_path.sdc", "exception_in_loop.sdc"]


def build_sdc(path):
    """The functional SDC with the cases appended; the line number of each case's last command line."""
    with open(FUNC_SDC) as stream:
        text = stream.read()
    if not text.endswith("\n"):
        text += "\n"
    last_lines = {}
    for name in APPENDED:
        with open(os.path.join(CASES, name)) as stream:
            case = stream.read()
        start = text.count("\n")
        text += case if case.endswith("\n") else case + "\n"
        commands = [number for number, line in enumerate(case.splitlines(), start + 1)
                    if line.strip() and not line.lstrip().startswith("#")]
        assert commands, "no command in " + name
        last_lines[name] = commands[-1]
    with open(path, "w") as stream:
        stream.write(text)
    return last_lines


def test_report_rejects_touching_and_unmatched_exceptions(tmp_path):
    assert os.path.isfile(DB), "no final database at %s (set RING_READS_DB)" % DB
    build = tmp_path / "flow"
    (build / "final").mkdir(parents=True)
    # The report rule writes its log where the stages keep theirs.
    (build / "pnr" / "logs").mkdir(parents=True)
    database = build / "final" / "seguidilla_attn.odb"
    database.symlink_to(os.path.abspath(DB))
    sdc = tmp_path / "seguidilla_attn.func.sdc"
    lines = build_sdc(sdc)

    # -o: the linked database is taken as it is; make never starts a stage for it.
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", ROOT, "ring-reads", "FLOW_BUILD=%s" % build,
         "FLOW_SDC=%s" % sdc, "FLOW_THREADS=%s" % THREADS, "-o", str(database)],
        capture_output=True, text=True, timeout=3600)
    reports = build / "pnr" / "reports"
    assert result.returncode != 0, "make ring-reads passed:\n" + result.stdout + result.stderr
    assert not (reports / "final_ring_reads.txt").exists(), "a failing report was left as the make target"
    failed = reports / "final_ring_reads.txt.failed"
    assert failed.is_file(), "no failed report:\n" + result.stdout + result.stderr
    report = failed.read_text()
    findings = report.split("ring read paths: FAIL", 1)
    assert len(findings) == 2, "no list of findings in the report"
    findings = findings[1].split("Worst path of each bank at SS", 1)[0]

    # The false path on a read output touches the paths, and its endpoint is no longer timed
    # from that bank.
    line = lines["read_output_false_path.sdc"]
    assert re.search(r"seguidilla_attn\.func\.sdc line %d: set_false_path -setup -through "
                     r"\{u_v_ring/u_bank2/u_macro/rd_out\[17\]\} touches the ring read paths" % line,
                     findings), findings
    assert re.search(r"u_v_ring/u_bank2/u_macro: 1 endpoints not timed at SS", findings), findings

    # Calls from a loop cannot be matched to the file's lines.
    line = lines["exception_in_loop.sdc"]
    assert re.search(r"seguidilla_attn\.func\.sdc line %d: exception command not written as a command "
                     r"of its own" % line, findings), findings
    assert len(re.findall(r"seguidilla_attn\.func\.sdc line %d: set_false_path issued but not written "
                          r"there as a command" % line, findings)) == 2, findings

    # The exceptions of the SDC as shipped are clear, and the shift SDC was checked too.
    assert "shift mode: seguidilla_attn.shift.sdc" in report
    assert report.count("TOUCHES the ring read paths") == 1, report
