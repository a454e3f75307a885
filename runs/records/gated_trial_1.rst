Run gated_trial_1: local clock gates through global route
=========================================================

Commit 400ccf6 (151 local gates and 5 unit gates), built from an empty build
folder with ``make build/flow/pnr/5_1_grt.odb FLOW_THREADS=8``: synthesis,
floorplan, placement, clock tree and global route. The run stopped there, as
the plan asks, because its clock insertion is over release 1.0's reading at
the same stage. No detailed route, extraction or sign-off was run on it.

For the comparison, commit 0d0a626 (release 1.0) was rebuilt the same way in
a second build folder (``FLOW_THREADS=6``), through global route.

Readings at the same stages
---------------------------

Figures from the stage logs and reports of the two builds
(``logs/cts.log``, ``reports/global_route_clock_balance.txt``,
``reports/global_route_timing.txt``, ``logs/global_route.log``).

.. list-table::
   :header-rows: 1

   * - Reading
     - release 1.0 (0d0a626)
     - gated_trial_1 (400ccf6)
   * - Clock-tree stage: worst setup / hold slack after repair (ps)
     - +15.21 / +10.01
     - +1.08 / +10.01
   * - Clock-tree stage: hold buffers
     - 1,777 and 6
     - 2,328 and 61
   * - Global route: sinks at SS before the leaf balance (ps)
     - 271.5 to 333.2
     - 311.8 to 382.6
   * - Global route: sinks at SS after the leaf balance (ps)
     - 274.1 to 333.2 (skew 59.1), 3 delay buffers
     - 322.7 to 382.6 (skew 59.9), 34 delay buffers
   * - Global route, after repair: SS setup / FF hold (ps)
     - +35.1 / +9.6
     - +36.5 / +9.9
   * - Global route: hold buffers
     - 89
     - 478
   * - Global route overflow
     - 0
     - 0

The latest sink at global route is 49.4 ps later than release 1.0's. On
release 1.0 extraction added 11.2 ps to the global-route reading (333.2 to
344.4 ps, run release_9), so this tree would read about 394 ps extracted,
over the limit of 350 ps. Insertion is the open item of this trial.

Where the insertion goes
------------------------

The latest leaves at global route, read with the stage's own latency
measure (``clock_balance::latency``) on ``5_1_grt.odb``:

* The latest sinks are ungated: the chip-enable and write-enable registers
  of the SRAM wrappers (``u_query_buffer/u_sram/we_fall`` 382.6 ps,
  ``u_out_buffer/u_sram/we_fall`` 379.5 ps, ``u_v_ring/u_bank1/we_fall``
  376.4 ps). Their leaves carry one or two trim buffers (BUFx12f) from the
  clock-tree stage's leaf trim, which delayed them on the stage's estimate
  to meet the gated registers; on the global routes they overshoot.
* The whole tree sits about 30 ps later than release 1.0's: the leaves of
  the unit-gated trees read 360 to 371 ps, and each unit gate has two
  BUFx2 delay buffers ahead of it from the tree balance, which matched the
  unit trees to a later free tree. The free tree now has 225 leaf items (the
  local gates among them) under 20 spines.
* A local gate (ICGx8DC driving 32 registers) takes longer from its clock
  pin to its registers than the leaf buffer that it replaces, so the gated
  write-data registers come after the free registers of the same leaf level;
  the leaf trim then delays the free leaves to meet them.

The write-data branch that the plan budgets (``u_k_ring/u_bank0`` write
data, 344.4 ps extracted on release 1.0) is not the latest here:
``u_k_ring/u_bank2/u_write_data/g_slice[4]`` reads 362.9 ps and the query
buffer's slice 3 reads 371.7 ps at global route.

Power estimate
--------------

``make power-estimate`` on each clock-tree database, at TT, with the gate
duties of the workload run (``make gate-duty``; release 1.0's from
``runs/power/gate_duty_release_9.txt``). The estimate scales the power of the
cells behind each gate by the gate's duty, since OpenSTA gives every pin of a
propagated clock network the clock's activity whatever the gate's output is
set to (``scripts/power_estimate.tcl``). Full outputs:
``runs/power/estimate_release_1_0_cts.txt`` and
``runs/power/estimate_gated_trial_1_cts.txt``.

.. list-table::
   :header-rows: 1

   * - Estimate (mW)
     - release 1.0
     - gated_trial_1
   * - Sequential, combinational, clock with every clock free
     - 19.65, 8.59, 16.07
     - 19.73, 8.29, 16.15
   * - Saved behind the gates at their duties
     - 0.04 (5 gates, 6,359 registers)
     - 10.03 (156 gates, 10,843 registers)
   * - Standard cells with the gates (total less the macros' 31.86)
     - 44.28
     - 34.14

The estimate is not sign-off's figure: release 1.0 read 46.60 mW of cell
power at sign-off against 44.28 mW here. The difference between the two
estimates, 10.1 mW, is the saving that the trial expects before routing.

Trial without the leaf trim
---------------------------

The same placed database (``3_2_placed.odb`` of this run) through the
clock-tree and global-route stages once more, with the clock-tree stage's
leaf trim switched off (its rounds set to none in a copy of the stage
scripts outside the repository; not a flow change), ``-threads 6``:

* global route, sinks at SS before the leaf balance: 284.1 to 376.4 ps
  (skew 92.3); after: 310.3 to 376.4 ps (skew 66.1, over the balance's
  window of 60 ps) with 254 delay buffers on 169 leaves.
* after repair: setup +34.6 ps at SS, hold +9.4 ps at FF; hold buffers 2,804
  and 139 at the clock-tree stage, 167 at global route.

The trim accounts for 6.2 ps of the latest sink (382.6 to 376.4 ps) and
keeps the skew within the window; the rest of the 49 ps over release 1.0
lies in the tree above the leaves. The trim stays in the flow.
