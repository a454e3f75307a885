Run gated_full_2: the gated design to a final database, and its clock slew
=========================================================================

Commit 189efd3, in the build folder of run ``gated_full_1``: ``make final
FLOW_THREADS=8`` redid global route and every later stage (the clock-tree
stage had been run with 189efd3 before). Synthesis to the clock-tree stage
gave databases equal to those of a clean clone of 189efd3 built in an empty
folder beside it (the same md5 for ``3_2_placed.odb``, ``4_1_cts.odb`` and
``5_1_grt.odb``). ``make views`` and ``make flow-final-reports`` followed, and
a sign-off run of the timing, clock, power and IR checks with
``--only slack,clocks,electrical,power,ir,goals,rebuilt``
(``runs/signoff/gated_full_2_partial.txt``). The views were committed in
f92fa5e (``runs/views/gated_full_2.txt``).

The route
---------

The change of 189efd3 (leaf nets and local gate outputs on the default rule)
cured the ECO route of ``gated_full_1``: both ECO routes converged.

.. list-table::
   :header-rows: 1

   * - Reading
     - release 1.0 (release_9)
     - gated_full_1 (bc76a41)
     - gated_full_2 (189efd3)
   * - Global route: latest sink at SS, skew (ps)
     - 333.2
     - 338.4, 54.9
     - 338.4, 53.6
   * - Detailed route: passes, markers left, time
     - 8 passes, 0
     - 8 passes, 0, 45 min
     - 5 passes (17,563, 1,678, 755, 19, 0), 0, 24 min, 29.7 GB
   * - Extracted before the ECO: SS setup, FF hold (ps)
     - +58.2, -3.5
     - +51.4, -0.3
     - +50.4, -1.4
   * - Clock sinks at SS after the ECO's leaf balance (ps)
     - 285.0 to 344.4
     - 280.2 to 336.6
     - 281.7 to 336.1, 4 delay buffers
   * - ECO: cells, nets rerouted, route passes
     - 41, 69, 4 passes
     - 27, 53, stopped with 8,124 markers
     - 24, 47, 4 passes (118, 105, 103, 0)
   * - Timing ECO: hold buffers, route passes
     - 
     - not reached
     - 3, 6 passes (81, 76, 76, 5, 5, 0)
   * - Router's checker over the whole block
     - 561 (release_7)
     - not reached
     - 600, none at a net with a non-default rule

Excerpts: ``runs/flow/gated_full_2_eco.txt`` (both ECO rounds) and
``runs/flow/gated_full_2_clock_tree.txt`` (``make flow-final-reports``).

Sign-off's checks on the final database
---------------------------------------

==========================  ==============================  ==============================
Figure                      release 1.0 (release_9)         gated_full_2
==========================  ==============================  ==============================
power, whole block          78.37 mW                        67.80 mW
standard cells              46.60 mW                        36.04 mW (goal at most 40.0)
clock network               15.57 mW                        10.77 mW
sequential                  19.88 mW                        14.19 mW
combinational               11.15 mW                        11.08 mW
leakage                     1.56 mW                         1.57 mW
macros                      31.77 mW                        31.76 mW
IR drop VDD / VSS           2.87% / 2.54%                   2.56% / 2.43%
setup, worst (SS)           +58.0 ps                        +37.1 ps
hold, worst (FF)            +2.5 ps                         +5.0 ps
clk insertion SS/TT/FF      344.4 / 284.4 / 252.9 ps        336.6 / 277.7 / 248.2 ps
clk skew SS/TT/FF           59.1 / 50.4 / 47.5 ps           55.1 / 45.8 / 42.3 ps
clock-pin slew at TT        46.7 ps                         67.2 ps, 19 pins over 60
==========================  ==============================  ==============================

The insertion delay and skew are from ``make flow-final-reports``; the other
rows are sign-off's. Power is sign-off's ``power`` check on the workload run
at TT; the standard cells' figure is the goal's formula, ``power_mw -
macro_power_mw``. ``slack``, ``electrical``, ``power``, ``ir`` and ``rebuilt``
passed. ``goals`` could not judge the bench's goals, since ``--only`` left
the bench out, and judged the power goal within its bound.

``clocks`` failed on clock slew at TT::

    fail slew/func/TT: 67.212 ps (at most 60), u_fill/u_entry0/q[27]$_DFF_P_/CLK; 19 of 12716 pins over

A query of every register clock pin's slew in OpenSTA, on sign-off's TT
parasitics of this run, found the 19 pins behind two drivers:

- 12 pins behind ``u_fill/u_entry0/g_slice[0].u_gate/u_icg``, an ICGx8DC
  that drives 32 fill-entry registers spread over 65.7 um (half perimeter),
  up to 67.2 ps. Its twin in ``u_entry1``, over 64.2 um, gave 47.6 ps, and the
  result port's three slice-3 gates, over 57 um, 49.9 to 54.1 ps.
- 7 pins behind ``clknet_leaf_18_clk_regs_trim4676``, the trim buffer
  (BUFx12f) of a builder leaf of 30 result port output registers over
  57.6 um, up to 64.7 ps. The trim put it beside the leaf buffer, which
  sits at the west end of its registers (x = 126.3 um, registers from 120.6
  to 162.8 um), so it drove the whole row from one end.

The fix (clock-tree stage, next commit): a trim buffer sits at the centre of
its registers (a macro's leaf keeps it beside the driver), and a local gate
that the trim left driving registers spread over more than 50 um is cut in
two, the copy on the same spine net as the gate. On the same placement the
stage cut the five gates above and no other.

Setup at SS shrank from +58.0 to +37.1 ps; the cause has not been traced. The
ECO stage's own extraction read +48.7 ps.

Not done on this run: the full sign-off, the bench, gate-level simulation,
DRC, LVS and the scan flush.
