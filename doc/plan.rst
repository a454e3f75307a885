=============================
Seguidilla-ATTN specification
=============================

Seguidilla-ATTN is one attention engine of the video diffusion-transformer
accelerator, which carries 64 of them, one per attention head in flight. It
is hardened in ASAP7 as a flat block of ten SRAM macros, planned at about
50,000 cells, and runs at 1.125 GHz (889 ps) at the SS corner.

The engine works on a volume of latent tokens that is divided into cubes of
2x2x4 = 16 tokens with a head dimension of 64. Q, K and V arrive as FP8 E4M3,
with the softmax scale and log2(e) already folded into Q. Each query cube
attends to the 3x3x3 key cubes around it, and the window is clamped at the
faces of the volume, so masking is by whole cubes. The engine walks the query
cubes of the volume, requests the cubes it needs from the NoC stop, computes
attention with the online-softmax recurrence of FlashAttention-2, and sends
the normalized output rows as BF16 to the output-projection engine. Software
sets the volume extents and starts the walk through APB.

The ports, registers and every rule seen at them are specified in
:doc:`interface`. This document describes how the engine computes and why it
is built the way it is.

.. code-block:: text

   req_*  <-- walker --> fill unit <-- fill_*
                  |          |
                  v          v
              sequencer   K ring, V ring (4 banks each), query buffer
                  |          |
                  +--> QK array --> softmax --> PV array <--> output buffer
                                                                  |
                                       res_*  <-- results FIFO <-- normalizer

The array width (parameter ``ARRAY_WIDTH``, products per cycle in each array)
sets the size of the block. It was planned at 32, but the first synthesis at
width 32 counted 91,894 cells against the planned 50,000. We therefore ship
the supported width nearest the planned size, which is 16, set as
``ARRAY_WIDTH_DEFAULT`` in ``seguidilla_pkg``, and at which the synthesis
counted 72,880 cells (see :ref:`budgets`).
Width 32 remains supported and is built by overriding the parameter. No result
depends on the width, since every step below rounds once. At width 16 a row
takes twice as many cycles, while the handoff latency stays the same.


Data formats
============

A cube is 32 words of 256 bits, and each byte is one E4M3 value. Q and K
words hold half a token row each (32 dimensions), and a transposed-V word
holds two dimensions over the 16 keys of the cube. The bit-exact layouts are
in :ref:`cube-formats`.

An E4M3 code ``c`` has sign ``s = c[7]``, exponent field ``e = c[6:3]`` and
mantissa ``m = c[2:0]``. We use the integer significand ``M = 8 + m`` for
``e != 0`` and ``M = m`` for ``e = 0`` (0 to 15), and the exponent
``E = max(e, 1)`` (1 to 15). The value is ``(-1)^s * M * 2^(E - 10)``, and the
largest finite value is 448. The codes 0x7F and 0xFF are NaN. A NaN in Q, K
or V is read as +0, so the output stays finite for any input.

Results are BF16 (8-bit exponent, 7-bit fraction). The intermediate values
``s``, ``l`` and ``O`` are FP32.


.. _arithmetic:

Arithmetic
==========

Every step below is exact up to one stated rounding, and every rounding is to
nearest with ties to even (RNE). The reference model in ``model/`` implements
exactly these steps, and the testbench compares every result bit.

Products
--------

Two E4M3 values ``a`` and ``b`` multiply into an exact fixed-point integer in
units of 2^-18::

   prod = (-1)^(sa xor sb) * (Ma * Mb) << (Ea + Eb - 2)

The shift is 0 to 28 and ``|prod| < 2^36``, so a 37-bit signed value holds
every product. The same form serves the QK array and the PV array.

Score
-----

For query row ``r`` and key ``k`` the exact sum over the 64 dimensions is
``S = sum_d prod(Q[r,d], K[k,d])``. It satisfies ``|S| < 2^42`` and is held
as 43-bit two's complement. The score is ``s = RNE_FP32(S * 2^-18)``, rounded
to a 24-bit significand. ``S = 0`` gives +0.0. Neither overflow nor a
subnormal can occur here.

Running maximum
---------------

For each key we take ``c_k = ceil(s_k)`` as an integer (``ceil(-0.3) = 0``,
``ceil(2.0) = 2``) and form the cube maximum ``C`` over the 16 keys of the
key cube. The running maximum ``M`` of the row is an integer in 27-bit two's
complement, which is enough because ``|M| <= 2^24``.

In the first key cube of a query there is no old state, so ``M_new = C`` and
``delta = 0``. In every later key cube ``M_new = max(M_old, C)`` and
``delta = M_new - M_old >= 0``. The rescalers use
``delta_sat = min(delta, 255)`` in 8 bits. Because ``M`` is an integer,
rescaling by ``2^-delta`` is a subtraction from the exponent.

Exponent
--------

Each score is rounded to a fixed-point value with 12 fraction bits,
``sx = RNE(s * 2^12)``, exactly from its FP32 value (38-bit two's complement,
``|sx| < 2^37``). Then::

   x = sx - (M_new << 12)        x <= 0
   n = x >>> 12                  floor(x / 4096)
   f = x - 4096 * n              0 to 4095

If ``n <= -11`` the value lies below 2^-10 and ``P = 0`` (code 0x00).
Otherwise ``i = f >> 7`` (0 to 31) selects a table interval and
``t = f & 127`` interpolates within it. The table holds
``T[i] = round(2^14 * 2^(i/32))``:

.. list-table:: Exponent table T
   :header-rows: 1
   :widths: 9 13 13 13 13 13 13 13 13

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 16384
     - 16743
     - 17109
     - 17484
     - 17867
     - 18258
     - 18658
     - 19066
   * - 8
     - 19484
     - 19911
     - 20347
     - 20792
     - 21247
     - 21713
     - 22188
     - 22674
   * - 16
     - 23170
     - 23678
     - 24196
     - 24726
     - 25268
     - 25821
     - 26386
     - 26964
   * - 24
     - 27554
     - 28158
     - 28774
     - 29405
     - 30048
     - 30706
     - 31379
     - 32066
   * - 32
     - 32768
     -
     -
     -
     -
     -
     -
     -

The hardware stores ``T[0]`` to ``T[31]`` and the differences
``D[i] = T[i+1] - T[i]`` (359 to 702, with ``D[31] = 702``), which is the
32-entry table of the exponent lanes. The interpolated significand is::

   mant = T[i] + RNE(D[i] * t / 128)       16384 <= mant <= 32767

and the value is ``mant * 2^(n - 14)``. It is rounded once into E4M3:

* For ``n >= -6`` the result is normal. We keep ``mant[14:11]`` (four bits
  with the hidden one) and round with ``mant[10:0]``. If the rounded
  significand reaches 16, the exponent becomes ``n + 1`` and the significand
  8. The code is ``((n_r + 7) << 3) | (sig - 8)``. The case ``n = 0`` occurs
  only for ``x = 0`` and gives ``P = 1.0`` (0x38).
* For ``n <= -7`` the result is subnormal. The code is
  ``q = RNE(mant >> (5 - n))``, a shift of 12 to 15, with ``q`` from 0 to 8.
  The value ``q = 8`` is the code 0x08, which is the correct encoding of
  2^-6.

P is never negative, never NaN and never above 1.0.

As an example, take ``s = -0.3`` (FP32 -0.30000001) in a cube with
``M_new = 0``. Then ``sx = -1229``, ``n = -1``, ``f = 2867``, ``i = 22`` and
``t = 51``. ``D[22] = 578`` and ``578 * 51 / 128 = 230.3``, so
``mant = 26386 + 230 = 26616``, which is 0.81226 against the exact
2^-0.3 = 0.81225. The top bits give 12 with a remainder of 2040 out of 2048,
which rounds up to 13, so ``P`` is 0x35 (0.8125).

Two cases check the subnormal rounding. ``x = -9.5`` gives ``n = -10``,
``f = 2048`` and ``mant = 23170``, and ``23170 / 32768 = 0.707`` rounds to
``q = 1``, so 2^-9.5 becomes 2^-9. ``x = -10`` gives ``mant = 16384``, which
is exactly half of the smallest subnormal, and the tie rounds to the even
value 0.

Row sum
-------

The 16 values of P of a key cube are summed exactly in units of 2^-9. A
value ``P`` with significand ``M_P`` and exponent ``E_P`` is
``M_P << (E_P - 1)`` units, so the sum ``SP`` lies in 0 to 8192. The row sum
is::

   l_new = RNE_FP32(l_old * 2^-delta + SP * 2^-9)

and in the first key cube of a query the ``l_old`` term is absent.

Rescale rule
------------

``l`` and ``O`` are rescaled by the same rule. An FP32 value ``v`` with
biased exponent ``ev`` times ``2^-delta`` is exact when
``ev - delta_sat >= 1``, and the rescaler then only subtracts ``delta_sat``
from the exponent. Otherwise, and also for ``v = +-0``, the product is taken
as exactly 0. We chose this flush so that the rescalers need no subnormal
shifter. A flushed term is below 2^-126, while the key cube that raised the
maximum adds at least 0.5 to ``l``. Zero results are always +0.0.

