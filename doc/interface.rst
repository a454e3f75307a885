=========
Interface
=========

The engine has three streaming ports on ``clk`` and an APB slave on ``pclk``.
It requests cubes from the NoC stop on the request port, receives them on the
fill port and sends the normalized rows to the output-projection engine on
the result port. Software sets the volume extents, starts and aborts a walk
and reads its progress through APB. How the engine computes the results is
described in :doc:`plan`, and every result is bit exact against the
:ref:`arithmetic` given there.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps.
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, synchronized inside the block.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. It may stop between APB
       accesses. An access that completes before the fourth rising edge
       after it restarts can read ``STATUS`` and ``DONE_COUNT`` as they were
       before the stop.
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, synchronized inside the block.
   * - ``req_valid``
     - out
     - 1
     - clk
     - Cube request valid, from a register.
   * - ``req_ready``
     - in
     - 1
     - clk
     - The NoC stop takes the request.
   * - ``req_data``
     - out
     - 32
     - clk
     - Request word, from a register.
   * - ``fill_valid``
     - in
     - 1
     - clk
     - Fill word valid.
   * - ``fill_ready``
     - out
     - 1
     - clk
     - The block takes the fill word, from a register.
   * - ``fill_data``
     - in
     - 256
     - clk
     - Fill word, one word of a requested cube.
   * - ``res_valid``
     - out
     - 1
     - clk
     - Result beat valid, from a register.
   * - ``res_ready``
     - in
     - 1
     - clk
     - The consumer takes the beat.
   * - ``res_data``
     - out
     - 128
     - clk
     - Result beat of eight BF16 values, from a register.
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - APB enable (access phase).
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB write.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - APB byte address, bits 1:0 ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - APB write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - APB read data.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - APB ready.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB error, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable, 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift, bypasses the reset synchronizers, 0 in functional
       mode.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chain 7 on ``pclk``, chains 0 to 6 on ``clk``.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, stitched by the flow, 0 in the RTL.

The top module ``seguidilla_attn`` has two parameters. ``ARRAY_WIDTH`` sets
the products per cycle in each array and changes only the throughput. Its
default, 16, is ``ARRAY_WIDTH_DEFAULT`` in ``seguidilla_pkg``, and 32 is also
supported. ``SCAN_CHAINS`` (8) sets the width of ``scan_in`` and
``scan_out``. The shipped configuration uses the defaults.


Streaming ports
===============

The request, fill and result ports use valid and ready. A transfer happens at
a rising edge of ``clk`` at which valid and ready are both 1. Once valid is
1, it stays 1 with stable data until the transfer. The block keeps this rule
for ``req_valid`` and ``res_valid`` also through an abort, and requires it of
``fill_valid``. Only a core reset clears ``req_valid`` or ``res_valid``
without a transfer (see :ref:`resets`). Ready may rise and fall at any time,
and the NoC stop and the consumer may hold their ready low for any number of
cycles. ``req_valid``, ``req_data``, ``fill_ready``, ``res_valid`` and
``res_data`` are driven straight from registers, so no output depends
combinationally on an input.

Request port
------------

