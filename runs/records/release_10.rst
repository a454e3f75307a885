Tenth release run: commit 6478319, passed, with two mutant survivors
====================================================================

Run ``release_10``: a clean clone of main at commit 6478319 (the views of
run ``gated_full_5``) in a fresh folder, with the build folder a new empty
link (made at 08:13 UTC on 2026-12-23), and ``make -j3 FLOW_THREADS=8
signoff SIGNOFF_FLAGS=--record``, uninterrupted from synthesis to the
project's checks: make's exit status 0, from 08:13:44 to 09:54:28, 1 hour
41 minutes. Then ``signoff run signoff/seguidilla_attn.toml --release`` on
the same build, with its own ``--out`` (09:56 to 10:06). Both passed::

    SIGNOFF PASS seguidilla_attn: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS seguidilla_attn: 30 passed; not applicable: frozen, antenna, levels, faults

DRC on seeds 1 and 2 passed beside it, as did ``make project-checks`` and
``make ring-reads`` (``runs/signoff/release_10*.txt``). Its databases equal those of run
``gated_full_5`` (md5 of the clock-tree, routed, ECO and final databases),
and its figures are those of ``runs/records/release_11.rst``.

Why it is not release 1.1
-------------------------

Sign-off's ``mutants`` check passed at 28 of 30 (the bar is 26), with two
survivors (``mutants/mutants.csv``)::

    23,all,survived,,rtl/clock_gate.sv:9: u_k_ring.u_bank0.u_address.g_slice[0].u_gate.test_enable inverted at pin SE of u_k_ring.u_bank2.u_write_data.g_slice[1].u_gate.u_icg
    27,all,survived,,"rtl/gated_register.sv:37: u_result_port.g_entry[0].u_entry.q[58] stuck at 1 (Yosys's $dff, pin Q, bit 26 of 32)"

Mutant 27 forces bit 58 of the result port's first buffer entry to 1, bit 3
of the exponent of the beat's fourth BF16 value. Beats pass through the
entries only while ``res_ready`` is low, which only bench run
``backpressure`` does, and with Verilator's default seed none of the beats
that entry 0 held had that bit at 0. The mutant's own bench, run by hand
with ``+verilator+seed+2`` to ``+verilator+seed+5`` on the same run,
failed each time (it passed with seed 1), and the design without it passed
with seed 2. Commit e3b6f31 adds the
run ``+test=backpressure +verilator+seed+2`` to ``design.json``; with it,
``signoff run --only lock,design,bench,coverage,mutants`` catches mutant 27
(29 of 30) with coverage unchanged. Mutant 23 opens one write-data clock
gate on every cycle, which changes no output (``runs/records/release_11.rst``,
Weaknesses).

A survivor that a bench run can catch is answered with a better test before
the release, so the release run was made again on e3b6f31 (run
``release_11``).
