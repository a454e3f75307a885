===========
Integration
===========

``seguidilla_attn`` is a flat ASAP7 block with ten fakeram SRAM macros and
79,031 standard cells after routing in run ``release_1`` (commit ec58b3f). The core clock ``clk`` runs at 1.125 GHz (889 ps at SS,
0.63 V, 100 C), and the APB clock ``pclk`` at 100 MHz, asynchronous to
``clk``. This document gives what the chip needs to place and connect the
block. The ports and their rules are specified in :doc:`interface`.

The block is not signed off. The figures below come from the routed
databases of runs ``release_1`` and ``release_2`` and from the floorplan
report, as each table names. The
floorplan report of run ``w16_place_scan`` (``runs/flow/floorplan.txt``,
commit b9e722e) gives a die of 277.186 x 207.850 um, with the core 2 um
inside each edge. The macros stand against the die edges.

.. table:: Macros (``runs/flow/macros.txt``, commit b9e722e)

   =============  ================  =====  ===================================================
   Macros         Master            Count  Extent (um)
   =============  ================  =====  ===================================================
   K ring         fakeram7_256x256  4      West edge, x 2.052 to 83.672, y 33.768 to 205.776
   V ring         fakeram7_256x256  4      East edge, x 193.564 to 275.184, y 33.768 to 205.776
   Query buffer   fakeram7_64x256   1      South edge, x 121.993 to 155.243, y 2.160 to 48.960
   Output buffer  fakeram_256x128   1      North edge, x 130.258 to 146.978, y 121.776 to 205.776
   =============  ================  =====  ===================================================


Clocking
========

``clk`` enters at the southwest corner, at the spine tap that this block
shares with the neighbouring engine, and the block's insertion delay is
balanced with that neighbour. ``pclk`` drives only the APB registers and the
pclk side of the crossings, which sit in the south strip near the same
corner. The pin stage places the pins by the rules below. Its report of every
pin's position (``pins.txt``) is not committed, so we give the rules and no
coordinates beyond those of ``clk``.

.. list-table:: Pins (``flow/tcl/pin_place.tcl``)
   :header-rows: 1
   :widths: 32 10 58

   * - Ports
     - Edge, layer
     - Placement
   * - ``clk``
     - West, M4
     - Pin of 0.084 x 0.024 um centred at x = 0.042 um on the last M4 track
       at or below y = 4 um. Off the track the detailed router found no
       access point on the pin (DRT-0255).
   * - ``pclk``, ``presetn``, ``rst_n``, ``apb_*``, ``scan_*``,
       ``test_mode``
     - West, M4
     - Between the corner and 2 um (one halo) below the K ring, whose lowest
       macro starts at y = 33.768 um.
   * - ``fill_*``, ``req_*``
     - South, M5
     - The south edge outside the query buffer and its halo.
   * - ``res_*``
     - North, M5
     - Between the K and V rings and their halos, outside the output buffer
       and its halo.

The east edge and the west edge above the south strip carry no pins.

``flow/tcl/cts.tcl`` builds a trunk of SLVT BUFx24 repeaters from the
``clk`` pin east along the south strip and north to the centre of the logic,
and below it SLVT leaf clusters of up to 30 sinks with rebuilt upper levels
and one tree behind each clock gate, balanced at SS. The SRAM clock pins are
on the leaf nets of their own input registers. The table gives the
late arrival of every sink's active edge on extracted parasitics, from
``runs/flow/release_1_clock_tree.txt`` (run ``release_1``, commit ec58b3f),
the run with the full sign-off.

.. table:: Clock tree of run ``release_1`` (ps)

   ==========================================  =====  =====  =====  =====
   Figure                                      Limit  SS     TT     FF
   ==========================================  =====  =====  =====  =====
   ``clk`` insertion delay, latest sink        350    345.5  290.5  264.8
   ``clk`` mean arrival over 12,727 sinks             299.0  242.4  214.5
   ``clk`` skew                                80     83.7   84.8   87.3
   ``pclk`` insertion delay, latest sink              69.8   55.0   47.4
   ``pclk`` skew                                      3.0    3.1    3.3
   ==========================================  =====  =====  =====  =====

