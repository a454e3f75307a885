===========
Integration
===========

``seguidilla_attn`` is a flat ASAP7 block with ten fakeram SRAM macros. The
core clock ``clk`` runs at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), and the
APB clock ``pclk`` at 100 MHz, asynchronous to ``clk``
(``signoff/seguidilla_attn.limits.toml``). This document gives what the chip
needs to place, connect, clock, reset and power the block. The ports and the
rules seen at them are specified in :doc:`interface`.

The measured figures of the release are not repeated here. ``make report
RUN=NAME`` generates ``doc/report.rst`` from the outputs of the release run
(the flow's final reports, the full sign-off and the width-32 bench), and
every figure in it names that run and its commit. Where this document needs a
measured figure, it names the section of ``doc/report.rst`` that holds it.
Every other figure below names the script, constraint file or specification
that sets it.


Outline and macros
==================

The outline is a rectangle of about 4:3, with the core 2 um inside each
edge. ``flow/tcl/floorplan.tcl`` sizes it from the cell area of the
synthesized netlist, so the release's outline is the ``SIZE`` of its LEF
abstract (see `Pins`_) and the die figure in ``doc/report.rst`` (Cells and
areas). Signals are routed on M1 to M7, and M8 and M9 carry only ``VDD`` and
``VSS`` (``signoff/seguidilla_attn.limits.toml``, ``[routing]``).

.. table:: Macros (sizes from ``doc/plan.rst``, Floorplan; places from ``flow/tcl/macro_place.tcl``)

   =============  ================  =====  ===============  ==================================================
   Macros         Master            Count  Size (um)        Place
   =============  ================  =====  ===============  ==================================================
   K ring         fakeram7_256x256  4      33.25 x 84.0     2 x 2 block against the west edge, above the south
                                                            strip
   V ring         fakeram7_256x256  4      33.25 x 84.0     2 x 2 block against the east edge, above the south
                                                            strip
   Query buffer   fakeram7_64x256   1      33.25 x 46.8     South edge, centre
   Output buffer  fakeram_256x128   1      16.72 x 84.0     North edge, centre
   =============  ================  =====  ===============  ==================================================

The kit has no layout for the fakeram macros, so the block's GDS holds them as
empty cells, which the chip replaces with the memory views (see `Views`_).


Pins
====

``flow/tcl/pin_place.tcl`` places the pins by the rules below. Pins on the
west edge are on M4, the horizontal pin layer, and pins on the south and
north edges on M5, the vertical pin layer, at least 0.096 um apart. The
rules fix each port's edge, layer and range; the placer chooses each pin's
place within its range, so the coordinates are those of the release's LEF
abstract. The counts follow from the port widths in :doc:`interface`.

.. list-table:: Pins (``flow/tcl/pin_place.tcl``)
   :header-rows: 1
   :widths: 30 8 12 50

   * - Ports
     - Pins
     - Edge, layer
     - Range
   * - ``clk``
     - 1
     - West, M4
     - Pin of 0.084 x 0.024 um, centred at x = 0.042 um on the last M4 track
       at or below y = 4 um (twice the 2 um macro halo). Off the track the
       detailed router found no access point on the pin (DRT-0255).
   * - ``pclk``, ``presetn``, ``rst_n``, ``apb_*``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``test_mode``
     - 102
     - West, M4
     - From the south-west corner up to 2 um (one halo) below the lowest
       ring macro, that is, along the south strip.
   * - ``fill_*``, ``req_*``
     - 292
     - South, M5
     - The south edge, except the query buffer and 2 um on either side of
       it.
   * - ``res_*``
     - 130
     - North, M5
     - Between the K and V ring blocks and their 2 um halos, except the
       output buffer and 2 um on either side of it.

The east edge, the west edge above the south strip, and the parts of the
north and south edges named above carry no pins.

Reading the pin positions
-------------------------

``make views`` writes the abstract to ``build/views/seguidilla_attn.lef`` from
the final database, and the release's abstract is committed as
``views/seguidilla_attn.lef``, which sign-off's ``rebuilt`` check compares
with the one built (``signoff/seguidilla_attn.toml``). ``SIZE`` gives the
outline, with the origin at the die's south-west corner. Each ``PIN`` gives
its layer and its rectangles (``RECT x0 y0 x1 y1``, in um). This command
prints one line for each pin shape, with the pin, the layer and the
rectangle:

.. code-block:: sh

   awk '$1=="PIN"{pin=$2} $1=="OBS"{pin=""} $1=="LAYER"{layer=$2}
        $1=="RECT" && pin!=""{print pin, layer, $2, $3, $4, $5}' views/seguidilla_attn.lef

``clk`` and ``pclk`` are written with ``USE CLOCK``, ``VDD`` with ``USE
POWER`` and ``VSS`` with ``USE GROUND``. The ``OBS`` section blocks every
layer that the block uses, among them M1 to M9, cut back around each pin by
the layer's spacing for the pin's size (``flow/tcl/views.tcl``), so the chip
reaches the block only at its pins.


Clocking
========

``clk`` enters at the south-west corner, where the spine tap that the block
shares with the neighbouring engine is, and the chip balances the
neighbouring engine's clock with this block's insertion delay. The release's
``clk`` insertion delay and skew at SS, TT and FF are in ``doc/report.rst``
(Clock tree). They are measured on extracted parasitics from the ``clk`` pin
to the active edge of every sink: the falling edge at the falling-edge SRAM
input registers, the rising edge at every other register and at the macro
clock pins. The limits are 350 ps of insertion delay and 80 ps of skew
(``doc/plan.rst``, Budgets).

The chip's registers that launch into and capture from the block's ports are
balanced to the block's mean clock arrival at its registers, not to its
insertion delay, since the port budgets count from that mean (see `Port
timing`_). The release's mean arrival at each corner is in ``doc/report.rst``
(Clock tree, reference of the port budgets), and the timing models give it in
their comment (see `Views`_).

``flow/tcl/cts.tcl`` builds a trunk of SLVT BUFx24 repeaters with wide
wires (0.12 um on M4 and M5, 0.16 um on M6 and M7) and 0.072 um spacing from
the ``clk`` pin east along the south strip and north
to the centre of the logic. Below it, leaf clusters of up to 30 sinks within
80 um are driven by SLVT clock buffers, with one tree behind each clock gate,
and the tree is balanced at SS. Each macro takes its clock from the branch
that clocks its input registers. ``pclk`` drives only the APB registers and
the pclk side of the crossings, which sit in the south strip near the same
corner; its figures are in the same section of ``doc/report.rst``.

The QK array, softmax, PV array, normalizer and walker run on gated clocks.
Their integrated clock-gate cells sit behind the ``clock_gate`` wrapper, and
the test enable of every gate is ``scan_en``. Since release 1.1, 151 more
gates, also behind ``clock_gate``, sit on the free clock in front of the
register groups that hold for most cycles: the SRAM wrappers' address and
write-data registers, the rings' and the query buffer's write registers, the
output buffer's write and read registers, the fill unit's two entries and
the result port's three entries (``doc/plan.rst``, Clock gating). Each of
these gates takes the place of a leaf buffer of the tree, and its registers
are among the sinks over which the insertion delay and skew above are
measured. The block's clock power therefore follows the traffic at its ports
(see `Power`_). The block has eight scan
chains, chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. Scan shift runs at
200 MHz on both clocks. In shift, ``scan_en = 1`` opens every clock gate and
``test_mode = 1`` bypasses the reset synchronizers. Both inputs must be 0 in
functional mode.


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, both
active low. Each passes a two-flop synchronizer in its own clock, which
asserts and releases synchronously. We do not assert asynchronously, since
that would change the port outputs at an arbitrary phase of the neighbour's
clock. Each clock must run while its reset is applied. The full rules are in
:ref:`resets`.

.. table:: Reset rules (:ref:`resets`)

   ======================================  ==============================================
   Rule                                    Requirement
   ======================================  ==============================================
   ``rst_n`` low                           At least 8 ``clk`` cycles
   ``presetn`` low                         At least 8 ``pclk`` cycles
   ``rst_n`` high between two core resets  At least 8 ``pclk`` cycles
   ``scan_en``, ``test_mode``              0 in functional mode, also during and after
                                           a reset
   ======================================  ==============================================

Power-up order
--------------

#. From power-up, ``rst_n`` low, and ``scan_en`` and ``test_mode`` at 0.
#. ``clk`` and ``pclk`` running, since each synchronizer takes its reset
   from its own clock.
#. ``presetn`` low for at least 8 ``pclk`` cycles. ``rst_n`` stays low until
   ``presetn`` has been low for at least three rising edges of the running
   ``pclk``, and for at least 8 ``clk`` cycles. The core reads the APB
   side's handshake registers as soon as it leaves reset; without this order
   it can sample their power-up state and start a walk that nobody
   requested.
#. Once both domains have taken their reset, the two releases may come in
   either order. A START written after the APB domain has left reset and
   before the core has is held, and the walk starts once the core has left
   reset.

First access after each reset
-----------------------------

Edges are counted as in :ref:`resets`: edge 1 is the first rising edge of
``clk`` at which ``rst_n`` is sampled low, or high for the release.

.. list-table:: First access after a reset
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Streaming ports (``req_*``, ``fill_*``, ``res_*``)
     - APB
   * - ``rst_n`` alone
     - Closed at edge 4 after the fall at the latest: ``req_valid``,
       ``fill_ready`` and ``res_valid`` are 0 after it. No transfer
       completes before edge 4 after the rise. The first request follows
       the first START. Outstanding requests are forgotten, and a request
       or result beat that was waiting at its port is withdrawn.
     - Every access is answered with ``apb_pready = 1``, and ``EXTENT``
       keeps its value. Until at most five ``pclk`` cycles after the fall,
       ``STATUS`` and ``DONE_COUNT`` read as without the reset, or 0. From
       then until at most eight after the rise they read 0, and a START
       written then is held (``BUSY`` reads 1) and starts the walk once the
       core has left reset; ``presetn`` must not fall from three ``pclk``
       cycles before the rise until eight after it (see the ``presetn``
       row). The first access after the reset lies in that window only for
       a reset of at least five ``pclk`` cycles. A START written before the APB side sees
       the reset is refused while ``BUSY`` still reads 1 from the walk, and
       is otherwise cleared or held; ``BUSY`` shows which. A START written
       before the reset never starts a walk after it.
   * - ``presetn`` alone
     - Not affected; a running walk continues to its end with the extents
       it sampled at its start.
     - ``apb_pready`` is 0 from the second rising ``pclk`` edge at which
       ``presetn`` is sampled low until at most four ``pclk`` cycles after
       the rise. An access that completes at the first or the second of
       these edges takes place, but the reset can undo its effect. The
       access in progress after them waits and completes against the reset
       values. The first access reads ``EXTENT`` = 0x010101, and ``STATUS``
       and ``DONE_COUNT`` as the core shows them. A START or ABORT that was
       not held for a core reset takes effect if its access completed before
       the fall. While a START is held for a core reset, ``presetn`` must
       not fall from three ``pclk`` cycles before ``rst_n`` rises until
       eight ``pclk`` cycles after it. An APB reset that begins earlier
       clears the START, and ``BUSY`` reads 0.
   * - Both, as at power-up
     - As for ``rst_n`` alone.
     - As for ``presetn`` alone. Every register holds its reset value, and
       ``BUSY`` and ``DONE_COUNT`` read 0 until a START; a START written
       while the core is still in reset is held.

Flushing the neighbours with a core reset
-----------------------------------------

Fill words carry no tag. A core reset with requests outstanding must
therefore also flush this engine's channel of the NoC stop, so that no answer
to a request made before the reset arrives after it. A request whose
``req_valid`` fell without ``req_ready`` was not sent. The results consumer
must be flushed by ``rst_n`` too, since a core reset can cut a query cube
within its 128 beats, and the consumer restarts at beat 0 of the next walk.
Where the NoC stop cannot be flushed with the engine, software stops the
walk with ABORT and waits for ``BUSY = 0`` before it resets the core. An APB
reset alone needs no flush, since the streaming ports are not affected.


Abort
=====

Software aborts a walk by writing ``CTRL`` (0x000) with bit 1, ABORT, while
``STATUS.BUSY`` reads 1. The block raises no new request later than three
``pclk`` cycles after the write completes, or, if the walk's START is held
in a core reset, three ``pclk`` cycles after that reset's window ends, and a
``req_valid`` that is already 1 stays 1 until ``req_ready`` takes it. Every
fill word of every accepted request is still accepted and dropped, also for
a request taken after the ABORT. Every query cube whose last key cube had
begun is completed and delivered with all its 128 beats, and the partial
results of the others are discarded. The result stream therefore ends at a
query-cube boundary, and neither neighbour needs a flush.

``STATUS.ABORTING`` reads 1 from the accepted ABORT until ``BUSY`` falls.
``BUSY`` falls when the outstanding fills, the issued rows and the delivered
query cubes are all done, so the NoC stop must answer every accepted request
and the consumer must take the last beat. ``DONE_COUNT`` then holds the
number of delivered query cubes, and a START after that works normally.


Port timing
===========

Every port input and output is registered beside its pin, and no output
depends combinationally on an input. All ports are timed at the rising edge
of their clock. The budgets are the specification's
(``signoff/seguidilla_attn.limits.toml``, ``[[timing.port]]``), and the SDC of
each mode sets them as input delay on the inputs and output delay on the
outputs, with 25 ps setup and 8 ps hold uncertainty on every clock.

.. table:: Port budgets in functional mode (``flow/constraints/seguidilla_attn.func.sdc``)

   ==========================================================================  =====  =============  =================  =========
   Ports                                                                       Clock  Max, min (ps)  Driver             Load (fF)
   ==========================================================================  =====  =============  =================  =========
   ``fill_*``, ``req_*``                                                       clk    400, 0         BUFx4_ASAP7_75t_L  10
   ``res_*``                                                                   clk    355, 0         BUFx4_ASAP7_75t_L  5
   ``apb_*``                                                                   pclk   5000, 0        BUFx4_ASAP7_75t_L  10
   ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  clk    400, 0         BUFx4_ASAP7_75t_L  10
   ``presetn``, ``scan_in[7]``, ``scan_out[7]``                                pclk   400, 0         BUFx4_ASAP7_75t_L  10
   ==========================================================================  =====  =============  =================  =========

In functional mode ``clk`` has a period of 889 ps and ``pclk`` of 10,000 ps,
and ``scan_en`` and ``test_mode`` are held at 0 by case analysis.

.. table:: Port budgets in scan shift (``flow/constraints/seguidilla_attn.shift.sdc``)

   ==============================================================================  =====  =============  =================  =========
   Ports                                                                           Clock  Max, min (ps)  Driver             Load (fF)
   ==============================================================================  =====  =============  =================  =========
   ``rst_n``, ``fill_*``, ``req_*``, ``res_*``, ``scan_en``, ``test_mode``,        clk    1000, 0        BUFx4_ASAP7_75t_L  10
   ``scan_in[6:0]``, ``scan_out[6:0]``
   ``presetn``, ``apb_*``, ``scan_in[7]``, ``scan_out[7]``                         pclk   1000, 0        BUFx4_ASAP7_75t_L  10
   ==============================================================================  =====  =============  =================  =========

In scan shift both clocks have a period of 5,000 ps (200 MHz), ``scan_en``
and ``test_mode`` are held at 1, and ``rst_n`` and ``presetn`` are held
inactive at 1 while the chains shift.

The delays are referenced to the mean arrival of the clock at the block's
registers (``at_mean_arrival`` in both SDC files), not to the clock pin, and
the flow reads the SDC again after the tree is built. A budget therefore
counts from the clock edge as it arrives inside the block. The top must
balance the clock of its registers that launch into and capture from these
ports to that mean, and any difference between the two arrivals counts
against the budget. The release's mean arrival at SS, TT and FF, and how far
the block's port registers lie from it (sign-off's ``port_skew`` items, at
most 5% of the period), are in ``doc/report.rst`` (Clock tree, reference of
the port budgets).