Output accumulation
-------------------

For each dimension ``d`` the PV array forms the exact sum
``SV = sum_k prod(P[k], V[k,d])`` in units of 2^-18. It satisfies
``|SV| < 2^31`` and is held as 32-bit two's complement. The output is::

   O_new = RNE_FP32(O_old * 2^-delta + SV * 2^-18)

with the rescale rule above. In the first key cube ``O_new =
RNE_FP32(SV * 2^-18)``, and the PV array does not read ``O_old``. The sum of
the two terms is formed exactly and rounded once. A zero result is +0.0, and
other results never leave the FP32 normal range.

Normalization
-------------

After the last key cube of a query, each output is
``out[r,d] = RNE_BF16(O[r,d] / l[r])``, correctly rounded from the exact
quotient. ``O = +-0`` gives +0 (0x0000), and otherwise the sign of ``out`` is
the sign of ``O``. Ties do occur. ``O = l * (1 + 2^-8)`` is exact in FP32
whenever ``l`` has at most 15 significant bits (two keys with ``P = 1`` and
``V`` of 2.0 and 2^-7 give ``O = 2 + 2^-7`` and ``l = 2``), so the divider
needs an exact test for a zero remainder.

The divisor is never small. The key that set the running maximum has
``c_k = M_new``, so ``s_k > M_new - 1`` and ``x >= -4096``. That key's P is
therefore at least 0.5. The first key cube always contains such a key, and a
later key cube that raises the maximum contains one too, while a cube that
does not raise it (``delta = 0``) cannot lower ``l``. So ``l >= 0.5`` after
every key cube. Every P is at most 1 and a window holds at most 432 keys, so
``l <= 432``.

The dividend can be very small, though, and the quotient can fall below the
BF16 normal range. Take a first key cube in which one key has ``P = 1`` and
``V = 2^-9``, which gives ``O = 2^-9``. If the next key cube raises the
maximum by 117 and its keys with ``P = 1`` have ``V = 0``, the rescale leaves
``O = 2^-126``, and with two such keys ``l = 2``, so ``O / l = 2^-127``. The
quotient can go down to 2^-126 / 432. Such quotients are rounded to nearest
even into the BF16 subnormals, with the sticky bit taken from the exact
remainder. A quotient that rounds to zero gives +0 (0x0000), also for a
negative ``O``, like every other zero result.

Widths
------

.. list-table:: Widths of the arithmetic values
   :header-rows: 1
   :widths: 30 25 45

   * - Value
     - Width
     - Range
   * - product ``prod``
     - 37 bits signed
     - ``|prod| < 2^36``, units of 2^-18
   * - score sum ``S``
     - 43 bits signed
     - ``|S| < 2^42``
   * - score ``s``, row sum ``l``, output ``O``
     - FP32
     - normal or +0
   * - ``c_k``, ``C``, ``M``
     - 27 bits signed
     - ``|M| <= 2^24``
   * - ``delta_sat``
     - 8 bits
     - 0 to 255
   * - ``sx``
     - 38 bits signed
     - ``|sx| < 2^37``
   * - ``f``, ``i``, ``t``
     - 12, 5, 7 bits
     - fraction, table index, interpolation weight
   * - ``T[i]``, ``D[i]``
     - 15, 10 bits
     - 16384 to 32066, 359 to 702
   * - ``mant``
     - 15 bits
     - 16384 to 32767
   * - ``P``
     - E4M3
     - 0 to 1.0
   * - ``SP``
     - 14 bits
     - 0 to 8192, units of 2^-9
   * - ``SV``
     - 32 bits signed
     - ``|SV| < 2^31``, units of 2^-18
   * - ``out``
     - BF16
     - normal, subnormal or +0


.. _walk-order:

Walk, window and key-cube order
===============================

The order of the walk, of the key cubes within a query and of the requests is
part of the function. FP32 accumulation across key cubes depends on the key
order, and the request stream is seen at the ports.

Walk
----

The extents ``X``, ``Y`` and ``Z`` (1 to 255 cubes each) come from the
``EXTENT`` register. Query cubes are visited in serpentine order::

   row_count = 0
   for z in 0 .. Z-1:
     ys = 0 .. Y-1 if z is even, else Y-1 .. 0
     for y in ys:
       xs = 0 .. X-1 if row_count is even, else X-1 .. 0
       row_count = row_count + 1
       for x in xs:
         visit (x, y, z)

The x direction flips on every row of the whole walk and the y direction on
every plane, so consecutive query cubes are neighbours and the window moves
by one cube at each step.

Window
------

The window of query cube ``q`` holds every cube ``q + o`` with
``o`` in {-1, 0, 1}^3 that lies inside the volume, which is 8 to 27 cubes in
a volume of at least two cubes in each direction.

Key-cube order
--------------

The key cubes of query ``n`` fall into three groups:

* Group A holds the window cubes that are not in the window of query
  ``n + 1``, so they leave at the next step. It is empty for the last query.
* Group C holds the window cubes that were not in the window of query
  ``n - 1``, so they entered at this step, and that are not in group A. It is
  empty for the first query.
* Group B holds the rest.

The order is A, then B, then C. Within a group the cubes are sorted by their
offset ``o = (ox, oy, oz)`` in ascending order of ``(oz, oy, ox)``, with
``oz`` most significant.

We put group A first so that the slots of the leaving cubes are released
early in the query and the rest of the next window can be fetched into them.
Group C comes last because its cubes were fetched most recently, which gives
them the most time to arrive.

Requests
--------

The first requests of a walk are the Q cube of query 0, then the K cube and
the V cube of every window cube of query 0 in its key-cube order. While query
``n`` runs, the engine requests for query ``n + 1`` its Q cube, then for
every window cube of ``n + 1`` that is not in the window of ``n``, in the
key-cube order of ``n + 1``, its K cube followed by its V cube. A cube that
stays in the window is never requested again, while a cube that leaves and
later re-enters is requested again. Free slots and the limit of eight
outstanding requests can delay requests, but they never change their order.

Worked example
--------------

Take a volume of 3x3x3 cubes. Plane z = 0 is walked (0,0,0), (1,0,0),
(2,0,0), (2,1,0), (1,1,0), (0,1,0), (0,2,0), (1,2,0), (2,2,0). Plane z = 1
starts at (2,2,1) and runs y downwards, so the centre cube (1,1,1) is query
13, between (0,1,1) as query 12 and (2,1,1) as query 14.

The window of query 13 is the whole volume. Query 14 no longer sees the plane
x = 0, and query 12 did not see the plane x = 2, so the key cubes of query 13
fall into planes. The window of query 14 is the 18 cubes with x = 1 or 2. Its
next step goes to (2,0,1), so the six cubes with y = 2 leave, and no cube
entered at its own step.

.. list-table:: Key-cube order of queries 13 and 14 in a 3x3x3 volume
   :header-rows: 1
   :widths: 12 8 80

   * - Query
     - Group
     - Key cubes (x, y, z) in order
   * - 13 (1,1,1)
     - A
     - (0,0,0) (0,1,0) (0,2,0) (0,0,1) (0,1,1) (0,2,1) (0,0,2) (0,1,2) (0,2,2)
   * -
     - B
     - (1,0,0) (1,1,0) (1,2,0) (1,0,1) (1,1,1) (1,2,1) (1,0,2) (1,1,2) (1,2,2)
   * -
     - C
     - (2,0,0) (2,1,0) (2,2,0) (2,0,1) (2,1,1) (2,2,1) (2,0,2) (2,1,2) (2,2,2)
   * - 14 (2,1,1)
     - A
     - (1,2,0) (2,2,0) (1,2,1) (2,2,1) (1,2,2) (2,2,2)
   * -
     - B
     - (1,0,0) (2,0,0) (1,1,0) (2,1,0) (1,0,1) (2,0,1) (1,1,1) (2,1,1)
       (1,0,2) (2,0,2) (1,1,2) (2,1,2)
   * -
     - C
     - none

While query 12 runs, the engine requests Q of (1,1,1) and then K and V of the
nine cubes of group C of query 13, in the order shown. While query 13 runs,
it requests only the Q cube of (2,1,1), since every cube of its window is
already resident.

Slots and banks
---------------

Each ring (K and transposed V) has 32 slots of one cube. Slot ``s`` lies in
bank ``s mod 4`` at local slot ``s / 4``, and word ``j`` of the slot is at
macro address ``(s / 4) * 32 + j``. The K cube and the V cube of one key
cube share a slot number. A window needs at most 27 slots, so up to five
cubes of the next window can be fetched while the current query runs, and the
rest as soon as the cubes of group A have released their slots. A slot is
released after the last V read of its cube.

The sequencer reports the last V read of every key cube it was handed, and
the walker matches these reports to the key cubes in the order it handed
them over. A leaving cube is handed over for the current query while the
same cube can still be finishing its V reads for the previous query, so the
slot number alone would release it one query early. Every handed-over key
cube produces exactly one report, except in an aborted walk, where the
walker releases every slot once the abort has drained.