The ``clk`` tree meets the insertion limit but not the skew limit. The
latest sinks are the falling-edge SRAM input registers of the rings. The
rebuilt tree of run ``release_2`` reads 342.3 ps and 96.7 ps at SS
(``runs/flow/release_2_clock_tree.txt``), so the skew is still open.

The QK array, softmax, PV array, normalizer and walker run on gated clocks.
Their integrated clock-gate cells sit behind the ``clock_gate`` wrapper, and
the test enable of every gate is ``scan_en``. The block has eight scan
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
clock. Each clock must run while its reset is applied.

.. table:: Reset rules

   ======================================  ==============================================
   Rule                                    Requirement
   ======================================  ==============================================
   ``rst_n`` low                           At least 8 ``clk`` cycles
   ``presetn`` low                         At least 8 ``pclk`` cycles
   ``rst_n`` high between two core resets  At least 8 ``pclk`` cycles
   Power-up                                ``rst_n`` stays low until ``presetn`` has been
                                           low for at least two rising edges of a running
                                           ``pclk``. After both domains have taken their
                                           reset, the release order is free.
   ======================================  ==============================================

Counting from the first rising edge of ``clk`` that samples ``rst_n`` low,
the streaming ports have closed by edge 4, and counting in the same way from
the release, they open no earlier than edge 4. A core reset alone abandons
the walk. It withdraws a request or result beat that waits at its port and
forgets the outstanding requests. The APB side keeps answering, and
``EXTENT`` keeps its value. An APB reset alone returns the APB registers to
their reset values and holds ``apb_pready`` at 0, while a running walk
continues and the streaming ports are not affected. The full rules are in
:ref:`resets`.

Fill words carry no tag. A core reset with requests outstanding must
therefore also flush this engine's channel of the NoC stop, so that no answer
to a request made before the reset arrives after it. A request whose
``req_valid`` fell without ``req_ready`` was not sent. The results consumer
must be flushed by ``rst_n`` too, since a core reset can cut a query cube
within its 128 beats, and the consumer restarts at beat 0 of the next walk.
Where the NoC stop cannot be flushed with the engine, software stops the
walk with ABORT and waits for ``BUSY = 0`` before it resets the core.


Abort
=====

Software aborts a walk by writing ``CTRL`` (0x000) with bit 1, ABORT, while
``STATUS.BUSY`` reads 1. The block then raises no new request, and a
``req_valid`` that is already 1 stays 1 until ``req_ready`` takes it. Every
fill word of every accepted request is still accepted and dropped, also for
a request taken after the ABORT. Every query cube whose last key cube had
begun is completed and delivered with all its 128 beats, and the partial
results of the others are discarded. The result stream therefore ends at a
query-cube boundary.

``STATUS.ABORTING`` reads 1 from the accepted ABORT until ``BUSY`` falls.
``BUSY`` falls when the outstanding fills, the issued rows and the delivered
query cubes are all done, so the NoC stop must answer every accepted request
and the consumer must take the last beat. ``DONE_COUNT`` then holds the
number of delivered query cubes.


Port timing
===========

Every port input and output is registered beside its pin, and no output
depends combinationally on an input. All ports are timed at the rising edge
of their clock. The functional SDC
(``flow/constraints/seguidilla_attn.func.sdc``) sets the budgets below as
input delay on the inputs and output delay on the outputs, with 25 ps setup
and 8 ps hold uncertainty. The budgets are the specification's
(``signoff/seguidilla_attn.limits.toml``).

.. table:: Port budgets in functional mode

   ==========================================================================  =====  =============  =================  =========
   Ports                                                                       Clock  Max, min (ps)  Driver             Load (fF)
   ==========================================================================  =====  =============  =================  =========
   ``fill_*``, ``req_*``                                                       clk    400, 0         BUFx4_ASAP7_75t_L  10
   ``res_*``                                                                   clk    355, 0         BUFx4_ASAP7_75t_L  5
   ``apb_*``                                                                   pclk   5000, 0        BUFx4_ASAP7_75t_L  10
   ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  clk    400, 0         BUFx4_ASAP7_75t_L  10
   ``presetn``, ``scan_in[7]``, ``scan_out[7]``                                pclk   400, 0         BUFx4_ASAP7_75t_L  10
   ==========================================================================  =====  =============  =================  =========