.. list-table:: Request word (``req_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - x
     - Cube x coordinate, from 0
   * - 15:8
     - y
     - Cube y coordinate, from 0
   * - 23:16
     - z
     - Cube z coordinate, from 0
   * - 25:24
     - kind
     - 0 = Q cube, 1 = K cube, 2 = transposed-V cube (3 is never sent)
   * - 31:26
     -
     - 0

The requests of a walk follow the order given in :ref:`walk-order`. Every
accepted request is answered with exactly 32 fill words in word order 0 to
31. The answers come in request order and carry no tag, and any latency and
any gaps are allowed. At most eight requests are outstanding, which means
accepted and not yet completely answered.

.. _cube-formats:

Fill port
---------

A fill word belongs to the oldest request that is not yet completely
answered. The NoC stop sends fill words only for accepted requests. Byte
``i`` of a 256-bit word is bits ``8i+7`` to ``8i``, and every byte is one
E4M3 value.

.. list-table:: Cube data formats (word ``j`` from 0 to 31)
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Contents of word ``j``
   * - Q cube
     - Query row ``r = j / 2``. Byte ``i`` is dimension ``32 * (j mod 2) + i``
       of that row.
   * - K cube
     - Key ``k = j / 2``. Byte ``i`` is dimension ``32 * (j mod 2) + i`` of
       that key.
   * - Transposed-V cube
     - Bytes 0 to 15 hold dimension ``2j`` of keys 0 to 15 (byte ``k`` is key
       ``k``). Bytes 16 to 31 hold dimension ``2j + 1`` of keys 0 to 15
       (byte ``16 + k`` is key ``k``).

Rows and keys are token indices 0 to 15 within the cube. Row ``r`` of a Q
cube gives result row ``r``, and key ``k`` of a K cube and key ``k`` of the V
cube of the same cube must be the same token. Which token of the 2x2x4 cube
has which index does not matter to the block. The codes 0x7F and 0xFF (NaN)
are read as +0.

Result port
-----------

.. list-table:: Result beat (``res_data``) for beat ``b`` of row ``r``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - ``16i+15`` to ``16i``
     - ``out[r, 8b + i]`` as BF16, for ``i`` from 0 to 7

Query cubes are delivered in walk order. Each query cube gives 128 beats:
rows 0 to 15, and within each row beats 0 to 7. The stream carries no first,
last or tag signal, so the consumer counts beats from the start of the walk.

Each value is the output row divided by the row sum and rounded to nearest
even into BF16. A value can be a BF16 subnormal, and a zero result is always
+0 (0x0000), also where the rounded quotient of a negative value is zero.
The values are never NaN or infinite.


Registers
=========

The APB slave is APB3 with ``apb_pready`` and ``apb_pslverr``. Every access
completes with zero wait states, except while the APB domain is in reset
(see :ref:`resets`). ``apb_paddr[1:0]`` is ignored.

.. list-table:: Address map
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - Bit 0 START, bit 1 ABORT. Reads 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - Bit 0 BUSY, bit 1 ABORTING.
   * - 0x008
     - ``EXTENT``
     - RW
     - 0x010101
     - Bits 7:0 X, 15:8 Y, 23:16 Z, volume extents in cubes, 1 to 255 each.
   * - 0x00C
     - ``DONE_COUNT``
     - R
     - 0
     - Bits 23:0, query cubes completely delivered since the last start.

Bits not listed read 0 and are ignored on writes. Every other address is
unmapped.

.. list-table:: Access rules
   :header-rows: 1
   :widths: 55 12 33

   * - Access
     - pslverr
     - Effect
   * - Write ``CTRL`` with START, while idle
     - 0
     - Starts a walk with the current ``EXTENT``.
   * - Write ``CTRL`` with START, while ``BUSY`` reads 1
     - 1
     - None.
   * - Write ``CTRL`` with START, while the core is in reset
     - 0
     - Held, and the walk starts once the core has left reset.
       ``presetn`` must not fall while the core leaves reset (see
       :ref:`resets`).
   * - Write ``CTRL`` with START and ABORT
     - 1
     - None.
   * - Write ``CTRL`` with ABORT, while ``BUSY`` reads 1
     - 0
     - Aborts the walk.
   * - Write ``CTRL`` with ABORT, while idle
     - 0
     - None.
   * - Write ``CTRL`` with bits 1:0 both 0
     - 0
     - None.
   * - Read ``CTRL``
     - 0
     - Returns 0.
   * - Write ``EXTENT`` with every field 1 to 255, while idle
     - 0
     - Stores the extents.
   * - Write ``EXTENT`` while ``BUSY`` reads 1, or with a field 0
     - 1
     - None, the register keeps its value.
   * - Write ``STATUS`` or ``DONE_COUNT``
     - 1
     - None.
   * - Read of an unmapped address
     - 1
     - Returns 0.
   * - Write to an unmapped address
     - 1
     - None.

"While the core is in reset" means while the APB side sees the core-in-reset
flag, which :ref:`resets` bounds. ``BUSY`` reads 0 then, unless a START has
been written in that time.

BUSY is 1 from a START write until the walk is complete. It is the OR of
the start request that the core has not yet acknowledged and the core's
synchronized busy, so a read of ``STATUS`` in the first access after a START
write reads ``BUSY = 1``. A walk is complete when the last beat of its last
query cube has been accepted, or, after an abort, when the abort has finished
as described below. ABORTING is 1 from an accepted ABORT of a running walk
until BUSY falls, and it never reads 1 while BUSY reads 0.

``DONE_COUNT`` counts the query cubes whose 128 beats have all been accepted
at the result port since the last start. It reads 0 from the first access
after a START write. It is carried as a Gray code, so a read while it
increments returns either the old or the new count. It never wraps, since a
walk has at most 255\ :sup:`3` query cubes, which is less than
2\ :sup:`24`.

``STATUS`` and ``DONE_COUNT`` follow the core with a delay of at most five
pclk cycles. ``BUSY`` falls no earlier than 16 ``clk`` cycles after the last
increment of a walk, so once a read has returned ``BUSY = 0`` at the end of
a walk, ``DONE_COUNT`` holds the walk's final count. The core's busy falls
16 to 20 ``clk`` cycles after the last increment. An ABORT write holds
``BUSY`` at 1 for at most eight pclk cycles, also when it comes as the walk
ends. After an abort, the core's busy falls at most 1,000 ``clk`` cycles
after the later of the ABORT write and the last transfer at the ports.

The core samples ``EXTENT`` once, when it accepts the start. Writes to it are
refused while ``BUSY`` reads 1, so it cannot change under a running walk.


Walks and abort
===============

Software writes ``EXTENT``, writes START and polls ``STATUS`` until ``BUSY``
reads 0. The block then requests cubes and delivers the results of all
X x Y x Z query cubes, and ``DONE_COUNT`` ends at X x Y x Z.

An ABORT stops a walk in an orderly way that keeps both neighbours aligned:

* The block raises no new request later than three pclk cycles after the
  ABORT write completes, or, if the walk's START is held in a core reset,
  later than three pclk cycles after that reset's window ends (at most
  eight pclk cycles after ``rst_n`` rises, see :ref:`resets`). A ``req_valid`` that is
  already 1 stays 1 with its data until ``req_ready`` takes it.