The walker gives each new cube a free slot and rotates over the four banks
where free slots allow, so consecutive key cubes seldom share a bank. The
results do not depend on which slot a cube gets.

Fill routing
------------

The fill unit keeps up to eight outstanding requests in request order, each
with the destination reserved for it at request time: a K slot, a V slot or
a half of the query buffer. Fill words arrive in request order, 32 per
request, and word ``j`` of the oldest request is written to word ``j`` of its
destination. The fill input register and a two-entry skid buffer sit at the
south edge beside the fill pins, because ``fill_ready`` is driven from a
register and one more word can arrive after it falls. The walker marks the
destination filled only when the macro holds the 32nd word of the request,
that is when the write register in the ring channel has reached its bank.
The fill unit hands a word over earlier, and a write can then still wait
behind reads of its bank, so a slot marked filled at hand-over could be read
before its last word is in the macro. A key cube is ready for the sequencer
when both its K and V cubes are filled.

A fill write waits while its bank is read, because reads have priority. The
K reads of a row take one slot, and therefore one bank, every cycle, and the
rows of a key cube run back to back, so a key cube keeps its bank busy for
512 cycles at width 32. At width 16 each K and V word is read in two
slices, and a key cube keeps its bank busy for 1,024 cycles. In the worst
case eight key cubes of one bank are processed in a row and a fill into that
bank waits 8 x 512 = 4,096 cycles at width 32 and 8 x 1,024 = 8,192 cycles
at width 16. The fill unit writes in request order, so a waiting write also
holds back later fills, and ``fill_ready`` falls once the skid buffer is
full. This cannot deadlock. The sequencer reads only filled cubes, and when
it waits for a fill it reads nothing, so the bank becomes free.

The query buffer is one macro with two halves. The next Q cube is requested
before any K or V cube of the next window and goes into the half that the
current query does not read. A Q write waits only in the two cycles per row
in which the current half is read.

Start of a walk
---------------

The walker prepares each query in a prefetch scan before the query becomes
current. The scan first hands the query's Q request to the fill unit and then
makes three passes over the 27 window offsets, each pass in ascending
``(oz, oy, ox)`` order at one offset per cycle. Pass 0 takes the offsets of
group A, pass 1 those of group B and pass 2 those of group C, with the groups
of the query being prepared, so the offsets are taken in its key-cube order.
An offset outside the volume or outside the pass's group costs only its
cycle. A taken offset of a cube that stays in the window copies the cube's
slot from the current map into the next map, which adds one cycle. A taken
offset of an entering cube, which is every cube of the first query, gets a
free slot and sends the cube's K request and then its V request to the fill
unit. With the request port free this adds four cycles: one to allocate the
slot, one in which the fill unit takes the K request, and two for the V
request, because the fill unit takes a request only while its request port
register is empty and the NoC stop takes the K request out of it at the next
edge. The scan ends in the cycle after it shows its last offset, offset 26
of pass 2. It takes 81 cycles plus the cycles of its taken offsets, and
longer when a busy query-buffer half, a missing free slot or the limit of
eight outstanding requests holds it.

The query becomes current at the edge after its scan has ended, once the
current query, if there is one, has handed all its key cubes to the
sequencer. From that edge the descriptor scan runs the same three passes
over the new map, one offset per cycle, offers each key cube to the
sequencer from the edge after its offset is shown, and holds the offer until
the sequencer takes it. The sequencer takes a descriptor into its waiting
register when that register is empty. It registers the descriptor ready one
edge after it holds the descriptor and the walker shows the cube's K and V
cubes and the query's Q cube filled, and it starts the cube's first row in
the first cycle from that edge on in which ``parity`` reads 0 (see the issue
rule under Pipeline). ``parity`` is reset by ``rst_seq``, the fourth
register stage after ``rst_n`` (two synchronizer flops, ``port_hold`` and
the unit's reset register). With edge 1 the first edge at which ``rst_n`` is
sampled high, as in :ref:`resets`, ``parity`` reads 0 after edge 4 and after
every later even-numbered edge.

For a walk of one query cube (extents 1x1x1) with prompt fills the start
runs as in the table below. Edges are counted from START, the edge at which
the second flop of the core's start synchronizer takes ``start_req``.
Prompt fills means that ``req_ready`` is held at 1, and that the NoC stop
drives word 0 of an answer on the fill port from the edge after it takes the
request and each further word from the edge at which the previous word is
taken, with the answers back to back. The fill port then takes two words in
every three cycles. ``fill_ready`` is loaded with 1 at an edge only if the
words in the write buffer after that edge and the word taken at it are at
most one together. A word spends one cycle in the input register and one at
the head of the write buffer before the write register of the ring or the
query buffer takes it, so after two words taken back to back the port pauses
for one cycle. Word ``k`` of the walk's 96 fill words (Q cube, K cube, V
cube) is therefore taken at edge ``q + 2 + k + floor(k / 2)``, where ``q`` is
the edge at which the NoC stop takes the Q request.

.. list-table:: Start of a 1x1x1 walk with prompt fills, at width 16
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 0
     - START: the start synchronizer shows ``start_req``.
   * - 1
     - The crossings accept the start (``start_pending``, and with it
       ``walk_command_pending``).
   * - 2
     - ``walk_start`` pulse. The walker's clock-gate enable is loaded from
       ``walk_command_pending``.
   * - 3
     - The walker takes ``walk_start``, sets its busy and enters the load
       state. Its clock-gate enable is loaded while neither
       ``walk_command_pending`` nor the walker's busy is 1, so the walker's
       clock skips edge 4 and runs from edge 5.
   * - 5
     - The walker loads the record of query (0, 0, 0).
   * - 6
     - Q request in the walker's request register.
   * - 7
     - The fill unit takes the Q request into the request port register
       (``req_valid``), and the prefetch scan shows offset 0 of pass 0.
   * - 8
     - The NoC stop takes the Q request (``q``).
   * - 7 to 33
     - Pass 0, 27 offsets, none taken: group A is empty for the last query.
   * - 34 to 47
     - Pass 1, offsets 0 to 13. Offset 13 holds the cube (0, 0, 0), which
       is taken.
   * - 48 to 53
     - The cube's slot is allocated at 49. The fill unit takes the K request
       at 50 and the V request at 52, and the NoC stop takes them at 51 and
       53.
   * - 52 to 91
     - Pass 1, offsets 14 to 26, and pass 2, none taken: group C is empty
       for the first query.
   * - 92
     - The scan has ended.
   * - 93
     - The query becomes current, and the descriptor scan shows offset 0 of
       pass 0.
   * - 134
     - The descriptor of the cube, 27 + 13 offsets into the descriptor scan,
       is offered to the sequencer.
   * - 135
     - The sequencer takes the descriptor. With the cube filled it would
       register it ready at 136.
   * - 10 to 152
     - Fill words 0 to 95 taken at ``10 + k + floor(k / 2)``: the last word
       of the Q cube at 56, of the K cube at 104, of the V cube at 152.
   * - 153 to 158
     - The V cube's last word: head of the write buffer at 153, ring write
       register and bank write enable at 154, macro write and the fill
       unit's commit at 155, ``fill_done`` at 156, slot marked filled in the
       walker at 157, descriptor registered ready in the sequencer at 158.
   * - 158 or 159
     - The first cycle with ``parity`` 0 from edge 158 begins, and row 0 of
       the cube starts.
   * - ``R`` = 159 or 160
     - K word 0 of row 0 in the sequencer's issue register.
   * - ``R + 65``
     - The row's last K read, the second slice of word 31, at its macro
       (cycle 0 of the cycle table).
   * - ``R + 78``
     - P vector captured at the PV array input.
   * - ``R + 93``
     - The output-buffer macro samples the write of the row's O word 0.
   * - ``R + 153``
     - The macro samples the write of O word 15, and the output buffer loads
       the normalizer's read of the row's word 0 into its input registers.
   * - ``R + 165``
     - First result beat on ``res_valid``, taken at ``R + 166`` with
       ``res_ready`` high.

The fill path decides the start of this walk: the descriptor waits in the
sequencer from edge 135, and the cube becomes ready at 158, 22 edges after
the descriptor alone would allow. Row 0 therefore starts 151 or 152 edges
after ``q``, depending on the phase of ``parity``.

