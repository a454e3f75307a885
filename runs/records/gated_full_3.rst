Run gated_full_3: centred trim buffers and wide gates cut, clock slew still over
================================================================================

Commit b0753d5, in the build folder of run ``gated_full_2``: ``make cts``,
``make build/flow/pnr/5_1_grt.odb`` and ``make final`` with
``FLOW_THREADS=8``, then ``make views``, ``make flow-final-reports`` and a
sign-off run of ``clocks``, ``slack`` and ``rebuilt``
(``runs/signoff/gated_full_3_partial.txt``). The views were committed in
3686e42 (``runs/views/gated_full_3.txt``).

A release run of b0753d5 was started beside it, a clone in a fresh folder
with an empty build folder. Its databases to the clock-tree stage equalled
this run's (md5 of ``4_1_cts.odb``). It was stopped in its detailed route
once this run's sign-off had failed, and gives no figures.

What changed (``runs/records/gated_full_2.rst``): the leaf trim places its
buffer at the centre of its registers, and a local gate that the trim left
driving registers over more than 50 um is cut in two. The stage cut the
fill unit's two slice-0 gates and the result port's three slice-3 gates.

.. list-table::
   :header-rows: 1

   * - Reading
     - gated_full_2 (189efd3)
     - gated_full_3 (b0753d5)
   * - Global route: latest sink at SS, skew (ps)
     - 338.4, 53.6
     - 338.4, 56.1
   * - Detailed route: passes, markers left, time
     - 5 passes, 0, 24 min
     - 7 passes (18,188, 1,670, 715, 38, 4, 4, 0), 0, 23 min
   * - ECO: leaf balance
     - 4 delay buffers, sinks 281.7 to 336.1 ps
     - the QK and softmax trees' delay buffers removed (they held the
       latest sink), then 81 delay buffers on 80 leaves, sinks 270.2 to
       331.1 ps (skew 60.9)
   * - ECO and timing ECO: cells, nets, route passes
     - 24, 47, 4 passes; 3 hold buffers, 6 passes
     - 138, 202, 6 passes; 32 cells, 64 nets, 6 passes
   * - Router's checker over the whole block
     - 600 markers, none at a net with a non-default rule
     - 558, none at a net with a non-default rule
   * - clk insertion SS / TT / FF (ps), extracted
     - 336.6 / 277.7 / 248.2
     - 331.2 / 277.6 / 251.1
   * - clk skew SS / TT / FF (ps), extracted
     - 55.1 / 45.8 / 42.3
     - 58.0 / 48.6 / 49.0
   * - sign-off setup SS, hold FF
     - +37.1, +5.0 ps
     - +47.3, +5.0 ps
   * - sign-off clock-pin slew at TT
     - 67.2 ps, 19 pins over 60
     - 64.0 ps, 12 pins over 60

Excerpts: ``runs/flow/gated_full_3_eco.txt`` (both ECO rounds) and
``runs/flow/gated_full_3_clock_tree.txt``.

The fill unit's pins are now within the limit, and the result port's are not.
A query of every register clock pin's slew in OpenSTA, on sign-off's TT
parasitics of this run, gives the 12 pins behind two BUFx12f trim buffers:

- ``clknet_leaf_18_clk_regs_trim4676``: 8 of the result port's output
  registers, up to 64.0 ps. The buffer ended the clock-tree stage beside its
  leaf buffer at x = 126.5 um, at the west end of its 30 registers (120.6
  to 162.8 um), as before: the stage's placement moved it from the centre.
- ``u_result_port/g_entry[0].u_entry/g_slice[1].gated_clk_trim4673``: 4
  registers of result entry 0, up to 61.3 ps, 32 registers over 51 um.

Elsewhere BUFx12f trims drive 32 registers over 60 to 80 um with 40 to
46 ps. The fix (next commit): a trim buffer whose registers spread over more
than 40 um is a BUFx24.

Not done on this run: the other sign-off checks, the bench, DRC, LVS and the
scan flush.