* Every fill word of every accepted request is still accepted and then
  dropped, including the words of a request taken after the ABORT.
* Every query cube whose last key cube had begun when the core saw the abort
  is completed, and all its 128 beats are delivered. This includes every
  query cube of which a beat had been accepted before the ABORT write
  completed, and at most one query cube more.
* The partial results of every other query cube are discarded, and no beat
  of them appears.

The result stream of an aborted walk is therefore the start of the full
walk's stream, cut at the end of a query cube. ``BUSY`` falls when the
outstanding fills, the issued rows and the delivered query cubes are all
done, and ``DONE_COUNT`` then holds the number of delivered query cubes. A
START after that works normally, and its results begin with beat 0 of its
first query cube.


.. _resets:

Resets
======

The two clock domains are reset separately. Each reset input passes a
two-flop synchronizer that asserts and releases synchronously with its own
clock, and each clock must run while its reset is applied. ``rst_n`` must
stay low for at least 8 ``clk`` cycles and ``presetn`` for at least 8
``pclk`` cycles. Between two core resets, ``rst_n`` must stay high for at
least 8 ``pclk`` cycles, so that the APB side has seen the end of the first
one.

No port accepts a transfer while the logic behind it is in reset. In the
table below, edge 1 is the first rising edge of ``clk`` at which ``rst_n``
is sampled low, or high for the release. ``rst_n`` is timed with the 400 ps
input budget of the other ``clk`` ports, so edge 1 is the first rising edge
after it changes.

.. list-table:: Core reset at the ports
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 4 after the fall
     - The ports have closed at this edge at the latest. ``req_valid``,
       ``fill_ready`` and ``res_valid`` are 0 after it, and no transfer
       completes at a later edge until the release. A transfer that
       completes at or before the closing edge counts on both sides.
   * - After the closing edge
     - The logic behind the ports takes its reset values.
   * - 4 after the rise
     - No transfer completes before this edge. The ports reopen only after
       the logic behind them has left reset.

Core reset alone
----------------

A core reset abandons the walk. All core state is reset, outstanding requests
are forgotten, and a request or result beat that was waiting at its port is
withdrawn. The NoC stop and the results consumer must be flushed by the
same reset (see :ref:`integration`).

The APB side keeps running and answers every access with ``apb_pready = 1``.
``EXTENT`` keeps its value. The APB side sees the reset at most five pclk
cycles after ``rst_n`` falls. Until then, ``STATUS`` and ``DONE_COUNT`` read
as without the reset, or 0. The APB side then clears a pending START or
ABORT, so a START written before the reset never starts a walk after it.
From then until the core has left reset and the APB side has seen it,
``STATUS`` and ``DONE_COUNT`` read 0. This window ends at most eight pclk
cycles after ``rst_n`` rises.

A START written in this window is accepted and held. ``BUSY`` then reads 1,
and the walk starts with the current ``EXTENT`` once the core has left
reset. The first access after the reset lies in the window only for a reset
of at least five pclk cycles. A START written between the fall of ``rst_n``
and the moment the APB side sees the reset is refused with
``apb_pslverr = 1`` while ``BUSY`` still reads 1 from the walk, and is
otherwise either cleared with the pending requests or held, as ``BUSY``
shows. While a START is held for a core reset, ``presetn`` must not fall
from three pclk cycles before ``rst_n`` rises until eight pclk cycles after
it. An APB reset that begins earlier clears the START, and ``BUSY`` reads 0.
One that begins later finds the walk started with the ``EXTENT`` written
before the START. After the reset, with no START held, ``BUSY`` and
``DONE_COUNT`` read 0.

APB reset alone
---------------

An APB reset returns the APB registers to their reset values, so ``EXTENT``
reads 0x010101, and clears the start and abort requests. ``apb_pready`` is 0
from the second rising pclk edge at which ``presetn`` is sampled low until
at most four pclk cycles after ``presetn`` rises. An access that completes
at the first or the second of these edges takes place, but the reset can
undo its effect. An access in progress after them waits and completes after
the reset against the reset values.