From ``R`` on, the latencies follow the pipeline below for
``S = 32 / ARRAY_WIDTH`` slices. The row's last K read reaches its macro at
``R + 32 * S + 1`` and the P vector is captured 13 edges later (cycle
table). The write of O word 0 reaches the output-buffer macro
``pv_to_obuf_write`` edges after that, and the 16 O words of the row follow
at one every ``2 * S`` cycles, so the macro samples word 15 at
``R + 32 * S + 14 + pv_to_obuf_write + 30 * S``. The PV array flags the row
finished with that word's write request two edges earlier, the normalizer
counts the row at the next edge, and its read of the row's word 0 is granted
in the following cycle, in which ``parity`` reads 1 and the PV array sends no
request, so the output buffer's input registers take it at the edge at which
the macro takes word 15. Word 1 is granted in the next cycle with ``parity``
1, two edges later. Read data are in the output buffer's read register two
edges after a grant, the two dimension pairs of the word enter the dividers
in the two cycles after that, the dividers have six register stages, and the
beat of the last pair loads the result port's output register at the next
edge. ``res_valid`` thus rises 12 edges after the grant of word 0, at
``R + 165`` at width 16 and ``R + 101`` at width 32, and the beat is taken
at the next edge when ``res_ready`` is high.

Bench run ``extents`` checks this sequence on its 1x1x1 walk: counted from
``q``, row 0's last K read must reach its macro and the first result beat
must be taken at the edges derived here, with the phase of ``parity`` taken
from the release of ``rst_n``.


Pipeline
========

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - APB registers (pclk)
     - Extents, start, abort, status and completed-cube count, and the pclk
       side of every crossing.
   * - Crossings (clk)
     - Core side of the start, abort and core-in-reset handshakes, busy and
       the Gray-coded count towards pclk.
   * - Walker
     - Serpentine walk, window, key-cube order, slot allocation and release,
       requests.
   * - Fill unit
     - Request port, fill input register and skid buffer, routing of fill
       words to ring and query-buffer words.
   * - Ring (K and V)
     - Four fakeram7_256x256 banks each, bank multiplexer and ring read
       register in the channel beside the macros.
   * - Query buffer
     - One fakeram7_64x256 holding two Q cubes.
   * - Sequencer
     - Row loop, issue on even cycles, waits for filled slots and for the
       normalizer, free-running parity.
   * - QK array
     - ``ARRAY_WIDTH`` exact E4M3 products per cycle against the held Q row,
       alignment, carry-save reduction and accumulation over the words of a
       key, final adder, normalization and FP32 rounding. One score every two
       cycles at width 32 and every four at width 16.
   * - Softmax
     - Score conversion and table read, cube maximum, two score banks of 16
       keys alternating by row, integer maximum per row, 16 exponent lanes,
       P vector, row sum per row.
   * - PV array
     - ``ARRAY_WIDTH`` products per cycle of the held P vector against
       transposed-V data, one exact 16-term sum per 16 products, FP32
       accumulation with rescale. Two dimensions per cycle at width 32 and
       one at width 16.
   * - Output buffer
     - One fakeram_256x128 holding O as FP32, ``O[r, 4i .. 4i+3]`` at address
       ``16r + i``.
   * - Normalizer
     - Reads finished rows and ``l[r]``, two pipelined correctly rounded
       FP32 by FP32 dividers with BF16 results.
   * - Results FIFO
     - Four beats at the north edge in front of ``res_*``.

The softmax holds two score banks because rows run back to back. The first
score of row ``r + 1`` is written at about the cycle at which the 16
exponent lanes of row ``r`` read their scores. A bank entry keeps the
interpolated mantissa of the key and its distance below the running cube
maximum, so the exponent lanes need only an add and the E4M3 rounding once
the row maximum is known.

Cycle table
-----------

For a row whose K word 0 is issued at cycle ``t``, the sequencer issues the K
reads of words 0 to 31 at cycles ``t`` to ``t + 31``. At width 16 each word
is issued on two consecutive cycles, slice 0 and then slice 1, so the K phase
takes 64 cycles. The two Q words of the row are read from the query buffer
together with slice 0 of K words 0 and 1, which is at ``t`` and ``t + 1`` at
width 32 and at ``t`` and ``t + 2`` at width 16. They arrive at the QK array
with those K words. Rows of a key cube follow each other with no gap.

The handoff latency runs from the edge at which a K ring macro samples the
address of the last K word of a row (cycle 0) to the edge at which the row's
P vector is captured in the PV array's input register. The specification's
limit is 17 cycles. The table counts edges from cycle 0, so the
sequencer's issue of that word is at cycle -2.

.. list-table:: Pipeline of the last K word of a row
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Stage
     - Unit
   * - -2
     - Issue register (slot, word, tag)
     - sequencer
   * - -1
     - Ring channel address register
     - ring
   * - -0.5
     - Falling-edge SRAM input register
     - ring
   * - 0
     - Macro samples the address
     - ring bank
   * - 1
     - Bank multiplexer, ring read register
     - ring channel
   * - 2
     - Transport register at the array
     - QK array
   * - 3
     - Significand products, signs and exponent sums
     - QK array
   * - 4
     - Alignment to the 2^-18 grid, carry-save reduction to four rows
     - QK array
   * - 5
     - Carry-save accumulation over the words of the key
     - QK array
   * - 6
     - Final adder (sum and sum minus one), sign and magnitude
     - QK array
   * - 7
     - Leading-zero count and normalization
     - QK array
   * - 8
     - FP32 rounding, score register
     - QK array
   * - 9
     - ``ceil(s)``, fraction of ``sx``, exponent table read
     - softmax
   * - 10
     - Interpolation product ``D[i] * t``, cube maximum
     - softmax
   * - 11
     - Mantissa and distance into the score bank, row maximum and
       ``delta_sat``
     - softmax
   * - 12
     - 16 exponent lanes, E4M3 rounding, P output register
     - softmax
   * - 13
     - P vector captured at the PV array input
     - PV array
   * - 26 (28)
     - Output-buffer macro samples the write of the row's first O word,
       at width 32 (16)
     - PV array, output buffer

Cycles 0, 1, 2, 12 and 13 are fixed by the interfaces between units
(``RING_LATENCY = 4`` from issue to transport register, ``QK_TO_P = 11`` from
the transport register to the PV input), and the table shows the stages
between them as built. The handoff is 2 + 11 = 13 cycles against the limit
of 17, which leaves four cycles for wire stages if placement shows they are
needed. At width 16 the last K word is the second slice of word 31, and the
handoff is the same 13 cycles.

From the P capture at the PV input register to the edge at which the
output-buffer macro samples the write of the row's first O word, the PV array
takes 13 cycles at width 32 and 15 at width 16, because at width 16 the four
dimensions of the first O word complete two cycles later. The package gives
this figure as ``pv_to_obuf_write(ARRAY_WIDTH)``. The testbench measures the
handoff through the macro models as the time from the K-ring macro read of a
row's last K word to that write, less this figure, on every row of the first
key cube of each query (FIGURE ``handoff_cycles``, the largest value seen in
a run). The bench run on commit 13d4fe2 measured 13 cycles at width 16, and
the run on commit 3cf8e85 measured 13 at width 32.

The sequencer issues V word 0 of a row ``V_OFFSET`` cycles after K word 0 of
the same row, with ``V_OFFSET = (32 * SLICES - 1) + QK_TO_P``, which is 42 at
width 32 and 74 at width 16 (``SLICES = 32 / ARRAY_WIDTH``). V word 0 then
enters the PV transport register at the edge at which the P vector enters
the PV input register, so the PV array needs no buffering. No stage after the
issue point stalls.

Issue rule
----------

The sequencer starts a row only in an even cycle, which is a cycle in which
its free-running ``parity`` register reads 0. K word 0 of the row is then in
the issue register in the next cycle, in which ``parity`` reads 1, and the
same holds for every row, so every fixed-latency path after the issue
register keeps its parity. A row is started when:

* the K and V cubes of its key cube are completely filled,
* the Q cube of its query is completely filled, and
* in the first key cube of every query except the first of the walk, the
  normalizer has read that row of the previous query.

Key cubes and query cubes follow each other with no gap when these hold.
After an abort the sequencer starts no new row, except that a key cube that
is the last of its query is issued to its end.

Output buffer parity
--------------------

The output buffer is one single-port macro that the PV array both reads and
writes. The PV array updates two dimensions per cycle at width 32, so each O
word of four dimensions is read once and written once every two cycles. At
width 16 it updates one dimension per cycle, and each O word is read and
written once every four cycles. Every path after the issue point has a fixed
latency, and rows start only on even cycles, so the PV array's reads reach
the macro on even cycles and its writes on odd cycles. A stall of odd length
before a row cannot move the reads onto the write cycles of the previous
row.

In the first key cube of a query the PV array writes without reading, and
the normalizer reads the finished rows of the previous query on the even
cycles that the PV array leaves free. After the last query of a walk the
normalizer has the even cycles to itself.

Normalizer and results FIFO
---------------------------

The normalizer reads row ``r`` of the finished query, 16 O words on 16 even
cycles, and takes ``l[r]`` from the softmax with it. The next query's first
key cube overwrites ``l[r]`` and ``O`` of row ``r``, which is why row ``r``
of that cube is issued only after the normalizer has read the row. Two
dividers produce four quotients every two cycles, which is one beat of eight
BF16 values every four cycles and one row of eight beats every 32 cycles.
That is the rate at which rows issue at width 32, and twice the rate at
width 16.

