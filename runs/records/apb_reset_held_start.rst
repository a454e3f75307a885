APB reset while a START is held for a core reset
================================================

The documents said that an APB reset clears a START held for a core reset,
unless the core has already taken it. That is not what the block can do when
the APB reset takes effect while the core leaves reset. The APB reset clears
``start_req`` and ``rst_flag_ack`` and returns ``cfg_extent`` to 0x010101 at
one ``pclk`` edge (rtl/apb_regs.sv). The two levels reach the core through
separate flops of ``u_sync_request`` (rtl/core_cdc.sv), and either flop can
resolve its change one ``clk`` edge late. A core that has already cleared its
reset flag and sees the acknowledge fall first has ``requests_open`` = 1
while ``start_req_sync`` is still 1, accepts the START and loads
``walk_extent`` from ``cfg_extent``, which is already 0x010101.

Scratch simulation
------------------

A scratch bench (not committed) was run with Icarus on the RTL of commit
a25139c: ``apb_regs``, ``core_cdc``, the two ``reset_sync`` instances and
the two-flop reset tree in front of ``core_cdc`` as in
rtl/seguidilla_attn.sv, ``clk`` at 1.125 GHz, ``pclk`` at 100 MHz, and a
walk model that stays busy for 60 ``clk`` cycles. Each trial writes
``EXTENT`` = 0x010102 (2x1x1), lowers ``rst_n``, writes START 80 ns later
(``apb_pslverr`` = 0, ``start_req`` = 1), raises ``rst_n`` 80 ns after that
and lowers ``presetn`` for 60 ns at an offset from the rise of ``rst_n``.
The offset runs from -6 to +12 ``pclk`` cycles in steps of 0.037 cycles,
487 trials. ``rst_n`` always rises 100 ps after a ``pclk`` edge; the phase
of ``presetn`` to ``pclk`` and of both to ``clk`` varies across the trials.
The second copy of ``core_cdc`` has one extra ``clk`` flop in front of
``start_req``'s synchronizer, so that the request resolves one edge after
the acknowledge.

.. list-table:: Walks started, by offset of the fall of presetn from the rise of rst_n
   :header-rows: 1

   * - Offset (pclk cycles)
     - RTL as written
     - Request one clk edge late
   * - -6 to -3
     - 82 cleared
     - 82 cleared
   * - -3 to +8
     - 107 cleared, 190 walks with 0x010102
     - 26 cleared, 81 walks with 0x010101, 190 walks with 0x010102
   * - +8 to +12
     - 108 walks with 0x010102
     - 108 walks with 0x010102

With the late request, walks with the reset extents ran for offsets from
-2.00 to +0.96 cycles. The RTL as written cleared the START up to +0.96
cycles and ran the written extents from +0.99 cycles on.

Limit
-----

The APB registers take their reset values at the third rising ``pclk`` edge
at which ``presetn`` is sampled low. If ``presetn`` falls at least three
``pclk`` cycles before ``rst_n`` rises, that edge comes no later than the
rise, the acknowledge's reset value passes its synchronizer while the core's
reset still passes its four ``clk`` flops, and the core keeps its flag until
a new handshake, so the START is cleared. The core takes a held START within
a few ``clk`` cycles of the end of the core-reset window, which ends at most
eight ``pclk`` cycles after ``rst_n`` rises, and an APB reset that begins
after that changes ``cfg_extent`` at least two ``pclk`` cycles later. The
interface, the integration notes and the plan now state that, while a START
is held for a core reset, ``presetn`` must not fall from three ``pclk``
cycles before ``rst_n`` rises until eight ``pclk`` cycles after it. No RTL,
constraint, flow, test or layout changed.
