Grid trial: feeding the rows beside the query buffer
=====================================================

A trial of a grid change, judged with the project's IR estimate before any
full run. It is not part of the flow and not in the release.

Cause
-----

Sign-off's ``ir`` check on run release_8's database read 2.87% on VDD and
2.54% on VSS (``runs/signoff/release_8_power_ir.txt``). ``make ir-layers``
on the same database (the split in ``results/none.layers.txt``, which the
flow's own grid gives to the digit) puts the worst instance terminals in the
cell rows on both sides of the query buffer (``fakeram7_64x256`` at x 122.0
to 155.2 um, y 2.2 to 49.0 um, halo 2 um):

* VDD, (158.8, 9.5) um, 19.97 mV: 11.2 mV on the M2 rail, 2.5 mV in the via
  stack M2 to M5, 2.9 mV on M5, 0.3 mV in the vias M5 to M6, 2.9 mV on M6,
  and 0.2 mV on M7 to M9 with their vias;
* VSS, (119.2, 18.4) um, 17.60 mV: 8.3 mV on the M1 rail, 2.6 mV in the via
  stack M1 to M5, 2.7 mV on M5, 0.5 mV in the vias M5 to M6, 2.4 mV on M6,
  and 1.1 mV on M7 to M9 with their vias.

The core's M5 straps stand every 10.8 um, and the macro grid cuts those that
fall within the query buffer's halo. West of the macro the nearest VDD strap
is at x = 112.9 um and the rows run on to the halo at 120.0 um; east of it
the nearest is at 166.9 um and the rows start at the halo at 157.2 um. Those
rows are fed at one end only, over 7 to 10 um, where the fill unit's
registers and the query clock's leaf buffers draw the most current.

A second, smaller fault: the pdn stage removes 7 vias between M2 and M5 at
each of the four straps that end just above the query buffer's halo
(PDN-0195 at y = 51.035 um, x = 123.7, 134.5, 145.3 and 156.1 um), so the
first VDD rail above the halo is fed from 112.9 and 166.9 um only.

Change
------

``pdn_trial.tcl`` is ``flow/tcl/pdn.tcl`` of commit 0d0a626 with two
changes, chosen by ``VARIANT``:

* ``side``: one M5 pair (0.12 um straps) and one M7 pair (0.544 um straps)
  on a line 1 um outside the query buffer's halo on its west and east sides,
  joined to the rails and to M6 and M8 as the core's straps are. Each pair
  covers 0.312 um of M5 and 1.216 um of M7, about seven M5 tracks (pitch
  0.048 um) and twenty M7 tracks (pitch 0.064 um) on each side, next to the
  macro; on the west side these are tracks that the query buffer's pins
  escape on.
* ``top``: the query buffer's macro grid with no halo below and above it, so
  that the core's straps reach the first rail above the halo.
* ``none``: the grid of ``pdn.tcl`` unchanged.

``run.sh`` removes the database's VDD and VSS special wiring, builds the grid
again with the trial's definitions (the signal wiring stays), and runs the
estimate (``flow/tcl/ir_drop.tcl``, each macro at the power table's figure)
and ``scripts/ir_layers.py``::

    runs/trials/query_buffer_feed/run.sh side build/release_8_flow/final/seguidilla_attn.odb \
        build/release_8_power_ir/power/instances.tsv build/trials

with ``build/release_8_flow`` run release_8's flow folder and
``build/release_8_power_ir`` the output folder of the sign-off run above.

Results
-------

Estimate of each variant on release_8's routed database, with the instance
power of sign-off's power check (78.37 mW; ``results/VARIANT.txt`` and
``results/VARIANT.layers.txt``, written by ``run.sh``):

========  ===============  ===============  =============================================================
Variant   VDD              VSS              Worst node
========  ===============  ===============  =============================================================
none      19.97 mV, 2.85%  17.60 mV, 2.51%  beside the query buffer, as sign-off's
side      15.24 mV, 2.18%  11.50 mV, 1.64%  (38.3, 38.6) um, in the K ring's channel beside bank 0's halo
top       19.97 mV, 2.85%  17.60 mV, 2.51%  beside the query buffer
side_top  15.24 mV, 2.18%  11.50 mV, 1.64%  (38.3, 38.6) um
========  ===============  ===============  =============================================================

The rebuilt grid of ``none`` gives the estimate of the flow's own grid to the
last digit, so the rebuild itself moves nothing. The side straps take 4.7 mV
off VDD's worst drop and 6.1 mV off VSS's; the top change alone moves
neither worst node. The estimate read 0.13 mV under sign-off on VDD and
0.17 mV under it on VSS for the flow's grid. The new worst nodes sit where a
ring channel's rows meet a ring macro's halo, which is the same pattern on a
smaller scale.

The top change removes the nodes above the query buffer (16.4 mV on VDD at
(127.4, 51.0) um with the flow's grid) from the six worst, but moves neither
rail's worst node, and pdngen then removes no via.

Not done
--------

The change is not in ``flow/tcl/pdn.tcl``. It has had no placement, routing,
timing or DRC run: the new straps beside the query buffer take routing
tracks where its pins escape, and would move the clock tree and placement
there, so it needs a full run to meet every limit again.
