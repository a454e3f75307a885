Run gated_full_4: wide trim buffers, the ECO route stopped on kept clock rules
==============================================================================

Commit 20e7c7f, in the build folder of run ``gated_full_3``: ``make cts``
and ``make final`` with ``FLOW_THREADS=8``. The clock-tree stage made 49 of
its 235 leaf trims BUFx24 (registers over more than 40 um), the fix for the
clock slew of ``gated_full_3`` (``runs/records/gated_full_3.rst``). The run
stopped in the ECO stage, so it gives no final database, views or sign-off.

.. list-table::
   :header-rows: 1

   * - Reading
     - gated_full_3 (b0753d5)
     - gated_full_4 (20e7c7f)
   * - Global route: latest sink at SS, skew (ps)
     - 338.4, 56.1
     - 338.4, 56.2
   * - Global route: SS setup, FF hold after repair (ps)
     - +36.3, +10.0
     - +38.0, +10.0
   * - Detailed route: passes, markers left, time
     - 7 passes, 0, 23 min
     - 7 passes (17,906, 1,644, 745, 56, 3, 3, 0), 0, 23 min
   * - Extracted before the ECO: SS setup, FF hold (ps)
     - +46.9, -4.8
     - +46.2, -2.7
   * - ECO leaf balance: sinks at SS (ps)
     - 270.2 to 331.1, 81 delay buffers
     - 273.8 to 335.6, 61 delay buffers
   * - ECO: cells, nets rerouted
     - 138, 202
     - 120, 180
   * - ECO route
     - 6 passes, 0
     - stopped with 108 markers

Excerpts: ``runs/flow/gated_full_4_eco.txt`` and
``runs/flow/gated_full_4_eco_markers.txt``.

The ECO route
-------------

The route's third pass stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_qk_array/reduced_rows\[9\]$_DFF_P_/SE does not have access point

The stage's retry took the wires off that cell's nets and routed again. Its
passes went 18,079, 1,753, 844, 178, then 108 from the fifth pass to the
thirtieth, and the stage failed::

    Error: eco.tcl, 252 the ECO route left 108 violations

Of the 108 markers, 98 are Metal Spacing (M1 33, M2 74, M3 1, with the Short
and end-of-line markers), 79 between a net and ``VDD`` or ``VSS``. Of the
66 signal nets that they name, 58 are clock nets that still carried one of
the tree builder's double-spacing rules (``CTS_NDR_*``) from the clock-tree
stage on: 35 trim nets between two trim buffers of one leaf (the second
round of the trim), the roots of the trees, the unit gates' outputs, the
clock ports' nets and the delay nets. 189efd3 had put only the nets that
drive registers, and the local gates' outputs, on the default rule. It is
the same kind of marker as on run ``gated_full_1``: a rule of double
spacing on M1 and M2 at cell pins beside the rails, which the first route
of a database passes and a later route that reaches the net does not.

The fix (next commit): every clock net but the trunk takes the default rule
at the end of the clock-tree stage. The trunk's own rule (``clock_trunk``)
widens and spaces M4 to M7 only. That stage and global route were run with
it on the same placement (270 clock nets on the default rule): no overflow,
latest sink 338.4 ps at SS and skew 56.0 ps on the global routes, setup
+35.2 ps at SS and hold +10.0 ps at FF after the stage's repair. The
detailed route and the ECO were not run.

Clock slew of the BUFx24 trims
------------------------------

The run has no final database, so sign-off has not measured its slew. A
one-off OpenSTA query of every register clock pin's slew at TT, with
OpenROAD's extraction (the kit's ``rcx_patterns.rules``), was run on two
databases. It is not a committed script, and its figures are estimates
against sign-off's:

================================================  =========================================
Database                                          Worst register clock-pin slew at TT
================================================  =========================================
gated_full_3, final (sign-off read 63.997 ps)     63.997 ps, ``u_result_port/res_data[93]``
gated_full_4, routed, before the ECO              54.6 ps, ``u_sequencer/next_slot[3]``
                                                  (builder leaf ``clkbuf_leaf_62_clk_regs``)
================================================  =========================================

On gated_full_3 the query equals sign-off's figure. On gated_full_4 the
result port's pins are no longer the worst, and no pin is over 60 ps.