The results FIFO is four beats deep, counting the ``res_data`` register. The
normalizer reserves a place in it when the read of a beat's first O word is
granted, so a beat never waits inside the divider pipeline, and the
normalizer stops reading when no place is free. The result port returns the
place when the consumer accepts the beat. With ``res_ready`` high, the grant
and the returned place are 14 cycles apart, within the 16 cycles that four
beats allow at one beat every four cycles, so four beats keep up with one
row every 32 cycles. With ``res_ready`` held low, the first key cube of the
next query waits at the issue rule above, and nothing in flight is lost.

Throughput
----------

An interior query cube has 27 key cubes of 16 rows, and each row takes 32
cycles of K reads at width 32, so it needs 27 x 512 = 13,824 cycles of array
work. The specification's limit is 14,500 cycles at width 32, which leaves
676 cycles of overhead per query cube. Throughput scales with the width, so
the limit at width 16 is 29,000 cycles against 27,648 cycles of array work.

Rows, key cubes and query cubes follow each other without idle cycles when
their data is present. At width 32 the overhead comes from the query
boundary. The PV reads of the last key cube occupy every even cycle of the
output buffer until the V phase of row 15 ends, about 80 cycles after row 15
is issued. Only then can the normalizer read row 0, and row 0 of the next
query waits for it. From then on the normalizer stays one row ahead of the
issue. At width 16 the PV array reads on only every other even cycle, so the
normalizer reads each row of the last key cube as soon as it is finished,
and the boundary costs nothing. Fill writes do not slow the reads, because
reads have priority. Fills stall the issue only if the NoC stop answers too
slowly. A query needs at most 9 new cubes, 608 fill words in about 13,800
cycles at width 32, and five of the nine can be fetched a full query ahead.

The testbench's workload run measures the interval between the last result
beats of query cubes 12 and 13 of a 3x3x3 volume, where query 13 is the
centre cube, with ``res_ready`` held high and prompt fills (FIGURE
``cube_cycles``).

.. list-table:: Interior query cube, workload run
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Width
     - Array work
     - Measured
     - Limit
     - Run
   * - 16 (shipped)
     - 27,648
     - 27,648
     - 29,000
     - Bench on commit 13d4fe2
   * - 32
     - 13,824
     - 13,904
     - 14,500
     - Bench on commit 3cf8e85

At width 32 the 80 cycles of overhead are the query-boundary wait estimated
above. At width 16 the measured figure is the array work alone, which is
13,824 cycles scaled to width 32.


Clocks, resets and test
=======================

Clocks
------

``clk`` (889 ps) drives the whole core. It enters at the southwest corner at
the spine tap shared with the neighbouring engine. ``pclk`` (10 ns,
asynchronous to ``clk``) drives only the APB registers and the pclk side of
the crossings, which sit in the south strip near the same corner.

All core logic is on the rising edge of ``clk``, except the registers that
drive the SRAM inputs (address, chip enable, write enable, write data). These
are falling-edge registers inside the SRAM wrappers, placed beside the macro
pins. The macros need 50 ps of hold (55 ps derated), while a flip-flop's
clock-to-output at FF is about 30 ps, so a rising-edge launch would need hold
cells on about 2,500 macro inputs. A falling-edge launch meets hold by half
a period and leaves about 300 ps for the macro setup path.

Reset structure
---------------

``rst_n`` enters a two-flop synchronizer in the ``clk`` domain that asserts
and releases synchronously. We do not assert asynchronously, because an
asynchronous assertion would drive the port outputs at an arbitrary phase of
the neighbour's clock. The synchronizer output ``core_rst_sync`` feeds the
``port_hold`` register, which is the first stage of the reset tree. It closes
the ports by clearing the ``req_valid``, ``fill_ready`` and ``res_valid``
registers at the next edge. A transfer counts exactly when the port's output
register and the neighbour's signal are both 1, and ``port_hold`` is not
ANDed into the accept terms. At the edge at which an output register falls,
it was still 1, so the neighbour can complete a transfer there, and the block
counts it too. A transfer is therefore completed on both sides of a port or
not at all.

The functional reset tree follows ``port_hold`` by one register stage, with
one register per unit placed beside it: ``rst_walker``, ``rst_seq``,
``rst_fill``, ``rst_ring_k``, ``rst_ring_v``, ``rst_qbuf``, ``rst_qk``,
``rst_softmax``, ``rst_pv``, ``rst_obuf`` (output buffer), ``rst_norm``,
``rst_result`` and ``rst_cdc``. ``port_hold`` itself goes to the fill unit
and the result port, which hold the port registers. The ports are thus
closed at or before the edge at which any logic behind them is reset, and
they open only after that logic has left reset.

Inside the core the reset is synchronous and active high. Control registers
take it, and datapath registers have no reset. The APB domain has the same
kind of synchronizer in ``pclk``, and ``apb_pready`` is 0 while that domain
is in reset.

``rst_n`` must stay low for at least 8 ``clk`` cycles with the clock
running. Two cycles pass the synchronizer, one sets ``port_hold``, one loads
the reset tree and one applies the reset to the units. The clock gates open
with the unit's reset register itself, so a gated unit is reset at the same
edge, and the rest is margin. The exact timing at the ports is in
:ref:`resets`.

Crossings
---------

Start and abort are four-phase level handshakes. The pclk side holds
``start_req`` until it sees the synchronized ``start_ack``. The core raises
``start_ack`` when it accepts the start and drops it when it sees
``start_req`` low. Abort works the same way with ``abort_req`` and
``abort_ack``. A reset of either side clears a level, and a cleared level
never looks like a new request.

The level synchronizers (``sync_bit``) have no reset in either stage. The
first stage then takes only the foreign signal, and the chain keeps tracking
the other domain while its own domain is in reset, so the first APB access
after an APB reset already sees the core's real status. With a reset output
stage, that access read ``BUSY = 0`` during a running walk.

The core keeps a core-in-reset flag, ``core_rst_flag``. The core reset sets
it, and the core clears it only when it sees the synchronized acknowledge
``rst_flag_ack`` from the pclk side, so even a reset much shorter than a
pclk period is seen in pclk. When the pclk side first sees the flag, it
clears ``start_req`` and ``abort_req`` and raises ``rst_flag_ack``. While it
sees the flag, it shows the core's busy and ``DONE_COUNT`` as 0. The core
ignores both requests until it has seen the acknowledge rise and fall again,
which happens only after the pclk side has seen the flag clear. The requests
cleared at the first sight of the flag have long reached the core by then,
so a walk never starts from a request written before the reset. A START
written while the flag is seen is a new request, and the pclk side holds it
until the core has left reset. An APB reset that begins at least three
pclk cycles before ``rst_n`` rises clears it, since the APB reset returns
``EXTENT`` to 0x010101 and a START kept past it would run with extents that
software never wrote. While the START is held, ``presetn`` must not fall
from three pclk cycles before ``rst_n`` rises until eight after it. The
APB reset clears ``start_req`` and ``rst_flag_ack`` at one pclk edge, and
they reach the core through separate synchronizer flops, so a core that has
already cleared its flag can see the acknowledge fall first and take the
START with ``EXTENT`` at its reset value.

The completed-cube count is kept in the core as a 24-bit Gray code,
synchronized by two flops in pclk and converted back. Three ordering rules
keep the multi-bit count consistent in pclk:

* The flag is set at least one ``clk`` edge before the reset clears the count,
  so the mask in pclk arrives no later than the jump to 0.
* At a start the core clears the count and raises busy no later than the edge
  at which it raises ``start_ack``, and the pclk side shows ``DONE_COUNT`` as
  0 while ``start_req`` is set.
* The core's busy stays 1 for 16 ``clk`` cycles after every increment of
  the count, which is longer than one pclk period, so a read that sees
  ``BUSY = 0`` at the end of a walk sees the final count.

The core's aborting flag is set by an accepted abort and holds until the
cycle after the core's busy has fallen, and the pclk side shows ABORTING only
together with BUSY. Without the hold, ABORTING could fall during the 16
cycles in which busy is held after the last delivered query cube, and a read
there showed BUSY without ABORTING.

``EXTENT`` is a pclk register that cannot change while ``BUSY`` reads 1,
which includes the time ``start_req`` is pending, so the core samples it once
when it accepts a start.

Clock gating
------------

The QK array, softmax, PV array, normalizer and walker run on gated clocks
from integrated clock-gate cells (``ICGx*_ASAP7_75t_*``) behind the
``clock_gate`` wrapper in the top module. Each gate has an enable register
on the free-running clock, loaded one cycle ahead of the work from the busy
outputs of the unit and of the unit that feeds it, or of the ring that feeds
an array. A unit's busy is 1 in the
cycle before any of its output valid signals rises and while anything valid
is inside it, so the gate of the next unit, registered from it, is open at
the capturing edge.

.. list-table:: Clock-gate enable registers
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Enable register loaded from
   * - Walker
     - walker busy, ``walk_command_pending``
   * - QK array
     - K ring read pending, QK array busy
   * - Softmax
     - QK array busy, softmax busy
   * - PV array
     - V ring read pending, softmax busy, PV array busy
   * - Normalizer
     - PV array busy, normalizer busy, ``walk_command_pending``