A running walk continues to its end with the extents that it sampled at its
start, and the streaming ports are not affected. A START or ABORT that was
not held for a core reset takes effect if its access completed before
``presetn`` fell. While a START is held for a core reset, ``presetn`` must
not fall from three pclk cycles before ``rst_n`` rises until eight pclk
cycles after it, and an APB reset that begins earlier clears the START, as
under Core reset alone above. The first access after the reset reads
``EXTENT`` = 0x010101, and ``STATUS`` and ``DONE_COUNT`` as the core shows
them, so ``BUSY`` reads 1 while the walk is still running.

Both resets
-----------

When both domains are reset together, for example at power-up, every
register takes its reset value. At power-up the core side reads the APB
side's handshake registers as soon as the core leaves reset, so ``rst_n``
must stay low until ``presetn`` has been low for at least three rising
edges of a running ``pclk``. Otherwise the core can sample the APB side's
power-up state and start a walk that nobody requested. After both domains
have taken their reset, the release order is free. A START written
after the APB domain has left reset and before the core has is held, and
the walk starts once the core has left reset.


Requests that meet
==================

.. list-table:: Outcomes where requests meet on one resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Fill write and ring read on one bank in one cycle
     - The read proceeds and the write waits. A fill waits at most the reads
       of eight key cubes of its bank, 8 x 512 cycles at width 32 and
       8 x 1,024 at width 16, and ``fill_ready`` can fall meanwhile.
   * - Fill write of the next Q cube and reads of the query buffer
     - The filling half is never the half being read. The write waits only
       in the cycles in which the other half is read.
   * - Fill of a ring slot and reads of that slot
     - They cannot meet. A slot is refilled only after the last read of its
       previous cube, and it is read only after all 32 K and 32 V words are
       written.
   * - PV array and normalizer on the output buffer
     - The PV array reads on even cycles and writes on odd cycles. The
       normalizer reads only on even cycles that the PV array does not use.
       Row ``r`` of a new query is issued only after the normalizer has read
       row ``r`` of the previous query.
   * - ``EXTENT`` write while ``BUSY`` reads 1
     - Refused with ``apb_pslverr = 1``.
   * - START while ``BUSY`` reads 1
     - Refused with ``apb_pslverr = 1``.
   * - START and ABORT in one write
     - Refused with ``apb_pslverr = 1``, and nothing happens.
   * - ABORT while idle
     - Accepted, and nothing happens.
   * - ABORT while a START is still pending
     - The walk starts and is then aborted.
   * - ABORT during an abort
     - Accepted, and nothing more happens.
   * - ABORT as the walk ends normally
     - The order is free. Either every query cube is delivered, or the walk
       is aborted under the rules above. In both cases ``DONE_COUNT`` gives
       the number of delivered query cubes once ``BUSY`` reads 0.
   * - START as a core reset begins
     - A START completed before ``rst_n`` fell never starts a walk after the
       reset. A START written after that and before the APB side sees the
       reset is refused while ``BUSY`` still reads 1 from the walk.
       Otherwise it is either cleared, and ``BUSY`` reads 0, or held until
       the core has left reset, and ``BUSY`` reads 1.
   * - START or ABORT as an APB reset begins
     - It takes effect if its access completed before ``presetn`` fell,
       unless it is a START held for a core reset. While such a START is
       held, ``presetn`` must not fall from three pclk cycles before
       ``rst_n`` rises until eight pclk cycles after it. An APB reset that
       begins earlier clears the START, and ``BUSY`` reads 0. An access
       that completes at the first or the second rising edge at which
       ``presetn`` is sampled low takes place, but the reset can undo it.
   * - Read of ``DONE_COUNT`` as it increments
     - Returns the old or the new count.
   * - Request and fill ports
     - The order is free. Fill words of one request can arrive before or
       after the next request is taken.


.. _integration:

Integration notes
=================

* Fill words carry no tag, so the NoC stop's channel for this engine must be
  flushed by ``rst_n``. Answers to requests that were outstanding at a core
  reset must not arrive after it. A request whose ``req_valid`` fell without
  ``req_ready`` was not sent.
* The results consumer must also be flushed by ``rst_n``. A core reset can cut
  a query cube in the middle of its 128 beats, and the consumer must restart
  at beat 0 of the next walk. An abort, by contrast, always ends on a query
  cube boundary.
* Where the NoC stop cannot be flushed with the engine, software stops a walk
  with ABORT and waits for ``BUSY = 0`` before it resets the core.
* ``clk`` enters at the southwest corner from the spine tap shared with the
  neighbouring engine, and the block's insertion delay is balanced with that
  neighbour (at most 350 ps, skew at most 80 ps).
* ``scan_en`` and ``test_mode`` are 0 in functional mode.
