Seventh release run
===================

Run ``release_7``: a clean clone of main in a fresh folder, with the build
folder a new empty link (made at 09:44 UTC on 2026-12-21), and
``make -j3 signoff SIGNOFF_FLAGS=--record``. Synthesis through the ECO
stages ran on commit 732349b. The new stage ``route_check`` was changed twice
while the run went on (30b32dd before it started, ef0f4f8 after its first
attempt, below); make was stopped, the clone brought to ef0f4f8 and
``make signoff`` started again, and make's content stamps reran only
``route_check`` and what follows it.

Changes since release_6
-----------------------

Release_6 left one marker in sign-off's ``routing`` check: M5 Metal Spacing
between the clock trunk's 0.12 um wire (``clk_trunk_1``) and a softmax net.
Each layer's spacing table in the kit's technology LEF asks 0.072 um beside
a wire wider than the minimum (M4 and M5 above 0.025 um, M6 and M7 above
0.033 um), and the trunk's rule asked twice the minimum spacing (0.048 um on
M5). The trunk's rule now states 0.072 um on M4 to M7 (commit 2abcc4a).

The router counted no marker in release_6 after the detailed route and after
both ECO routes, so the flow had no way to see such a marker. A new stage,
``route_check`` (``flow/tcl/route_check.tcl``), runs the router's checker over
the whole ECO database in a session of its own. Where a marker names a net
with a non-default rule, the other signal nets of that marker are routed
again.

Global route and detailed route
-------------------------------

The global route and its timing are the same as release_6's: no overflow
(17.84% of the M1 to M7 resources), latest sink 333.2 ps at SS on the global
routes, +35.1 ps setup and +20.4 ps hold at SS after the stage's repair. The
global router does not see the rule's larger spacing.

The detailed route converged to no marker in its eighth pass (12 threads,
30.2 GB at its peak, 64 minutes)::

    Number of violations = 18447, 1847, 860, 27, 3, 1, 1, 0

On the stage's own extraction: +58.2 ps setup and +4.6 ps hold at SS,
+205.2 ps setup and -3.5 ps hold at FF.

ECO stages
----------

The first ECO stage balanced the clock on extraction and rerouted 69 nets
(``runs/flow/release_7_eco.txt``)::

    clock balance, window 60 ps: 436 leaves, sinks from 271.4 to 344.4 ps (skew 73.0)
      round 0: 19 delay buffers (BUFx2_ASAP7_75t_L) on 19 leaves, step now 14.8 ps
      round 1: 1 delay buffers (BUFx2_ASAP7_75t_L) on 1 leaves, step now 25.5 ps
      after: sinks from 285.0 to 344.4 ps (skew 59.4), 20 delay buffers on 20 leaves
    cells new, resized or moved: 41; nets rerouted: 69
    router violations after the ECO: 0
    SS: setup 58.1 ps (total 0.0), hold 7.7 ps (total 0.0)
    FF: setup 211.7 ps (total 0.0), hold -5.3 ps (total -5.3)

The latest sink on extraction is 344.4 ps, 4.0 ps later than release_6's
340.4 ps with the same global routes, so the trunk's wider spacing did not
make it faster; it leaves 5.6 ps to the limit. The second stage
(``eco_timing``) repaired the hold path with two cells and four nets::

    SS: setup 58.0 ps (total 0.0), hold 11.4 ps (total 0.0)
    FF: setup 211.7 ps (total 0.0), hold 5.1 ps (total 0.0)

The ECO routes converged in four passes each (83, 64, 64, 0 and 51, 51, 51,
0 markers). Neither stopped on DRT-1231.

Route check
-----------

The first form of ``route_check`` rerouted every signal net that a marker of
the bare checker named. On this database the checker reported 561 markers,
on M1 to M6 and on ordinary signal nets::

       229  Lef58EolKeepOut on M2
       117  Lef58EolKeepOut on M3
        65  Metal Spacing on M2
        30  Metal Spacing on M3
        22  Corner Spacing on M2
        22  Corner Spacing on M3
       ... (21 rows, runs/flow/release_7_route_check.txt)

Sign-off's ``routing`` check runs the same checker and leaves out the markers
at the edges of the checker's own tiles; on release_6 it kept one. Routing
202 nets again would have cost a full detailed route for each round, so the
stage was stopped and changed (ef0f4f8): it now reroutes only where a
marker names a net with a non-default rule, and counts the rest, which
sign-off judges. On this database no marker names such a net, so the stage
kept the ECO database as it was (6 minutes, one check)::

    round 0: 561 markers, 0 at a net with a non-default rule
    markers at a net with a non-default rule left: 0; all markers of the bare check: 561