``walk_command_pending`` comes from the crossings. It is 1 for one cycle
after they accept a start or an abort, one cycle before the ``walk_start``
or ``walk_abort`` pulse, so the pulse always meets an edge of
the walker's and the normalizer's gated clocks. Each gate's enable is also
ORed with the unit's reset, so that gated flip-flops see clock edges while in
reset. Without that term, a unit whose gate was closed would keep its state
through a reset, and a random valid bit at power-up would become an extra
result beat. The ICG test enable is ``scan_en``.

Local gates, also behind ``clock_gate`` and with ``scan_en`` as test enable,
sit on the free clock in front of register groups that hold for most cycles
(see :ref:`power`). A group is a ``gated_register``, which gates its register
in slices of at most 32 bits with a gate each, so that every gate drives its
registers directly, in the place of one leaf buffer of the clock tree. Each
gate's enable is the old load enable of its group, so it needs no reset term:
the groups have no reset.

.. list-table:: Gated registers
   :header-rows: 1
   :widths: 34 38 28

   * - Register
     - Enable
     - Bits and gates
   * - ``u_address`` in each SRAM wrapper (10)
     - ``access_next``, the chip enable of the next cycle
     - 6 or 8, one gate
   * - ``u_write_data`` in each SRAM wrapper (10)
     - ``write_next``, the write enable of the next cycle
     - 256 (8 gates) or 128 (4 gates)
   * - ``u_write_register`` in each ring and the query buffer (3)
     - A write taken (``write_take``)
     - 266 or 262 (9 gates)
   * - ``u_write_register``, ``u_read_register`` in the output buffer
     - PV write, read data returned
     - 128 each (4 gates)
   * - ``u_entry0``, ``u_entry1`` in the fill unit
     - The entry loaded
     - 270 each (9 gates)
   * - ``g_entry[i].u_entry`` in the result port (3)
     - A beat arriving while entry i is the write entry
     - 128 each (4 gates), with the hold multiplexer for ``res_ready``

That is 4,480 registers behind 151 gates. An SRAM wrapper's gates close for
the falling edge of a cycle in which the macro is not accessed, or not
written. ``access_next`` and ``write_next`` come from the same logic as the
chip-enable and write-enable channel registers' inputs, so they are valid
before the rising edge that precedes that falling edge, while the gate's
latch is open.

Scan
----

The block uses full scan with 8 chains (``SCAN_CHAINS``). Chains 0 to 6 are
on ``clk`` and chain 7 is on ``pclk``, so no chain mixes clock domains. Every
flip-flop is a scan flip-flop except the first two stages of each
synchronizer. The falling-edge SRAM input registers (SDFL cells) are placed
at the start of their chains, so the shift loses no bit. ``test_mode = 1``
bypasses the reset synchronizers, so the tester drives the reset directly,
and ``scan_en = 1`` opens every clock gate. Shift runs at 200 MHz on both
clocks. The RTL declares ``scan_in`` and ``scan_out`` and ties ``scan_out``
low, and the flow stitches the chains. The chain lengths are to be measured
after scan insertion.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 4:3 at 46% starting utilization, as the
specification requires. We define the starting utilization as the
standard-cell area of the synthesized, scan-inserted netlist over the
placeable core area, which is the core less the macros, their halos and the
ring pin channels. The centre, where the arrays are, then starts at about
46%.

.. code-block:: text

   north: res_*                     output buffer
   +------------------------------------------------------------------+
   | K ring block  |      normalizer, results FIFO      | V ring block  |
   | [K1 | ch | K3]|  QK array  |  softmax  | PV array  |[V3 | ch | V1] |
   | [K0 | ch | K2]|                                    |[V2 | ch | V0] |
   | APB, clk root |  query buffer, fill and request    |               |
   +------------------------------------------------------------------+
   west: apb_*, clk, pclk, test                south: fill_*, req_*

The macros take 25,305 um\ :sup:`2`: eight fakeram7_256x256 of 33.25 x
84.0 um, the fakeram7_64x256 of 33.25 x 46.8 um and the fakeram_256x128 of
16.72 x 84.0 um. The floorplan script computes the outline from the netlist's
cell area and records it. For the estimate of 8,000 um\ :sup:`2` of cells the
sizes come out as follows.

.. list-table:: Main floorplan sizes at 8,000 um2 of cells
   :header-rows: 1
   :widths: 34 20 46

   * - Item
     - Size
     - Derivation
   * - Ring pin channel
     - 11.2 um wide
     - 535 vertical wires at 48 usable tracks per um
   * - Ring block
     - 77.7 x 169.5 um
     - 2 x 33.25 + 11.2 wide, 2 x 84 high with a 1.5 um gap
   * - South strip
     - 20 um
     - fill bus, APB logic, clock entry, west pins
   * - Core margin, macro halo
     - 2 um, 2 um
     - planning values
   * - Core
     - 254.0 x 189.5 um
     - 46% over the placeable area at 4:3
   * - Die
     - 258.0 x 193.5 um
     - core plus margin
   * - Centre between the ring halos
     - 94.6 um wide
     - 254.0 - 2 x 77.7 - 2 x 2
   * - Blocked area
     - 30,734 um\ :sup:`2`
     - ring blocks 26,340, output and query buffers with halos 3,716, ring
       halos 678
   * - Placeable area
     - 17,399 um\ :sup:`2`
     - 48,133 - 30,734

At 9,000 um\ :sup:`2` of cells the same rules give about 266 x 200 um. The
ring blocks and the south strip set a minimum core height of 189.5 um, so a
netlist below about 8,000 um\ :sup:`2` keeps that height and the outline
becomes a little narrower than 4:3. The synthesis of the shipped width 16
(RTL of commit 13d4fe2) gave 9,585 um\ :sup:`2` of standard cells before
scan insertion, which is the 34,493 um\ :sup:`2` of its area report less the
macros' 24,908 um\ :sup:`2` in the Liberty models. At width 32 (commit
3cf8e85) the cells took 11,931 um\ :sup:`2`. The final outline and
utilization come from the floorplan script's report on the width-16
netlist.

Ring blocks
-----------

Each ring is a 2x2 block of macros against its die edge, K on the west and V
on the east. The outer column is mirrored, so the pins of all four macros
face the channel between the columns. The lower macro of each column is
flipped vertically, so the read-data pins of the lower and upper macros lie
next to each other in the middle of the channel. The bank multiplexer, the
ring read register, the fill write register and the bank address registers
sit in the channel. Each ring therefore sends 256 registered wires to the
centre instead of 1,024. They cross the inner column on M6, with M5 and M7
for the vertical legs, and need about 22 um of the column's height.

The channel width comes from the track count. At the junction of the lower
and upper macro pairs about 535 wires run vertically: 256 read bits, the
256-bit fill bus to the upper pair, and address and control. M3, M5 and M7
give 64 tracks per um, of which we count 48 as usable, so the channel needs
535 / 48 = 11.2 um.

South strip and centre
----------------------

The ring blocks leave a strip of 20 um along the south edge. The fill bus
reaches the open south ends of the channels there, in about 6 um of the
strip on M2, M4 and M6. The APB logic and the clock entry sit in its west
part. The fill input register sits at the south edge beside the fill pins.

The QK array is placed west of the centre, near the K ring, and the PV array
east of the centre, near the V ring, with the softmax between them. The query
buffer is at the south centre, and the output buffer, normalizer and results
FIFO are at the north centre. The floorplan script sets the halos, channel
widths and soft blockages from queries on the macro masters, and taps reach
every row beside the macros.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - South
     - ``fill_*``, ``req_*``
     - 292
     - centre, M5 and M7, about 56 um at 0.384 um pitch per layer
   * - North
     - ``res_*``
     - 130
     - above the output buffer, M5 and M7, about 25 um
   * - West
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 103
     - in the south strip, M4 and M6, about 10 um at 0.192 um pitch,
       ``clk`` lowest at the southwest corner

Port budgets
------------

The specification's port budgets are 400 ps of input and output delay on
fill and request, 355 ps on results and 5 ns on APB. An output therefore has
889 - 25 - 400 = 464 ps (509 ps for results) for clock insertion,
clock-to-output and the wire to the pin. With the planned insertion delay of
300 ps, only 164 ps remain (209 ps for results), so every port input and
output is registered beside its pin.

Clock tree
----------

