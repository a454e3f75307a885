Sixth release run
=================

Run ``release_6``: a clean clone of main in a fresh folder, with the build
folder a new empty link (made at 04:03 UTC on 2026-12-21). ``make`` built
synthesis through global route on commit 9c69a1a; the global route showed the
trunk problem below, the tree stage was changed, and ``make final`` rebuilt
from the tree stage on commit 3533e06. ``make signoff`` then ran on f37f489,
which adds only the views built from this database, so make's content stamps
reran no stage. The placed database has the same checksum as release_4's and
release_5's.

Clock trunk
-----------

Commit 7555bf6 took the trunk's double width off (it left M4.W.3 and M5.W.3
markers in release_5's DRC) and kept the double spacing. With the minimum
width the latest sink on the global routes moved from release_5's 352.9 ps to
386.3 ps at SS (``release_6_min_width`` in ``runs/runs.csv``)::

    clock balance, window 60 ps: 436 leaves, sinks from 318.1 to 386.3 ps (skew 68.3)

Every sink moved by about the same amount, since the trunk is common to all
of them, so register slack did not change (+36.0 ps setup at SS after the
stage's repair, as in release_5). With release_2's and release_5's step from
global routes to extraction (about 0.94) that is 360 to 365 ps extracted,
over the limit of 350.

The kit's technology LEF gives each layer a width table (M4 and M5: 0.024,
0.12, 0.216 um and up; M6 and M7: 0.032, 0.16, 0.288 um and up), and the
deck marks any width that is an even multiple of the minimum. The trunk now
takes the table's second width, 0.12 um on M4 and M5 and 0.16 um on M6 and
M7, with double spacing (commit 3533e06). On the global routes::

    clock balance, window 60 ps: 436 leaves, sinks from 271.5 to 333.2 ps (skew 61.7)
      after: sinks from 274.1 to 333.2 ps (skew 59.1), 3 delay buffers on 3 leaves

On extracted parasitics the wide trunk did less than the estimate said: the
ECO stage read the latest sink at 340.4 ps, 7 ps over its global-route
figure, where release_5's double width came 24 ps under. The estimate takes
the wider wire's lower resistance, and extraction also counts its larger
capacitance at the repeater's output. The insertion delay still meets the
limit (340.8 ps at SS in the final report, 9.2 ps of margin), but not the
plan's 300 ps.

Global route and detailed route
-------------------------------

No overflow at global route (17.8% of the M1 to M7 resources used). Timing on
the global routes after the stage's repair: +35.1 ps setup and +20.4 ps hold
at SS, +213.9 ps setup and +9.6 ps hold at FF
(``runs/flow/release_6_global_route_timing.txt``).

The detailed route converged to no marker in its eighth pass (12 threads,
30 GB at its peak, 66 minutes)::

    Number of violations = 18467, 1840, 906, 34, 2, 1, 1, 0

On the stage's own extraction: +58.3 ps setup and +4.8 ps hold at SS,
+206.0 ps setup and -3.3 ps hold at FF.

ECO stages
----------

Both ECO stages completed, for the first time in a build of the head
(``runs/flow/release_6_eco.txt``). The first balanced the clock on its own
extraction and repaired hold::

    clock balance, window 60 ps: 436 leaves, sinks from 268.0 to 340.4 ps (skew 72.5)
      round 0: 15 delay buffers (BUFx2_ASAP7_75t_L) on 15 leaves, step now 14.0 ps
      round 1: 4 delay buffers (BUFx2_ASAP7_75t_L) on 4 leaves, step now 21.1 ps
      after: sinks from 280.7 to 340.4 ps (skew 59.7), 19 delay buffers on 19 leaves
    cells new, resized or moved: 37; nets rerouted: 61
    router violations after the ECO: 0
    after the ECO, extracted
    SS: setup 58.2 ps (total 0.0), hold 6.5 ps (total 0.0)
    FF: setup 211.9 ps (total 0.0), hold -6.6 ps (total -6.6)

The delayed leaves moved one hold path to -6.6 ps at FF. The second stage
(``eco_timing``) put three hold buffers on it and rerouted six nets::

    cells new, resized or moved: 3; nets rerouted: 6
    router violations after the ECO: 0
    after the ECO, extracted
    SS: setup 58.0 ps (total 0.0), hold 11.7 ps (total 0.0)
    FF: setup 211.9 ps (total 0.0), hold 5.4 ps (total 0.0)

Each ECO route took a full first pass over the die and converged in four
passes (89, 68, 68, 0 and 57, 57, 57, 0 markers; 39 and 34 minutes, 32 GB at
the peak). Neither stopped on DRT-1231, so the retry of commit 7d82b04 was
not exercised, and whether it clears that error is still not known. A pin
access run on release_5's ECO database before its route (OpenROAD's
``pin_access``, same layers) gave every signal pin an access point, the
pin named by release_5's error included, and the cells that release_5's ECO
changed were all 46 um or more from it.

Final database
--------------

The project's clock report on extracted parasitics
(``runs/flow/release_6_clock_tree.txt``)::

    clock corner sinks   count      min      max     mean     skew
    clk   SS     all     12623    281.0    340.8    303.9     59.8
    clk   TT     all     12623    231.4    280.8    250.4     49.4
    clk   FF     all     12623    202.8    249.7    223.4     46.8