.. table:: Timing exceptions

   =========================  ========================  ======================================================
   Paths                      Exception                 Reason in the SDC
   =========================  ========================  ======================================================
   ``rst_n``, ``presetn``     At most 889 ps, ignoring  Asynchronous to both clocks, they reach only the
                              clock latency, no hold    first stage of their two-flop synchronizers.
                              check
   From ``scan_in``           No setup check in         ``scan_en`` is 0, so no ``scan_in`` value is captured.
                              functional mode, hold     The kit's scan-input setup check does not depend on
                              kept                      the scan enable, and every ``clk`` chain starts on a
                                                        falling-edge flop half a cycle from its port.
   ``clk`` to ``pclk``, back  At most 889 ps, ignoring  Every crossing ends in a two-flop synchronizer or in
                              clock latency, no hold    a register that a synchronized handshake holds
                              check                     stable. A Gray count changes one bit per ``clk``
                                                        cycle.
   The same in shift          At most 5,000 ps, no      The clocks stay asynchronous in test, and no chain
                              hold check                mixes them.
   =========================  ========================  ======================================================


Power
=====

The supply nets are ``VDD`` and ``VSS``, at 0.7 V at the typical corner. The
block's supply pins are its M9 straps (``flow/tcl/pdn.tcl``), which run
north to south across the core; in the LEF abstract the M8 straps, which run
east to west, are pins of ``VDD`` and ``VSS`` as well (``flow/tcl/views.tcl``).
The chip's grid connects to the M9 straps. ``flow/tcl/pdn.tcl`` builds the
grid below, and the macro grids join the macros' M4 supply pins with M5 and
M6 straps at 10.8 um and M7 straps at 21.6 um.

