Four-state reset check and the power-up rule
============================================

The four-state check (``make xcheck``, Icarus on the synthesized netlist of
commit 13d4fe2) failed at first::

    req_valid unknown from 15.1 ns to the end of the run
    STATUS reads 0000000X

Both resets were applied from time zero, and the core left reset at 7.3 ns,
before two ``pclk`` edges had put the APB domain into reset. The core side of
the crossings then sampled the APB side's unreset handshake registers, and its
reset flag, walk start and busy became unknown. On silicon such a power-up can
start a walk that nobody requested.

The interface now requires ``rst_n`` to stay low until ``presetn`` has been
low for two rising edges of a running ``pclk`` (doc/interface.rst, both
resets). The check applies that order and reads ``XCHECK PASS after 221 clk
cycles``. Removing the core reset in a scratch copy was seen to fail it with
219 unknown outputs.

Two edges were one short. The APB reset synchronizer's output rises only
after the second rising ``pclk`` edge at which ``presetn`` is low, so
``start_req``, ``abort_req`` and ``rst_flag_ack`` take their reset values at
the third edge. A core released between the second and the third edge reads
their power-up values for about 6 ns. The check's own release waits for eight
``clk`` cycles and then two more ``pclk`` edges, which is after the third
edge, so it passed. Two scratch copies of ``tests/xcheck/xcheck_tb.sv`` that
release ``rst_n`` 100 ps after the second and after the third ``pclk`` edge
were run on the synthesized netlist of commit 2807661 (RTL as in 400ccf6)::

    after the second edge (15.1 ns)
    X at 23.140 ns: req_valid x fill_ready 1 res_valid 0 scan_out 00000000
    read 004 at 155.000 ns: prdata 0000000X pslverr 0, expected 00000000
    XCHECK FAIL: 196 unknown or wrong values

    after the third edge (25.1 ns)
    XCHECK PASS after 221 clk cycles

The interface and the integration notes now require three rising edges.
``make xcheck`` on the same netlist still reads ``XCHECK PASS after 221 clk
cycles``.