``clk`` enters at the southwest corner. A trunk of SLVT BUFx24 repeaters
with a non-default rule runs about 110 um east along the south strip and
then north to the centre of the logic, where the roots of the tree sit. The
trunk takes the number of repeaters nearest to one every 110 um (two for
about 220 um), since a third repeater clocked the roots 22 ps later in run
``gated_trial_1``. The
trunk's northward leg moves to the side of the query buffer. The rule gives
the trunk the second width of each layer's width table (0.12 um on M4 and M5,
0.16 um on M6 and M7), because the kit allows no other width and its deck
marks any M4 to M7 width that is an even multiple of the minimum, and a
spacing of 0.072 um, which each layer's spacing table asks beside a wire
wider than the minimum. At the minimum width the trunk put the latest sink 33 ps later on
the global routes of run release_6. Below the
trunk, CTS builds leaf clusters of up to 30 sinks within 80 um with SLVT
clock buffers and one tree behind each of the five clock
gates. The builder's upper levels spend a buffer on every halving of a region,
so they are replaced: the leaf buffers are cut into at most four parts per
level, each driven by a BUFx24 at its centre, until a part holds at most 16
leaf buffers.

The five unit clock gates sit at the tap, beside one BUFx24 that feeds only them,
and each gate drives a single wire to its tree's root buffer at the centre of
that tree's leaf buffers. A gated tree then has as many stages below the tap
as the free tree (gate, root, spine and leaf against root, two spines and
leaf). The gate is the kit's strongest, ICGx8DC in SLVT, because that wire is
up to 150 um long. Gated trees that come early get delay buffers ahead of
their gate, and early leaves get a buffer in front of their sinks, so that
the trees arrive together at SS. Each SRAM clock pin has a BUFx12f of its
own beside the pin, driven from the same net as the leaf buffer of its input
registers. The scan chains are then reordered by clock leaf, which leaves
fewer links between flops of different leaves and so fewer hold buffers.

The tree builder puts the local gates on the unit gates' tree. They leave it:
each local gate drives its registers directly from their centre and joins
the free tree's leaf buffers when that tree's levels are rebuilt, so its
registers see as many cells below the tap as the free registers beside them
(root, two spines, and the gate in the place of the leaf buffer). The gate is
an SLVT ICGx5 for more than 15 registers and an ICGx4 below. Their clock pins
load the spine with 2.2 fF, as a leaf buffer does, where the DC gates load it
with 5.9 fF and made the free tree's leaves 14 ps later. A group whose
registers spread over more than 30 um (half perimeter) gets the ICGx8DC, and
one over more than 80 um is shared out among copies of its gate, with the same
enables, each at the centre of its part; the free tree must keep within the
256 leaf items that two spine levels take. The stage fails if a macro clock
pin, or a gate, lies behind another gate.

Early leaves get a trim buffer at the centre of their registers (a macro's
leaf keeps it beside the leaf buffer, since the macro's centre is far from
its clock pin), a BUFx12f, or a BUFx24 where the registers spread over more
than 40 um. The stage's placement can still move a trim buffer off the
centre of a full row: on run ``gated_full_3`` a BUFx12f left at the end of
a row of result port registers, and another over 51 um, gave 64.0 and
61.3 ps of clock slew at TT (``runs/records/gated_full_3.rst``).

Every clock net but the trunk is routed on the default rule. The tree
builder's double-spacing rules reach M1 and M2, where they meet the supply
rails at the cells' pins: a first route passes them, but a later route that
reaches those nets (an ECO's) leaves markers that it cannot remove (runs
``gated_full_1`` and ``gated_full_4``). The trunk's own rule widens and
spaces M4 to M7 only. A local gate that the trim leaves driving registers over
more than 50 um is cut in two once more, the copy on the same spine net, so
no spine gains a level. On run ``gated_full_2`` a trim buffer beside a leaf
buffer at the end of its row, and an ICGx8DC over 66 um, gave 64.7 and
67.2 ps of clock slew at TT against the limit of 60 ps
(``runs/records/gated_full_2.rst``).

After global routing, and again on extracted wires in the ECO stage, the
early leaves are delayed so that every sink falls within 60 ps of the latest
one. The latest sink never moves, so this never adds insertion delay.

The targets are 300 ps of insertion delay and 60 ps of skew, against limits
of 350 ps and 80 ps. The stages estimate every clock wire at M5's resistance,
which reads about 50 ps more insertion than extraction after routing. On the
placement of run ``release_1`` this tree read 370 ps of insertion and 54 ps
of skew at SS on that estimate (``runs/records/release_1.rst``).

Write-data branch budget (release 1.1). On release 1.0 the latest sinks at
SS were the rings' falling-edge write-data registers
(``u_k_ring/u_bank0/wdata_fall[25]``, 344.4 ps extracted, 333.2 ps on the
global routes of run ``release_9``). Behind a local gate these registers see
the gate in the place of their leaf buffer, about 38 ps at SS where a leaf
buffer takes about 20. The branch is budgeted at no more than release 1.0's
latest sink at each stage: 333 ps on the global routes and 345 ps extracted,
so that the 350 ps limit keeps its margin. If the branch cannot be held to
that, the write-data registers stay ungated in release 1.1. Run
``gated_trial_1`` (commit 400ccf6, ``runs/records/gated_trial_1.rst``) did
not meet it: on its global routes the latest sink of all was 382.6 ps and the
write-data slices read up to 371.7 ps. With the trunk and gates above, the
write-data slices read at most 327.5 ps on the global routes of run
``gated_trial_6`` and the latest sink of all 338.4 ps (an ungated
write-enable register of the V ring), so the write-data registers stay
gated (``runs/records/gated_trial_2.rst``). On the release run
(``release_11``) the latest sink of all, extracted, is a falling-edge
write-data register of the query buffer at 336.9 ps at SS.


.. _power:

Power
=====

Release 1.0 (run ``release_9``) drew 78.37 mW on the workload run in sign-off's
power check (mode func, TT). The ten macros drew 31.77 mW at their Liberty
power and the standard cells 46.60 mW: 15.57 mW in the clock network, 19.88
mW in the registers, 11.15 mW in combinational cells, with 1.56 mW of
leakage in all. ``scripts/power_groups.tcl`` splits the same per-instance
figures by unit, and gives each clock buffer to the units whose clock pins
it reaches (``runs/power/release_9_groups.txt``):

.. list-table:: Power by unit, release 1.0 (mW, run release_9)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Clock
     - Registers
     - Combinational
     - Flops
     - Falling-edge
     - Toggles per cycle
   * - K ring
     - 1.98
     - 2.34
     - 0.14
     - 1,672
     - 1,064
     - 0.037
   * - V ring
     - 2.13
     - 2.34
     - 0.17
     - 1,672
     - 1,064
     - 0.045
   * - PV array
     - 2.39
     - 3.15
     - 3.83
     - 1,535
     - 0
     - 0.274
   * - QK array
     - 1.42
     - 3.08
     - 4.47
     - 1,324
     - 0
     - 0.366
   * - Softmax
     - 1.72
     - 2.57
     - 1.00
     - 1,828
     - 0
     - 0.019
   * - Query buffer
     - 1.31
     - 1.06
     - 0.02
     - 794
     - 264
     - 0.006
   * - Fill unit
     - 1.41
     - 1.24
     - 0.02
     - 931
     - 0
     - 0.004
   * - Normalizer
     - 0.99
     - 1.50
     - 0.47
     - 1,035
     - 0
     - 0.045
   * - Result port
     - 0.74
     - 0.75
     - 0.03
     - 531
     - 0
     - 0.011
   * - Walker
     - 0.63
     - 0.85
     - 0.01
     - 633
     - 0
     - 0.000
   * - Output buffer
     - 0.50
     - 0.64
     - 0.28
     - 405
     - 138
     - 0.123
   * - Others
     - 0.34
     - 0.37
     - 0.73
     - 356
     - 0
     -
   * - Total
     - 15.57
     - 19.88
     - 11.15
     - 12,716
     - 2,530
     - 0.094

Registers toggle rarely (0.094 output toggles per cycle on average), so
their power is almost all the clock's: a flip-flop whose output never
toggles draws 1.41 uW at TT from its clock pin alone, and 12,613 flops on
``clk`` draw about 17.8 mW of the registers' 19.9 mW. The clock network adds
about 1.2 uW per clock pin. The five unit clock gates save almost nothing in
the workload, since their enables are on in 99.7% to 99.9% of its cycles.
What does pay is a gate in front of a register group that holds most of the
time: 4,934 flops are enable registers with a hold multiplexer, and the 2,530
falling-edge SRAM input registers load on every falling edge whatever the
access.

``scripts/enable_duty/run.sh`` binds counters into the bench's workload run
and counts the cycles in which each load enable is 1 (release 1.0's RTL,
``runs/power/enable_duty_release_9.txt``; the enable registers of every
module are listed by ``scripts/enable_duty/list_enables.sh`` in
``runs/power/enable_registers_release_1_0.txt``):