.. table:: Standard-cell grid (``flow/tcl/pdn.tcl``)

   ======  ===================================================  ===========  ==========
   Layer   Use                                                  Width (um)   Pitch (um)
   ======  ===================================================  ===========  ==========
   M1, M2  Follow-pin rails                                     0.018        0.54
   M5, M6  Straps                                               0.12, 0.288  10.8
   M7      Straps over the M5 straps, joining M6 to M8          0.544        10.8
   M5, M7  One more pair on the centre line of each ring        0.12, 0.544  one each
           channel
   M8, M9  Mesh, M9 as the supply pins                          1.6          21.6
   ======  ===================================================  ===========  ==========

The M5 to M7 straps are laid with an offset of 2.7 um and the M8 and M9
straps with an offset of 8.1 um (``-offset`` in ``flow/tcl/pdn.tcl``).

IR drop
-------

The limit on static drop is 3% per rail, which is 21 mV of 0.7 V at the
typical corner (``signoff/seguidilla_attn.limits.toml``, ``ir_drop_pct``).
Sign-off measures the block's drop with ideal supplies at its M9 pin shapes
(its note on the ``ir`` check, repeated in ``doc/report.rst``).
In a hierarchy the drops of the levels add, so the block's drop and the chip
grid's own drop to the block's M9 pins share the 3%. The release's drop on
each rail, the share of the 3% that it uses and the rest that it leaves to
the chip grid are in ``doc/report.rst`` (Static IR drop); the chip grid keeps
its own drop to the block's pins within that rest. In run release_11 (release 1.1) sign-off
read 2.48% on VDD (17.3 mV) and 2.42% on VSS (16.9 mV), at 68.03 mW for the
whole block, of which the ten macros draw 31.76 mW. The block uses 83% of
the limit on VDD and 81% on VSS, and leaves the chip grid 0.52% (3.7 mV) on
VDD and 0.58% (4.1 mV) on VSS.

