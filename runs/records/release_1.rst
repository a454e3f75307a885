First full release run
======================

Run ``release_1``: ``make final`` from an empty build folder on commit ec58b3f
(the flow of f741d1c with the detailed route on 8 threads), then
``signoff run signoff/seguidilla_attn.toml`` in full. Synthesis to the global
route took 35 minutes and the detailed route 83 minutes on 8 threads (28.8 GB
peak), converging without a violation::

    Number of violations = 18453, 1688, 935, 38, 0
    cpu time = 10:00:35, elapsed time = 01:22:52, peak = 28810.97 (MB)
    Total wire length = 570892 um, 759212 vias

The finish stage filled every row (145,115 fill and decap cells), wrote the
database, DEF and netlist, and streamed the GDS with KLayout. The sign-off run
took 40 minutes and ended ``SIGNOFF FAIL``. Most failing checks failed only
because their ``signoff/pending`` rows, written before any routed database
existed, had nothing left to cover. The checks with real misses follow.

=====================  ======================================================  ==================
check                  measured                                                limit
=====================  ======================================================  ==================
slack, setup func SS   -28.3 ps, 60 endpoints, -856 ps in all                  0
slack, hold func FF    -1.6 ps, one scan link between falling-edge flops       0
slack, hold shift      -58 ps, ``rst_n`` into its synchronizer and port hold   0
ir                     6.12% (42.9 mV) on VDD, 6.04% on VSS, at 95.5 mW        3%
clocks                 clock-pin slew 66.2 ps at TT on one output-buffer flop  60 ps
rtl                    1,056 of 12,760 registers' next states differ           none
=====================  ======================================================  ==================

DRC (0 markers outside the stock rules), LVS, routing, antenna, grid, macros,
placement, equivalence with the synthesized netlist, gate-level simulation of
all nine bench runs on both netlists, crossings, structure, electrical,
coverage (99.9% lines, 99.2% branches) and mutants passed. The project's
clock report on extracted parasitics reads 345.5 ps insertion and 83.7 ps
skew at SS (84.8 at TT, 87.3 at FF), so this tree meets the insertion limit
on extracted wires but not the skew limit. Its estimate at the clock-tree
stage had read 393.5 ps, since the stages price every clock wire at M5's
resistance.

Causes and fixes
----------------

*Setup.* Every failing path runs from the K ring's bank write enable
``u_k_ring/bank_we[1]`` through the fill unit's write-ready logic to the
enables of its 512-bit skid buffer, fanned out to 87 loads. Global routing had
read +4.2 ps on the same path, so the estimate was 32 ps optimistic. The next
run repairs at global route with a 35 ps setup margin.

*Hold.* The global-route estimate was 10.8 ps optimistic at FF. The next run
repairs with a 20 ps hold margin. In shift, ``rst_n`` and ``presetn`` reached
the synchronizers and the reset bypass with a real hold check that the flow
never repairs, since it times the functional mode. Both resets are now held
inactive in the shift SDC, as the shift protocol keeps them.

*IR drop.* The workload draws 95.5 mW, where the grid was drawn for about
35 mW of logic. 50 mW of it is macro power, the fakeram Liberty's 3.2 mW per
macro with the specification's assumption added on top. The hand estimate put
most of the drop on M6 and M7 segments 43.2 um long. The next run puts M7
over every M5 strap and halves the M8/M9 pitch.

*Clock.* The next run uses the rebuilt tree (trunk from the pin, upper levels
rebuilt, leaves balanced at SS, scan chains reordered by clock leaf), which
read 370 ps insertion and 54 ps skew at SS on estimated wires on this
placement.

*rtl.* Not understood yet: the equivalence of the final and synthesized
netlists passed, and gate-level simulation passed, so the difference lies
between the synthesized netlist and the RTL as the check reads it, or in the
pairing of registers by name. It stays in ``signoff/pending``.

Report excerpts are in ``runs/signoff/release_1.txt``.
