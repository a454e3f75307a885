Runs gated_trial_2 to gated_trial_6: clock insertion with the local gates
=========================================================================

Run ``gated_trial_1`` put the latest sink at 382.6 ps at SS on the global
routes, against 333.2 ps for release 1.0 at the same stage. These runs take
the clock-tree and global-route stages again on the same placed database
(``3_2_placed.odb`` of commit 829791b, which equals 400ccf6's RTL and
placement scripts), one change at a time, each read at global route against
release 1.0 (0d0a626, rebuilt to global route in a second build folder).
No run here went past global route; the full build is recorded separately.

Where the 49 ps went
--------------------

Clock arrivals (rise, SS) at each level of the tree, read on the global
routes of ``5_1_grt.odb`` of both builds with a short OpenSTA script
(``estimate_parasitics -global_routing``, every clock cell's input pin):

.. list-table::
   :header-rows: 1

   * - Level (mean arrival, ps)
     - release 1.0
     - gated_trial_1
     - gated_trial_4
   * - Roots at the tap
     - 78.4
     - 100.5
     - 81.5
   * - First spine level
     - 135.4
     - 150.7
     - 134.5
   * - Second spine level
     - 192.6
     - 205.7
     - 189.1
   * - Leaf buffers and local gates of the free tree
     - 244.7
     - 266.5 (buffers), 272.3 (gates)
     - 241.1
   * - Sinks of the unit-gated trees (mean / latest)
     - 307.9 / 333.2
     - 349.4 / 370.9
     - 319.2 / 338.1

Three causes:

* The trunk. With the stage count rounded up, the trunk of 220 um took three
  repeaters where release 1.0's 211 um took two: the roots came 22 ps later.
* The local gates' clock pins. The DC gates (ICGx8DC, ICGx4DC) load the clock
  with 5.9 fF against 2.3 fF for a leaf buffer. The lowest spine nets of the
  free tree carried 69 to 107 fF (release 1.0: 45 to 72 fF), with input slews
  at the leaves up to 180 ps, and the leaves' inputs came 14 ps later.
* The balance. The unit trees' delay buffers are set on the clock-tree
  stage's estimate, which prices clock wires at M5's resistance; they matched
  the unit trees to a free tree that read later on that estimate, and each
  unit gate got two delay buffers instead of one.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change (clock-tree stage)
     - Sinks at SS, global route (ps)
     - Result
   * - gated_trial_2
     - trunk stage count rounded to the nearest; local gates ICGx5 (more than
       15 registers) and ICGx4 (2.2 fF clock pin)
     - 283.7 to 344.5, 346.3 after the leaf balance
     - 36 ps earlier; worst clock slew at SS 139 ps (a K ring fill write
       register slice spread over 118 um)
   * - gated_trial_3
     - as 2, with the delay rounds and the leaf trim measured on a global
       route inside the clock-tree stage (a copy of the stage scripts)
     - 284.9 to 344.0
     - no gain over 2 for 4 more minutes a run; not taken
   * - (stopped)
     - as 2, with gates over 30 um cut among copies (104 copies) or over 60 um
       (39 copies)
     - none
     - 388 and 264 free-tree leaf items, over the 256 that two spine levels
       take; stopped in the clock-tree stage
   * - gated_trial_4 (commit 6e50db8)
     - as 2, with a gate over 30 um made ICGx8DC and one over 80 um cut among
       copies (13 copies, 238 leaf items)
     - 285.0 to 338.2 (skew 53.2), no balance buffer
     - the latest sinks are the V ring's upper write-enable registers on a
       builder leaf spread over 86 um (slew 75 ps), and the softmax tree
       matched to them
   * - gated_trial_5
     - as 4, with five parts of at most 14 per spine level and wide builder
       leaves cut at 70 um
     - 283.9 to 347.5, 9 balance buffers
     - every spine level 5 ps later than with four parts; not taken
   * - gated_trial_6
     - as 4, with builder leaf buffers over 80 um cut among copies (5 copies)
     - 283.5 to 338.4 (skew 54.9)
     - latest sink unchanged (the same registers, now on a copy); their clock
       slew 75 to 58 ps at SS

After repair at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup (ps)
     - FF hold (ps)
     - Hold buffers (clock-tree stage, global route)
     - Overflow
   * - release 1.0
     - +35.1
     - +9.6
     - 1,777 + 6, 89
     - 0
   * - gated_trial_2
     - +34.6
     - +10.0
     - 1,961 + 13, 87
     - 0
   * - gated_trial_4
     - +35.2
     - +9.8
     - 2,431 + 13, 141
     - 0
   * - gated_trial_6
     - +35.6
     - +8.6
     - 2,492 + 11, 181
     - 0

The write-data branch that the plan budgets (333 ps at global route) reads at
most 327.5 ps on gated_trial_6 (``u_k_ring/u_bank1/u_write_data``), so the
write-data registers stay gated.

Power estimate
--------------

``make power-estimate`` on the clock-tree database of gated_trial_6, at TT
with the workload's gate duties (``runs/power/estimate_gated_trial_6_cts.txt``):
32.95 mW of standard cells (64.81 mW in all, less the macros' 31.86 mW),
against 34.14 mW for gated_trial_1 and 44.28 mW for release 1.0 by the same
estimate. The clock network's share with every clock free fell from 16.15 to
14.56 mW with the plain gates. The estimate is not sign-off's figure, which
read 2.3 mW above it on release 1.0.

Open after these runs
---------------------

* Insertion: the latest sink at global route is 5 ps later than release
  1.0's. Release 1.0 gained 11.2 ps from global route to extraction; at that
  step this tree would read about 349.5 ps, within the limit of 350 ps but
  without margin. The full build decides.
* Clock slew: the worst sink at SS on the global routes reads 82 ps (result
  port entry 0, slice 3, behind an ICGx8DC over 57 um), against 66 ps on
  release 1.0, whose worst at TT after extraction was 46.7 ps. The limit of
  60 ps is judged at TT on extracted wires.