The worst nodes are two clock spine buffers of the trunk, one in the
core west of the centre (``clk_spine_8``, at 86.7, 75.9 um) and one in
the south strip (``clk_spine_12``, at 159.1, 15.1 um). More than half of
each drop lies on the M1 and M2 rails beside the buffer (9.8 of 17.2 mV on VDD, 12.5
of 16.8 mV on VSS; ``make ir-layers`` on the same database,
``runs/flow/gated_full_5_ir_layers.txt``).

Macro power
-----------

The specification assumes the power below for each macro (``doc/plan.rst``,
Power grid), 18.2 mW for the ten. The kit's Liberty models give each of
these macros more, 3.16 to 3.20 mW with its clock running at 1.125 GHz, and
sign-off judges power and IR drop at the models' figures
(``signoff/seguidilla_attn.limits.toml``): 31.76 mW for the ten macros in
run release_11. The block's drop was judged at a load heavier than the
specification's, so it holds at the figures below as well.
``doc/report.rst`` (Power) lists the power that sign-off gave each macro
and flags any macro whose power there is below the specification's figure.

.. table:: Macro power in the specification (``doc/plan.rst``, Power grid)

   ================  =====================  ==========
   Master            Use                    Power (mW)
   ================  =====================  ==========
   fakeram7_256x256  Eight ring banks       2.0 each
   fakeram7_64x256   Query buffer           1.0
   fakeram_256x128   Output buffer          1.2
   ================  =====================  ==========

