Eighth release run
==================

Run ``release_8``: a clean clone of main at commit bb0d005 in a fresh folder,
with the build folder a new empty link (made at 15:40 UTC on 2026-12-21), and
``make -j3 signoff SIGNOFF_FLAGS=--record``, uninterrupted from synthesis to
the project's checks (make's exit status 0, 4 hours 22 minutes). Nothing in
the flow changed since release_7; the run shows that the head rebuilds the
design from an empty folder in one pass and that sign-off leaves nothing open
but its two ``tool:`` rows.

Result
------

``signoff run`` in full (``runs/signoff/release_8.txt``)::

    SIGNOFF OPEN seguidilla_attn (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

Every check of the design passed, ``routing`` (no marker) and ``rebuilt``
(the committed views equal the built ones) included. ``power`` and ``ir``
stopped on the locked macro power, as on every run since the limits changed
(``tool:`` rows in ``signoff/pending``). ``record`` wrote the run's 16 figures
into ``runs/signoff.csv``; they equal release_7's, so the file is unchanged.
``signoff run --only drc --seed 1`` and ``--seed 2`` (own ``--out`` each, 33
minutes each beside the full run) passed
(``runs/signoff/release_8_drc_seed*.txt``). The project's checks after the
command passed: ``make project-checks`` eight of eight, ``make ring-reads``,
and ``make ir-drop`` (2.85% on VDD, 2.51% on VSS). The scan flush passed 36
of 36, the four-state reset check and the width-32 bench (13,904 cycles)
passed. ``make views-check`` passed; sizes and checksums of the views are
in ``runs/views/release_8.txt``.

Release bars
------------

``signoff run --release`` on this build, with its own ``--out``
(``runs/signoff/release_8_release.txt``, about 30 minutes)::

    SIGNOFF FAIL seguidilla_attn (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

Under the release bars nothing may stay open, so the two ``tool:`` rows
fail; ``record`` passed by comparing the run's figures with
``runs/signoff.csv``. Every other check passed as in the full run.

Same as release_7
-----------------

The build is deterministic with the thread counts pinned. Every stage report
of release_8 is byte-for-byte the same as release_7's (compared with
``cmp``): floorplan, macros, pins, taps, scan reports, global route timing,
clock balance and congestion map, detailed route, both ECO stages, and the
final clock tree, Vt mix, utilization, timing, ring reads and project checks.
The final database ``seguidilla_attn.odb`` and the final netlist are the same
files; the GDS and the SPEF files differ only in the date in their headers,
and the IR stand-in's report only in its paths. So the excerpts committed
for release_7 (``runs/flow/release_7_*``) hold for release_8 too, and are not
committed again. The figures are:

=============================  ==================================
setup, worst                   +58.0 ps at SS
hold, worst                    +2.5 ps at FF
clk insertion SS / TT / FF     344.4 / 284.4 / 252.9 ps
clk skew SS / TT / FF          59.1 / 50.4 / 47.5 ps
SLVT share                     20.58% (15,313 of 74,422 cells)
ring read paths, worst         +480.6 ps at SS (V bank 1)
IR stand-in VDD / VSS          2.85% / 2.51%
global-route overflow          0
router markers                 0 after the route and both ECO routes
=============================  ==================================

One report differs: ``route_check.txt``. Release_7's copy held one line,
since a later ``make`` had started the stage again in that build folder
(fixed by 431a7bb). Release_8's is the whole report
(``runs/flow/release_8_route_check.txt``): the bare checker's 561 markers, by
type and layer, none at a net with a non-default rule, so the stage kept the
ECO database unchanged.

Timeline
--------

From the databases' dates: synthesis to placement 24 minutes, clock tree and
global route 19, detailed route 68 (eight passes to no marker), ECO 50,
``eco_timing`` 46, ``route_check`` 2, finish 5; then views, scan flush and
sign-off, which took about 40 minutes.

Not done, and weaknesses
------------------------

- SIGNOFF PASS is not reached: the ``power`` and ``ir`` checks do not run on
  the locked macro power (``tool:`` rows). The IR drop rests on the project's
  stand-in, which leaves 1.0 mV of the VDD limit; the macros' power rests on
  their typical-only Liberty models.
- The insertion delay at SS leaves 5.6 ps to the limit, and hold at FF is
  +2.5 ps.
- The layout picture of release_8 was not committed: its database is release_7's,
  whose picture is in ``runs/flow/release_7_final_small.png``.
