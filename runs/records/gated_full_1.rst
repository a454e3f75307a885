Run gated_full_1: the gated design through detailed route and the ECO
=====================================================================

Commit bc76a41, built in one build folder that started empty on this
machine: ``make build/flow/pnr/5_1_grt.odb FLOW_THREADS=8`` for synthesis to
placement (their inputs are the same in 829791b and bc76a41), then the
clock-tree and global-route stages of run ``gated_trial_6``, then ``make
final FLOW_THREADS=7``. The clock-tree stage's inputs equal bc76a41's (the
stage's md5 stamp and ``flow/tcl/cts.tcl`` of the commit agree). The run
stopped in the ECO stage, so it gives no final database, views or sign-off.

A second build of commit 6e50db8 (``make signoff FLOW_THREADS=7``, run in
another folder at the same time) reproduced gated_trial_4 to global route and
was killed by the kernel's out-of-memory handler in its detailed route: each
detailed route here took 27 to 32 GB of the machine's 47 GB. Only one detailed
route can run at a time.

Readings
--------

.. list-table::
   :header-rows: 1

   * - Reading
     - release 1.0 (release_7 to release_9, same flow)
     - gated_full_1
   * - Global route: latest sink at SS (ps)
     - 333.2
     - 338.4 (skew 54.9)
   * - Detailed route: router passes, markers left
     - 8 passes, 0
     - 8 passes (21,651, 2,273, 1,245, 68, 9, 8, 8, 0), 0
   * - Detailed route: wire length
     - 573,903 um
     - 568,542 um
   * - Extracted, before the ECO: SS setup, FF hold (ps)
     - +58.2, -3.5
     - +51.4, -0.3
   * - Extracted: sinks of ``clk`` at SS before the ECO's leaf balance (ps)
     - 271.4 to 344.4 (skew 73.0)
     - 271.8 to 336.6 (skew 64.8)
   * - After the ECO's leaf balance (ps)
     - 285.0 to 344.4 (skew 59.4), 20 delay buffers
     - 280.2 to 336.6 (skew 56.4), 4 delay buffers
   * - ECO: cells changed, nets rerouted
     - 41, 69
     - 27, 53
   * - ECO route
     - 4 passes (83, 64, 64, 0)
     - stopped, 8,124 markers after 30 passes

Excerpts: ``runs/flow/gated_full_1_global_route_clock_balance.txt``,
``runs/flow/gated_full_1_global_route_timing.txt``,
``runs/flow/gated_full_1_route.txt`` and ``runs/flow/gated_full_1_eco.txt``;
the routed database's picture is ``runs/flow/gated_full_1_route_small.png``.

The latest sink on the ECO's extraction is 336.6 ps at SS, 7.8 ps earlier
than release 1.0's 344.4 ps, where global route read 5.2 ps later: from
global route to extraction this tree lost 1.8 ps, release 1.0's gained
11.2 ps. The insertion delay is now within the limit of 350 ps with 13.4 ps
to spare, on the ECO's own extraction; sign-off's figure has not been taken.

The ECO route
-------------

The ECO stage put four delay buffers on early leaves and repaired 23 hold
endpoints (27 cells changed, 53 nets with their wires removed). The router's
first pass then left 8,134 markers spread over the whole block, and the
following passes did not reduce them (8,124 from the second pass on). Its
third pass stopped on pins without an access point::

    [ERROR DRT-1231] Pin u_qk_array/u_accumulate_tree/_740_/A does not have access point
    [ERROR DRT-1231] Pin u_softmax/distance\[38\]$_DFFE_PP_/D does not have access point
    ... (six pins)

The stage's retry took the wires off those six cells' nets and routed again.
The new first pass left 29,688 markers, and the 30 passes ended at 8,124; the
stage failed as it must::

    Error: eco.tcl, 251 the ECO route left 8124 violations

On release 1.0 the same stage's first pass left 83 markers. Here the first
pass's track assignment covered 334,913 vertical and 245,243 horizontal
wires, about the whole design, and its markers came in every region of the
block, not only beside the 27 changed cells. The stage's route wrote no
marker report (it does now, ``eco_route_violations.rpt``). OpenROAD's
``drt::check_drc`` reads 541 markers on the clean routed database
(``5_2_route.odb``) and 602 on the ECO's, which does not separate them; the
probe below does.

The ECO stage's extraction warned 58 times that a net of the SPEF was not
found (STA-1650), all on the macro clock-buffer nets that the clock-tree
stage's leaf trim renamed (for example
``u_k_ring/u_bank0/u_k_ring/u_bank0/u_k_ring_u_bank0_u_macro_clkbuf_net_trimmed4808_trimmed4895``):
those nets' extracted parasitics are not read in the ECO's timing. Whether
release 1.0's ECO saw the same warning was not checked.

Cause of the ECO route's markers
--------------------------------

A route of two passes on the routed database with no change at all
(``detailed_route -or_seed 17 -droute_end_iter 1 -output_drc``, same
threads and layers, a session of its own) ended with 8,123 markers, so the
ECO's edits are not the cause. Every marker is Metal Spacing, 7,222 on M1 and
900 on M2, and 8,063 of them name a local gate's output net (``gated_clk``)
or a net that the leaf trim made from one, against a register of that net or
a supply rail::

    Metal Spacing
        srcs: inst:u_k_ring/u_write_register/q\[0\]$_DFF_P_ net:u_k_ring/u_write_register/g_slice\[0\].gated_clk_trimmed4756
        bbox = (41.9220, 33.7840) - (41.9440, 33.7950) on Layer M1

252 of those nets carry a rule of double spacing (``CTS_NDR_*``) that the tree
builder gave each gate's output as the root of the gate's tree. On release
1.0 only the five unit gates had such a net, and each drove one root buffer;
the local gates' outputs now reach register clock pins or a trim buffer's
pin. Of the markers that name such a net, 4,254 name a gate's own output and
3,809 a net of the trim. The clock-tree stage now returns every leaf net (one
that drives a register or macro clock pin) and every local gate's output to
the default rule before it saves (214 nets on this placement). The stage was
run with that change; the global route, the detailed route and the ECO have not been run
with it.

Not done
--------

The final database, the views, the scan flush, the width-32 bench, sign-off
and the power check were not run on this commit. The standard-cell power at
sign-off is therefore not known; the project's estimate at the clock-tree
stage is 32.95 mW (``runs/records/gated_trial_2.rst``).