The chip's memory views must not draw more than the Liberty models' figures
(3.2 mW each), or the block's drop grows beyond what ``doc/report.rst``
gives.


What the timing rests on
========================

The block's timing and power come from these models and settings, which the
chip's own analysis of the block inherits:

* Standard cells: the kit's NLDM Liberty of the LVT and SLVT cells at SS,
  TT and FF (``flow/tcl/common.tcl``). Setup and hold are checked at all
  three corners, with the 889 ps period set for SS (0.63 V, 100 C), 25 ps of
  setup and 8 ps of hold uncertainty, and 5% early and late derates on cell
  and net delays (both SDC files).
* Macros: the kit's fakeram Liberty models have one view, a typical one,
  which ``flow/tcl/common.tcl`` loads at every corner. The SDC covers them
  with twice the margin of the other cells: 10% derates on their cell
  delays (0.90 early, 1.10 late) and their setup and hold requirements
  raised by 10%. Sign-off's slack check notes that paths through the macros
  are estimates for this reason. The ring read path, from the macro's
  clock-to-output of 218 ps (240 ps derated, ``doc/plan.rst``, Budgets)
  through the bank multiplexer into the ring read register, and the macros'
  setup and hold checks on the paths from their falling-edge input
  registers rest on these models
  until the memories have a view at each corner. The chip's memory views
  must be checked against them.