In scan shift (``flow/constraints/seguidilla_attn.shift.sdc``) both clocks
have a period of 5,000 ps, and every port has 1,000 ps of input or output
delay with the same driver and 10 fF.

The delays are referenced to the mean arrival of the clock at the block's
registers (``at_mean_arrival``), not to the clock pin, and the flow reads
the SDC again after the tree is built. A budget therefore counts from the
clock edge as it arrives inside the block, at a mean of 299.0 ps at SS in
run ``release_1`` on extracted parasitics. The top must balance the clock of
its registers that launch into and capture from these ports to the block's
mean insertion delay. Any difference between the two arrivals counts against
the budget. The registers on the port paths lie between 24.3 ps before and
10.5 ps after the mean at SS (``runs/flow/release_1_clock_tree.txt``).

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

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps. ``flow/tcl/pdn.tcl`` builds the grid below, and the macro grids join
the macros' M4 supply pins with M5 and M6 straps at 10.8 um and M7 straps at
21.6 um. Signals are routed on M1 to M7 only, and M8 and M9 carry power only.
The M8 and M9 straps start at an offset of 8.1 um.

.. table:: Standard-cell grid (``flow/tcl/pdn.tcl``)

   ======  ===================================================  ===========  ==========
   Layer   Use                                                  Width (um)   Pitch (um)
   ======  ===================================================  ===========  ==========
   M1, M2  Follow-pin rails                                     0.018        0.54
   M5, M6  Straps                                               0.12, 0.288  10.8
   M7      Straps over the M5 straps, joining M6 to M8          0.544        10.8
   M8, M9  Mesh, M9 as the supply pins                          1.6          21.6
   ======  ===================================================  ===========  ==========

The limit on static drop is 3% per rail, which is 21 mV of 0.7 V at the
typical corner. The analysis adds the assumed macro powers below to the
power of the workload run, on top of the power that the fakeram Liberty
gives each macro (about 3.2 mW). The first routed run drew 95.5 mW and
dropped 6.1% on a sparser grid (M7 only under the mesh, mesh at 43.2 um), so
M7 and the mesh were made denser (``runs/records/release_1.rst``). With the
grid of the table, run ``release_2`` dropped 4.22% on VDD, worst in the K
ring's macro channel, and less than 3% on VSS, so the block's own drop is not
yet within its limit.

.. table:: Macro power assumed for IR drop

   ================  =====================  ==========
   Master            Use                    Power (mW)
   ================  =====================  ==========
   fakeram7_256x256  Eight ring banks       2.0 each
   fakeram7_64x256   Query buffer           1.0
   fakeram_256x128   Output buffer          1.2
   ================  =====================  ==========

In a hierarchy the drops of the levels add, so the limit is shared between
them. The chip grid's own drop to the block's M9 pins must be budgeted on
top of the block's measured drop. The block's drop has not been measured
yet, since it needs the final database. It will be recorded in ``runs/`` and
in the README.


Views
=====

``make views`` builds the views that the chip needs into ``build/views/``
from the final database. They were built from the database of run
``release_1`` while the target was written, and are to be built again from
the release that is handed over.

.. table:: Views in ``build/views/``

   ============================  =====================================================
   File                          Contents
   ============================  =====================================================
   ``seguidilla_attn.gds``       Layout of the block. The kit has no layout for the
                                 fakeram macros, so they appear as empty cells, which
                                 the chip must replace with the memory views.
   ``seguidilla_attn.lef``       Abstract of the block.
   ``seguidilla_attn_SS.lib``    Timing model of the slow corner (SS).
   ``seguidilla_attn_FF.lib``    Timing model of the fast corner (FF).
   ``seguidilla_attn.v``         Final netlist.
   ``seguidilla_attn.spef``      Extracted parasitics of the routed block.
   ``seguidilla_attn.sdc``       Functional constraints, written after the routed
                                 clock tree.
   ============================  =====================================================

The timing models are written one corner per session, from a copy of the
SDC without ``set_driving_cell``, since the model would otherwise count the
clock port's driving cell into every arc. With several corners in one
session, the fast model would take the slow corner's delays.

The block's timing rests on the kit's SRAM models, which have a typical view
only. The SDC covers them with 10% derates on their delays and checks.