The skew meets the plan's 60 ps at every corner; the insertion delay meets
the limit of 350 ps at every corner.

Vt mix: 15,313 SLVT of 74,419 cells (20.6%). Utilization over the rows less
the ring channels: 47.7% after routing (the starting figure, 45.8%, is the
floorplan stage's). Ring read paths: +480.5 ps at SS at the worst bank (V
bank 1), no exception touching them (``runs/flow/release_6_ring_reads.txt``).
The scan flush passed on all eight chains (36 of 36 checks). The views
(``make views``) pass ``make views-check`` (``runs/views/release_6_check.txt``);
their sizes and checksums are in ``runs/views/release_6.txt``, and the LEF
and both timing models in ``views/`` are these.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (commit f37f489; nothing of the flow
reran) ran the scan flush, the four-state check, the width-32 bench and
``signoff run`` in full, then the project's checks (``runs/signoff/release_6.txt``,
about 35 minutes for the command). The verdict::

    SIGNOFF FAIL seguidilla_attn (not signed off): 24 passed; failed: routing, drc, slack, record; open: power, ir

- ``slack``, ``drc`` and ``record`` failed only on rows of ``signoff/pending``
  that the run made obsolete ("nothing fails under the pending row"). Setup
  is +58.0 ps at SS (func), hold +3.1 ps at FF, and every slack item passes
  in func and shift at SS, TT and FF. The slack row is removed. DRC found
  no marker outside the stock classes on the default windows, and
  ``signoff run --only drc --seed 1`` and ``--seed 2`` (own ``--out`` each,
  31 minutes each) passed too (``runs/signoff/release_6_drc_seed*.txt``), so
  the wider trunk cleared release_5's M4.W.3 and M5.W.3 markers; the drc row
  is removed. ``--record`` wrote this run's figures into the build's copy of
  ``runs/signoff.csv``; it is not committed, since the run did not pass, and
  the record row stays.
- ``routing`` failed on one marker::

      fail rules/Metal_Spacing/M5: 1 in build/signoff/full/routing/violations.txt: clk_trunk_1 and u_softmax/u_running_sum/net3854 at 124.068 97.475 um

  The router's own count was 0 after the detailed route and after both
  ECO routes; sign-off runs the checker afresh with fixed wires included.
  The marker lies on the trunk's last net near the tap. In the final DEF
  that net runs 6.5 um north on M5, along M5's preferred (vertical) direction, at
  the rule's 0.12 um width (``NEW M5 ( 123996 96720 60 ) ( * 103212 60 )``,
  x from 123.936 to 124.056 um), and the marker is 12 nm east of that
  wire's edge. The kit's M5
  spacing table asks 0.072 um beside a wire wider than 0.025 um, and the
  trunk's rule asks 0.048 um (twice the minimum); whether the router used
  the smaller figure there is not confirmed. A rule spacing of at least
  0.072 um on M4 and M5 is the fix that follows from this, and it is not
  built. No ECO removed the marker, since the flow's own checks do not see
  it.
- ``power`` and ``ir`` stopped on the locked macro power, as in release_5
  (``tool:`` rows). The power check's ``power/instances.tsv`` gives each of
  the ten macros 3.16 to 3.20 mW from Liberty. The project's stand-in
  (``make ir-drop``, ``runs/flow/release_6_ir_drop.txt``) with that table and
  the specification's macro power (18.20 mW of 64.81 mW)::

      PASS  VDD  worst drop 19.97 mV  2.85%  limit 3.0% (21.0 mV); worst node u_fill/input_data\[12\]$_DFF_P_ VDD at (158.8410, 9.4500) um on M1
      PASS  VSS  worst drop 17.61 mV  2.52%  limit 3.0% (21.0 mV); worst node clkbuf_leaf_36_qk_clk VSS at (119.1780, 18.3600) um on M1

  On release_2's database, with that run's macro power, the stand-in read
  4.20% on VDD and 2.94% on VSS where sign-off read 4.22% and 2.96%. The
  block uses 95% of the VDD limit, which leaves 1.0 mV to the chip grid.
- Every other check passed: lock, rebuilt, size, placement, structure,
  design, grid, bench, crossings, coverage, equiv, macros, parasitics,
  electrical, corners, lvs, mutants, gatesim, exceptions, constrained,
  clocks (clock-pin slew 46.7 ps at TT), sdc, rtl (6 of 41,032 points on
  random simulation) and goals.

``make project-checks`` passed eight of eight, ``make ring-reads`` and
``make ir-drop`` passed. ``doc/report.rst`` is generated from this run
(``make report RUN=release_6 COMMIT=f37f489``).

Not done, and weaknesses
------------------------

- The routing marker above is open, and no build has checked a fix.
- The retry on DRT-1231 in the ECO stage was not exercised, and the cause of
  release_5's error is not known.
- The insertion delay at SS (340.8 ps) leaves 9.2 ps to the limit, and the
  global-route estimate of the wide trunk was 7 ps short of extraction.
- The IR drop rests on the project's stand-in, not on sign-off, and leaves
  1.0 mV of the VDD limit; the macros' power rests on their typical-only
  Liberty models.
- The release run with ``--release`` was not made.