* Parasitics: the kit's extraction rules hold one model, so the SS and FF
  parasitics of the views are the same (``flow/tcl/views.tcl``).
* Power: activity from a bench run without cell delays, so glitch power is
  left out, and the macro power assumed above (sign-off's notes on its
  power check, ``doc/report.rst``, Power).

The release's worst setup and hold slack at each corner and mode are in
``doc/report.rst`` (Timing slack).


Views
=====

``make views`` builds the views that the chip needs into ``build/views/``
from the final database (``flow/views.mk``). ``make views-check`` reads them
as the chip's integration does (``scripts/check_views.py``), and ``make
views-record RUN=NAME`` records each view's size and SHA-256 in
``runs/views/NAME.txt``. The abstract and the two timing models of the
release are committed under ``views/`` (``views/README.rst``), and sign-off's
``rebuilt`` check compares them with the ones built.

.. table:: Views in ``build/views/`` (``flow/views.mk``)

   ============================================  =====================================================
   File                                          Contents
   ============================================  =====================================================
   ``seguidilla_attn.gds``                       Layout of the block, as the finish stage wrote it.
                                                 The fakeram macros are empty cells, which the chip
                                                 must replace with the memory views.
   ``seguidilla_attn.lef``                       Abstract of the block: pins, the M8 and M9 straps as
                                                 supply pins, obstructions.
   ``seguidilla_attn.v``                         Final netlist.
   ``seguidilla_attn_SS.spef``,                  Extracted parasitics of the routed block, one file
   ``seguidilla_attn_FF.spef``                   for each corner.
   ``seguidilla_attn_SS.lib``,                   Timing models of the slow and the fast corner.
   ``seguidilla_attn_FF.lib``
   ``seguidilla_attn_func.sdc``,                 Constraints of the functional and the scan-shift
   ``seguidilla_attn_shift.sdc``                 mode, written by the timer after it has read the
                                                 mode's SDC on the routed block at SS and FF.
   ============================================  =====================================================