Final database
--------------

The project's clock report on extracted parasitics
(``runs/flow/release_7_clock_tree.txt``)::

    PASS  clk insertion delay SS       344.4 ps     limit <= 350 ps         latest of 12623 sinks
    PASS  clk insertion delay TT       284.4 ps     limit <= 350 ps         latest of 12623 sinks
    PASS  clk insertion delay FF       252.9 ps     limit <= 350 ps         latest of 12623 sinks
    PASS  clk skew SS                  59.1 ps      limit <= 80 ps          344.4 - 285.3 ps over 12623 sinks
    PASS  clk skew TT                  50.4 ps      limit <= 80 ps          284.4 - 234.0 ps over 12623 sinks
    PASS  clk skew FF                  47.5 ps      limit <= 80 ps          252.9 - 205.4 ps over 12623 sinks

Vt mix: 15,313 SLVT of 74,422 cells (20.58%). ``make project-checks``
passed eight of eight (``runs/flow/release_7_project_checks.txt``). Ring
read paths: +480.6 ps at SS at the worst bank (V bank 1), no exception
touching them (``runs/flow/release_7_ring_reads.txt``). The scan flush
passed on all eight chains. The views pass ``make views-check``
(``runs/views/release_7_check.txt``); sizes and checksums are in
``runs/views/release_7.txt``. The LEF abstract is the same as release_6's;
both timing models changed (the mean clk arrival at the registers moved
from 273.8 to 276.7 ps) and are committed in ``views/`` (d8f98d8).

IR drop stand-in (``make ir-drop``, ``runs/flow/release_7_ir_drop.txt``),
with the power check's instance power and the specification's macro power
(18.20 mW of 64.81 mW)::

    PASS  VDD  worst drop 19.97 mV  2.85%  limit 3.0% (21.0 mV)
    PASS  VSS  worst drop 17.60 mV  2.51%  limit 3.0% (21.0 mV)

The power check's ``power/instances.tsv`` gives each of the ten macros 3.16
to 3.20 mW from its Liberty model.

Sign-off
--------

``signoff run`` in full (``runs/signoff/release_7.txt``, 52 minutes beside
the two DRC seed runs and an early run of the routing check)::

    SIGNOFF FAIL seguidilla_attn (not signed off): 25 passed; failed: routing, rebuilt, record; open: power, ir; not applicable: frozen, antenna, levels, faults

- ``routing`` passed all its items but the pending row (no marker). The row
  is removed. The check notes that nets with a non-default rule were held to
  the LEF's spacing, not to that rule's.
- ``record`` wrote the run's 16 figures into ``runs/signoff.csv`` and failed
  only on its pending row; the file is committed from this run and the row
  removed.
- ``rebuilt`` compared the build's timing models with release_6's in
  ``views/``. With release_7's committed, ``signoff run --only rebuilt,lock``
  on this build passes (3 of 3).
- ``power`` and ``ir`` stopped on the locked macro power, as before
  (``tool:`` rows).
- Every other check passed: lock, size, design, structure, placement, bench,
  coverage, grid, crossings, equiv, lvs, electrical, parasitics, corners,
  slack (setup +58.0 ps at SS, hold +2.5 ps at FF), macros, gatesim, rtl,
  mutants, drc, exceptions, constrained, clocks, sdc and goals.

``signoff run --only drc --seed 1`` and ``--seed 2`` (own ``--out`` each,
42 minutes each beside the full run) passed
(``runs/signoff/release_7_drc_seed*.txt``).

A later ``make`` in this build folder started ``route_check`` again: the stage
had copied its unchanged input, and the copy kept the input's date, older
than the stage's stamp. The stage was stopped at once, before it wrote
anything, and the database's date set by hand; the final database was not
touched. Commit 431a7bb gives such a copy the current date, in
``route_check`` and in the ECO stage's path without changes.

Not done, and weaknesses
------------------------

- The release run with ``--release`` was not made; the two ``tool:`` rows
  would fail it.
- The insertion delay at SS leaves 5.6 ps to the limit; the wider trunk
  spacing moved the latest sink 4 ps later than release_6.
- Hold at FF is +2.5 ps.
- The IR drop rests on the project's stand-in, not on sign-off, and leaves
  1.0 mV of the VDD limit; the macros' power rests on their typical-only
  Liberty models.
- ``route_check`` acts only on markers at a net with a non-default rule;
  the other markers of the bare checker are left to sign-off's routing
  check, which found none on this database.
