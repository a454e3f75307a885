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