The timing models are written one corner per session, each on its corner's
parasitics, from a copy of the functional SDC without ``set_driving_cell``,
since the model would otherwise count the clock port's driving cell into
every arc. With several corners in one session, the fast model would take
the slow corner's delays. The arcs count from the clock pin, and each
model's comment gives each clock's mean arrival at the registers, from which
the port budgets count. The supply ports are ``pg_pin`` groups at the
corner's voltage.


Changes in release 1.1
======================

Release 1.1 (commit e3b6f31, run release_11) gates the clocks of held
register groups (see `Clocking`_). The ports, their budgets, the clocks,
the resets and the function at the ports are those of release 1.0 (commit
0d0a626, run release_9). For the chip, the changes are these.

Outline and pins
   ``flow/tcl/floorplan.tcl`` sizes the outline from the synthesized cell
   area, which release 1.1 lowers (73,143 to 70,376 cells, since a gated
   register needs no hold multiplexer). The LEF ``SIZE`` is 276.106 x
   207.04 um against 277.186 x 207.85 um. Every pin keeps its edge, layer
   and range (see `Pins`_), but the placer chose new places within the
   ranges: ``fill_data`` bits moved by up to 37.2 um and ``res_data`` bits
   by up to 33.8 um along their edges, and the west-edge pins 0.86 um south
   with the outline. The chip must take the new abstract.

Power
   Sign-off's power on the workload at TT is 68.03 mW against 78.37 mW. The
   standard cells draw 36.27 mW against 46.60 mW (clock network 11.00 against
   15.57, registers 14.18 against 19.88), and the ten macros 31.76 mW as
   before. The static drop is 2.48% on VDD and 2.42% on VSS against 2.87%
   and 2.54%, so the chip grid's share of the 3% grows to 0.52% on VDD and
   0.58% on VSS. The registers behind the new gates take a clock edge only
   when they load, so the block's clock power depends more on its traffic
   than release 1.0's did.

Clock arrival
   The mean ``clk`` arrival at the registers, from which the port budgets
   count, is 275.1 ps at SS and 203.5 ps at FF against 276.7 and 206.1 ps
   (the timing models' comments); the ``pclk`` arrival is 53.8 and 39.0 ps
   against 51.9 and 37.1 ps. Insertion delay at SS is 336.9 ps against
   344.4 ps, with skew 59.9 ps against 59.1 ps.

Timing models
   Both Liberty models are rebuilt from the release's database. Every port
   figure of the FF model still fits its budget (``make views-check``). The
   chip must load the new models with the new abstract, since the arcs count
   from a changed clock tree.