.. list-table:: Load-enable duty in the workload run (release 1.0's RTL)
   :header-rows: 1
   :widths: 40 30 15 15

   * - Registers
     - Enable
     - Bits
     - Duty
   * - Ring bank write data (falling edge), each of 8 banks
     - bank write next cycle
     - 256
     - 0.17%
   * - Ring bank address (falling edge), each of 8 banks
     - bank access next cycle
     - 8
     - 19.4% to 31.3%
   * - Ring write register, K and V
     - write taken
     - 266
     - 0.68%
   * - Query buffer write data and address (falling edge)
     - write, access next cycle
     - 256, 6
     - 0.25%, 3.4%
   * - Query buffer write register
     - write taken
     - 262
     - 0.25%
   * - Output buffer write data and address (falling edge)
     - write, access next cycle
     - 128, 8
     - 24.9%, 49.9%
   * - Output buffer write data and read data registers
     - PV write, read returned
     - 128, 128
     - 24.9%, 24.9%
   * - Fill write buffer entries 0 and 1
     - entry loaded
     - 268, 268
     - 1.61%, 0.02%
   * - Result buffer entries 0 to 2
     - beat pushed
     - 384
     - 0% to 0.98%
   * - Softmax exponent lanes (distance and fraction), 32 groups
     - lane result, its row parity and key
     - 10 each
     - 25% over all 32
   * - Softmax P vector, running maximum; PV array P codes
     - lanes valid, P valid
     - 128 to 512
     - 1.56%
   * - Result output register
     - ``!res_valid || res_ready``
     - 128
     - 100%
   * - Fill input register
     - every cycle (``fill_valid`` is a port input)
     - 256
     - 100%

A gate pays for itself when the clock power that its group no longer draws
is more than the gate draws on every cycle. For a group of N registers with
duty d that is N x (1 - d) x 1.41 uW, plus about 1.2 uW for each clock pin of
the tree below the gate, against about 6 uW for an ICGx8DC clocked on every
cycle (5.7 uW of internal power in run ``release_9``). So a group pays when
N x (1 - d) is above 4, which every group in the table does except the
result output register and the fill input register (duty 100%). Release 1.1
gates every group above that lies outside the five gated units: the SRAM
wrappers' address and write-data registers, the ring, query-buffer and
output-buffer registers, and the fill and result buffer entries, 4,480
registers behind 151 local gates. That is about 6.1 mW of register clock
power and about 5 mW of the clock tree's in the workload, against a target
of 40.0 mW for the standard cells (46.60 mW at release 1.0). The groups
inside the QK array, softmax, PV array, normalizer and walker pay as well,
but stay on their unit gates in this release.

Four rules hold for every local gate:

* No register is gated by its own enable. The SRAM wrappers' chip-enable and
  write-enable registers stay on the free clock, or they could never load
  the 0 that ends an access. The address is gated on the access and the
  write data on the write, each by the value that chip enable or write
  enable takes at the next rising edge, so that the gate is open for the
  falling edge that samples it.
* No gate enable depends on a port input in the same cycle. The result
  buffer's entries are gated on their registered terms (a beat arrives for
  that entry) and keep the hold multiplexer for ``res_ready``. The result
  output register and the fill input register stay ungated.
* No gate is in series with a unit gate. A group inside a gated unit would
  take a gate of its own on the free clock, with the unit's enable ANDed
  into its enable.
* The function does not change. Each gate opens exactly when its registers'
  old load enable was 1, so removing the hold multiplexer changes no value.

Removing the hold multiplexers took the synthesized netlist from 73,143 to
70,462 cells (70,376 at release 1.1, commit e3b6f31). On the release run
(``release_11``) the standard cells drew 36.27 mW on the workload: 11.00 mW
in the clock network and 14.18 mW in the registers, against 15.57 and 19.88
mW at release 1.0, with the combinational cells unchanged at 11.08 mW
(``runs/power/release_11_groups.txt``).

Power grid
==========

The static drop budget is 3% per rail at the typical corner, which is 21 mV
of 0.7 V on each of VDD and VSS. The block is flat, so the whole budget
applies at this level. The specification assumes 2.0 mW for each
fakeram7_256x256, 1.0 mW for the query buffer and 1.2 mW for the output
buffer (18.2 mW for the ten macros). The analysis takes the workload run's
power with each macro at its Liberty model's figure, 3.16 to 3.20 mW (about
31.8 mW for the ten), which is above every assumed figure, so nothing is
added: the drop is judged at a load heavier than the specification's, and a
drop within the budget there is within it at the assumed figures too.

M1 and M2 carry the follow-pin rails. M5, M6 and M7 straps stand every
10.8 um, and an M8 and M9 mesh at 21.6 um carries the current to the M9
straps, which are the block's supply pins. The macros' M4 power pins are
joined by a macro grid on M5, M6 and M7. Signals are routed on M1 to M7 only.

The grid was first drawn for an estimated 35 mW of logic, with M7 only under
the mesh and the mesh at 43.2 um. The workload of run ``release_1`` drew
95.5 mW, of which 50 mW is macro power (the fakeram Liberty's 3.2 mW per
macro with the assumed figures added), and that grid dropped 6.1%. By hand,
most of the drop lay on M6 and M7 segments 43.2 um long, so M7 now stands
over every M5 strap and the mesh pitch is halved. M7 gives up about a tenth
of its tracks, where signals used 6%.


.. _budgets:

Budgets
=======

.. list-table:: Budgets
   :header-rows: 1
   :widths: 20 50 30

   * - Budget
     - Plan
     - Measured
   * - Cells
     - About 51,000 at width 32: QK array 14k, PV array 15k, softmax 11k,
       normalizer and results FIFO 4k, walker, sequencer, fill unit and rings
       with their falling-edge SRAM input registers 6k, APB and crossings 1k.
     - 72,880 at width 16, as shipped (commit 13d4fe2), and 91,894 at width
       32 (commit 3cf8e85), see below
   * - Setup
     - 889 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% derates on cells
       and nets, 10% on the macros, whose timing has a typical view only
     - Met in both modes at SS, TT and FF, +58.0 ps worst, at SS (run
       release_9, sign-off)
   * - Hold
     - SS and FF, 8 ps uncertainty, SRAM inputs launched on the falling edge
     - Met in both modes at SS, TT and FF, +2.5 ps worst, at FF (run
       release_9, sign-off)
   * - Ring read path
     - Macro clock-to-output 218 ps (240 ps derated), bank multiplexer and
       setup within one cycle into the ring read register
     - +480.6 ps at the worst bank at SS, no exception (run release_9)
   * - Ports
     - Fill and request 400 ps, results 355 ps, APB 5 ns, registered at the
       pins
     - Met: the ports' paths are within sign-off's setup and hold figures
       above (run release_9)
   * - Vt
     - LVT base, SLVT at most 32% of cells
     - SLVT 20.6% of cells (run release_9)
   * - Clock
     - Insertion 300 ps, skew 60 ps (limits 350 ps, 80 ps)
     - Insertion 344.4 ps and skew 59.1 ps at SS, extracted (run release_9)
   * - IR drop
     - At most 21 mV per rail at the typical corner
     - 20.1 mV on VDD and 17.8 mV on VSS, at the macros' Liberty power (run
       release_9, sign-off)
   * - Throughput
     - Interior query cube at most 14,500 cycles at width 32 and 29,000 at
       width 16, about 13,900 expected at width 32
     - 27,648 at width 16 (commit 13d4fe2), 13,904 at width 32 (commit
       3cf8e85)
   * - Handoff
     - At most 17 cycles, 13 planned
     - 13 at width 16 (commit 13d4fe2) and at width 32 (commit 3cf8e85)
   * - Routing
     - No global-routing overflow, signals on M1 to M7
     - No overflow, no router marker (run release_9)

The macro timing rests on the kit's typical-only SRAM models, so the ring
read path and the macro setup and hold figures are estimates until a corner
model is available.

The cell counts come from ORFS synthesis (ASAP7, LVT and SLVT libraries,
hierarchy kept) of the RTL of commit 13d4fe2 at the shipped width 16 and of
commit 3cf8e85 at width 32. The hand estimate for width 32 was low by almost
a factor of two overall, and most of all in the rings and control units.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Width 16
     - Width 32
     - Plan at 32
   * - PV array (16-term sums and FP32 accumulators)
     - 12,951
     - 23,701
     - 15,000
   * - QK array
     - 12,277
     - 19,982
     - 14,000
   * - Softmax
     - 15,002
     - 15,128
     - 11,000
   * - Normalizer (two dividers) and result port
     - 10,322
     - 10,696
     - 4,000
   * - K ring and V ring with their SRAM input registers, walker,
       sequencer, fill unit, query buffer, output buffer
     - 21,414
     - 21,474
     - 6,000
   * - APB registers, crossings, synchronizers, clock gates, top
     - 914
     - 913
     - 1,000
   * - Total
     - 72,880
     - 91,894
     - 51,000

The rule for the width was to ship the supported width whose count is
nearest the planned 50,000 cells, which is 16. Of the units, only the QK and
PV arrays change size with the width. The other units counted 47,652 cells
at width 16 and 48,211 at width 32, so even at width 16 the block is 72,880
cells, 46% above the plan.


RTL freeze
==========

The RTL is frozen at commit ab7d08b. Its last change came from sign-off's
register-by-register comparison with the RTL: the walker stores bits 4 to 1
of the next index change, since bit 0 is always 1. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit.
