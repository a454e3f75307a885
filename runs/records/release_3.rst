Third release run
=================

Run ``release_3``: ``make final`` in a build folder emptied at 14:55 UTC on
2026-12-20 (commit 650779a, the RTL of ab7d08b and the clock-pin rule of
5ffd255). Synthesis through the tap cells ran on that commit. Make's content
stamps then reran the stages whose scripts changed, on the commits named:

==================  ============  ==========================================================
stages rerun        commit        change
==================  ============  ==========================================================
pdn onwards         539aed9       one more M5 and M7 pair on each ring channel's centre line
clock tree onwards  6587951       SRAM clock pins on leaf buffers of their own, root and
                                  spine nets on the trunk's double-width rule, no late-leaf
                                  hoisting, clock balance on global routes and in the ECO
global route on     c9f0095       placer set up before the first delay buffer
ECO onwards         e6bd509       ECO removes a gated tree's delay buffer where that tree
                                  holds the latest sink
==================  ============  ==========================================================

Each stage ran on the scripts as committed at its start (the stamps hold their
checksums), so ``make final`` at e6bd509 or later reruns nothing of it.

Clock tree
----------

Run dev_1 (the same flow with the late-leaf hoisting of release_2) moved 28
late leaves onto their spines' input nets; the softmax unit's gated tree,
whose root net spans the unit's three placement clusters, then took 100 ps on
that net alone, and the tree stage's estimate of the latest sink went from
368 to 436 ps, with every other gated tree delayed to match. Without the
hoisting the stage reads 368.4 ps (the same as release_2's 371.7), and the
hoisting is gone from ``flow/tcl/cts.tcl``.

The ten SRAM clock pins each have a BUFx12f of their own beside the pin,
driven from the net that drives their registers' leaf buffer. In release_2
the macro pin (25 fF) sat on that leaf: K bank 2's leaf was the latest of
the tree (342.3 ps at SS) and K bank 0's leaf had the 12 clock pins over the
60 ps slew limit at TT.

On the global routes the clock balance (``flow/tcl/clock_balance.tcl``)
read the sinks of ``clk`` from 278.8 to 345.5 ps at SS (66.7 ps of skew) and
put 29 delay buffers on 29 early leaves, ending at 286.5 to 345.5 ps
(59.1 ps)::

    clock balance, window 60 ps: 436 leaves, sinks from 278.8 to 345.5 ps (skew 66.7)
      round 0: 24 delay buffers (BUFx2_ASAP7_75t_L) on 24 leaves, step now 24.7 ps
      round 1: 3 delay buffers (BUFx2_ASAP7_75t_L) on 3 leaves, step now 28.8 ps
      round 2: 2 delay buffers (BUFx2_ASAP7_75t_L) on 2 leaves, step now 28.9 ps
      after: sinks from 286.5 to 345.5 ps (skew 59.1), 29 delay buffers on 29 leaves

The latest sinks on the global routes are the normalizer's gated tree
(323.8 to 345.5 ps), which the tree stage had delayed by one buffer to meet
the softmax tree on its estimate; without it the latest sink is 339.8 ps, on
the transposed-V ring's falling-edge write registers. The ECO stage takes
that buffer out when the tree still holds the latest sink on extracted wires.

Global route
------------

No overflow on any layer before or after repair. Timing on the global
routes (``runs/flow/release_3_global_route_timing.txt``)::

    global route, before repair
    SS: setup -13.9 ps (total -60.0), hold 11.7 ps (total 0.0)
    FF: setup 208.1 ps (total 0.0), hold -4.4 ps (total -4.4)
    global route, after repair
    SS: setup 39.9 ps (total 0.0), hold 27.2 ps (total 0.0)
    FF: setup 211.1 ps (total 0.0), hold 6.3 ps (total 0.0)

M7 is a signal layer. Its straps (one pair over every M5 pair of the core, at
10.8 um, and one pair on each ring channel) take 440 of 4,267 M7 tracks
across the core's middle row (10.3%), and the global routes use 30.5% of
M7's routing capacity over the centre of the core
(``runs/flow/release_3_m7_usage.txt``, ``scripts/report_m7_usage.tcl``).

Detailed route
--------------

The detailed route on 8 threads (28.7 GB peak) went through these violation
counts, with these Rect Only markers among them (M4 and M5, a few on M6)::

    Number of violations = 21353, 2849, 1917, 712, 589, 494, 436, 396
    Rect Only            =  1097,  919,  809, 611, 550, 478, 423, 390

After the eighth pass, 2 hours 30 minutes in (its first pass took 50 minutes
while the landing checks ran beside it), it was stopped: the markers fell by
about a tenth a pass, and release_2's route had held three such markers
through 50 passes. A Rect Only marker is a wide wire whose shape at a via is
not a rectangle. The double width and spacing of the trunk's rule had been
given to the 44 root and spine nets in 6587951, and those nets end on the
input pins of some 440 leaf buffers; release_1 and release_2, where only the
trunk had the rule, routed with none outside the ``clk`` pin. Commit 9c276d8
takes the rule off the root and spine nets. The route's log is not kept in
the repository; the figures above are copied from it.

Nothing after the global route ran, so this run has no sign-off result.

Findings on the placement of the softmax unit
---------------------------------------------

The softmax unit sits in three clusters (release_2's picture,
``runs/flow/release_2_final.png``): running sums in the north-west of the
centre, the distance and mantissa banks with most of the P tree in the
centre, and the front end (``u_convert``, ``u_table``, the row-maximum memory
``maximum[16][26]``) in the south-east, east of the query buffer and under
the transposed-V ring. On release_2's routed database no net pulls the
south-east cluster there: its cells have no net to a port, a macro, the V
ring, the fill unit or the PV array; its ties to the QK array are 37 short
nets (the score register, 260 um of half-perimeter wire in all), and its 29
nets to the central cluster (1,359 um) point north-west. Global placement
spreads density: the centre's rows are at 43.8% utilization, the strip under
the V ring at 21.1%, and the group with the weakest outside ties fills the
emptiest rows. The cost in signal wire is about 0.3% of the total, and the
worst path through those cells has +57.6 ps of setup slack at SS (QK score
register through ``u_convert`` and ``u_table``), behind the K ring's write
enable paths. The cost in the clock tree is larger: the softmax unit's gated
tree spans all three clusters, and its root net carried 100 ps in run dev_1
once leaves were moved onto it. No placement guide was added in this run; a
partial blockage over the south-east pocket or a region for the unit between
the QK and PV arrays is the candidate, at the price of about 500 um2 more in
the centre.
