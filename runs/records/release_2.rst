Second release run
==================

Run ``release_2``: ``make final`` on commit 60cc217 (the flow of release_1
with dead logic removed before the scan swap, the rebuilt clock tree, the
denser M7 and mesh, and a 35 ps setup margin at global route), from
release_1's synthesis. The scan and placement stages were rebuilt, and the
clock tree through the detailed route ran on commit 60cc217.

========================  ===============  ===============
figure                    release_1        release_2
========================  ===============  ===============
cells (placed, routed)    79,031           74,108
buffers                   10,602           5,972
hold buffers at the tree  6,300            1,754
SLVT share                18.6%            20.1%
starting utilization      45.7%            45.8%
global route, setup SS    +4.2 ps          +30.7 ps
global route, hold FF     +9.2 ps          +4.2 ps
wire length               570,892 um       569,371 um
router markers            0                3
========================  ===============  ===============

The detailed route took 99 minutes on 8 threads (28.6 GB peak) and stopped
at three markers after 50 iterations::

    Number of violations = 18805, 1707, 813, 36, 10, 6, 6, 3, 3, ...
    violation type: Rect Only  srcs: net:clk
        bbox = (0.0360, 3.9720) - (0.0600, 4.0080) on Layer M4

All three lie on the ``clk`` pin. The clock trunk's non-default rule (double
width on M4 to M7) was also given to the 1 um net from the pin to the first
trunk repeater, and a double-width M4 wire on the 24 nm pin makes a shape that
is not a rectangle. Commit 5ffd255 leaves that net on the default rule. The
stage stopped on the markers, so the ECO stage did not run. The saved
database was filled and streamed by ``flow/tcl/finish.tcl`` outside make,
and sign-off ran on it with ``--only power,ir,slack,clocks,electrical,routing``
(``runs/signoff/release_2.txt``). DRC, LVS and the other checks were not run
on it.

Sign-off timing on extracted parasitics meets setup at SS, TT and FF in both
modes, and the shift-mode reset paths are gone. Two scan links between
falling-edge flops of one K-ring bank miss hold at FF by 6.6 and 1.4 ps,
which the ECO stage would repair. Power and electrical pass.

The project's clock report on extracted parasitics reads 342.3 ps insertion
at SS (within 350) but 96.7 ps of skew (88.5 at TT, 84.5 at FF), worse than
release_1's 83.7. The tree was balanced at the clock-tree stage on the
stages' estimate, which prices every clock wire at M5's resistance, and read
54 ps of skew there. After routing the earliest sinks are registers at the
K ring's channel, the latest again the falling-edge SRAM input registers. The
balance must therefore be taken on routed or at least globally routed clock
wires: the next step is a skew repair after global route, with the estimate
from the global routes, or in the ECO stage on extracted parasitics.

Scan flush
----------

``scripts/scan_flush/flush.py`` traced the eight chains in release_2's final
database and shifted a pattern through each in Verilator: 36 checks passed
(``runs/scan/flush_release_2.txt``), so the chain reordering of the clock-tree
stage kept every chain whole. The same script on release_1's final database
failed, because the stitching report given to it was the one of a later
stitch (chains of 1,802 flops, where release_1's have 1,814): it reported
"traced chains match the stitching report: chains 0 to 6 differ" and seven
flushes with the pattern never coming out. Release_1's own stitching report
was overwritten, so its final netlist has no flush result.

The global route had no overflow on any layer, before and after repair
(``runs/flow/release_2_global_route_congestion.txt``, usage in 10 um bins
against the capacity left after the reserved share; ``runs/flow/release_2_global_route_timing.txt``).
