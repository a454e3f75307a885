=============
Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R10 are serious and
m1 to m3 minor. S1 to S3 come from a second review of the plan. Each fix is
part of :doc:`plan` and :doc:`interface`. The fifth column names the bench
run or flow report that covers the case, and the last one its result. A row
stays open until every run that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 16 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - At about 240 x 180 um the macros leave the centre near 65% utilization
       with 11 um ring channels, and only 9.5 um under the K ring for the
       fill bus, APB logic and clock entry.
     - Serious
     - Utilization is defined over the placeable area, channel width comes
       from the track count, a south strip of at least 20 um, outline about
       258 x 193 um.
     - Floorplan utilization report, placement congestion map
     - Passed on commit b9e722e: outline 277.2 x 207.9 um, 45.7%
       starting utilization over the placeable area, no overflow in the
       placement congestion estimate
   * - R2
     - Reserving result credits at issue needs a FIFO of about 24 beats,
       and with 8 beats an interior cube takes about 14,600 cycles.
     - Serious
     - The normalizer reads finished rows during the next query's first key
       cube, with a 4-beat FIFO, and a row of that cube issues only after
       its old row has been read.
     - Bench runs ``workload`` and ``backpressure``
     - Passed on commit 13d4fe2, 27,648 cycles per interior query cube at
       width 16 (13,904 at width 32 on commit 3cf8e85)
   * - R3
     - About 2,500 SRAM inputs miss the macros' 50 ps hold at FF by up to
       90 ps when launched on the rising edge.
     - Serious
     - SRAM inputs are launched by falling-edge registers beside the macro
       pins.
     - Timing reports at SS and FF
     - Passed in run ``release_1`` (commit ec58b3f): sign-off timing on
       extracted parasitics shows no hold miss at any macro input at SS, TT
       or FF. The one functional hold miss of that run (-1.6 ps at FF) is a
       scan link between two falling-edge flops.
   * - R4
     - The trunk from the southwest corner and the tree below it reach 280 to
       320 ps of insertion against a 300 ps target and a 350 ps limit.
     - Serious
     - SLVT BUFx24 trunk with a non-default rule, one ICG level, every gated
       net given to CTS, trial clock tree on the first placed netlist.
     - Trial clock-tree report, timing reports at SS and FF
     - Failing in run ``release_1`` (commit ec58b3f): on extracted
       parasitics the routed tree reaches 345.5 ps insertion at SS, within
       350, but 83.7 ps skew at SS and 87.3 ps at FF, against 80. The trunk
       and rebuilt tree of run ``release_2`` (commit 60cc217) reach 342.3 ps
       and 96.7 ps at SS, since they were balanced on estimated clock wires
   * - R5
     - With rows back to back, row r+1 writes its first score while row r's
       exponent lanes still read the score buffer.
     - Serious
     - Two score banks alternating by row.
     - Bench runs ``workload`` and ``arith``
     - Passed on commit 13d4fe2
   * - R6
     - A start toggle left at 1 after a walk makes a reset of either domain
       start an unrequested walk, and a core reset jumps the Gray count to 0.
     - Serious
     - Four-phase level handshakes for start and abort, BUSY and DONE_COUNT
       held at 0 while the core-in-reset flag is seen.
     - Bench runs ``core_reset`` and ``apb_reset``
     - Passed on commit 13d4fe2
   * - R7
     - A STATUS read right after a START write sees idle, so polling ends at
       once and an EXTENT write in that window is accepted.
     - Serious
     - BUSY is the pending start request OR the synchronized core busy, and
       ``apb_pready`` is 0 while the APB domain is in reset.
     - Bench runs ``busy``, ``core_reset`` and ``apb_reset``
     - Passed on commit 13d4fe2
   * - R8
     - A unit whose clock gate is closed gets no edge during reset and keeps
       its state, so the next walk can hang or emit an extra beat.
     - Serious
     - Each ICG enable includes the unit's reset, and the minimum reset
       length of 8 cycles is stated with the clock running.
     - Bench run ``core_reset`` on RTL and netlist
     - Passed on commit 13d4fe2 (RTL) and in run ``release_1`` (the
       synthesized and the routed netlist, from three random starts and from
       all ones, by sign-off's gate-level simulation)
   * - R9
     - With a registered reset tree, the port handshake outputs keep their
       values for several edges after ``rst_n`` falls, so a word can move
       while the domain is in reset.
     - Serious
     - The ports close from the first reset-tree stage, ahead of the logic
       behind them. The asynchronous gating first proposed was replaced
       under S2.
     - Bench runs ``core_reset`` and ``apb_reset``
     - Passed on commit 13d4fe2
   * - R10
     - After a core reset with K cubes outstanding, fill words already in
       flight fill the first Q cube of the next walk.
     - Serious
     - ABORT stops requests, drains and drops the outstanding fills, and the
       NoC stop is flushed with the core reset.
     - Bench runs ``abort`` and ``core_reset``
     - Passed on commit 13d4fe2
   * - m1
     - A one-cycle stall moves a row's output-buffer reads onto the cycles
       on which the previous row still writes.
     - Minor
     - Rows issue on even cycles only.
     - Bench run ``backpressure``
     - Passed on commit 13d4fe2
   * - m2
     - Eight key cubes of one bank in a row keep it busy for 4,096 cycles at
       width 32, not 512, and a waiting fill blocks every later fill.
     - Minor
     - Slot s lies in bank s mod 4 with allocation spread over the banks,
       the bound is 8 x 512 cycles at width 32 and 8 x 1,024 at width 16,
       and the next Q cube is requested first.
     - Bench runs ``backpressure`` and ``extents``
     - Passed on commit 13d4fe2
   * - m3
     - Flushing P below the smallest subnormal to zero rounds 2^-9.5 to 0
       instead of 2^-9.
     - Minor
     - RNE into the E4M3 subnormals, P in [0, 1].
     - Bench run ``arith``
     - Passed on commit 13d4fe2
   * - S1
     - An abort while a finished cube is being read out could clear its
       remaining beats, so the consumer takes the next walk's first beat as
       beat 41 and misplaces every later row without error.
     - Serious
     - An abort delivers every query cube whose last key cube has begun,
       keeps ``req_valid`` until accepted, and the results consumer is
       flushed with the core reset.
     - Bench run ``abort``
     - Passed on commit 13d4fe2
   * - S2
     - Asynchronous reset assertion drops ``res_valid`` at an arbitrary phase
       of the consumer's clock, which can corrupt its FIFO although it is
       not in reset, and no timing check covers it.
     - Serious
     - The reset assertion is synchronized to ``clk`` as well. The
       port-hold register, the first reset-tree stage, closes the ports, and
       the functional reset tree follows one stage later.
     - Bench run ``core_reset``, timing reports at SS and FF
     - Bench passed on commit 13d4fe2, timing open
   * - S3
     - A core reset a few nanoseconds after a START clears the acknowledge
       before pclk samples it, so the walk starts again after release.
     - Serious
     - The core-in-reset flag is held until pclk acknowledges it, pclk
       clears its pending requests when it sees the flag, and the core
       ignores requests until the acknowledge has risen and fallen again.
     - Bench run ``core_reset``
     - Passed on commit 13d4fe2

The bench results come from ``signoff run signoff/seguidilla_attn.toml
--only lock,design,bench`` on commit 13d4fe2, at the shipped width 16, in
which all nine bench runs pass: ``workload``, ``extents``,
``backpressure``, ``busy``, ``abort``, ``core_reset``, ``apb_reset``, and
``arith`` with the cases ``arith`` and ``underflow``. The same runs passed at
width 32 on commit 3cf8e85. Coverage and mutants were run on commit 3cf8e85,
at width 32, and pass. They cover 99.9% of lines and 99.2% of branches, and
catch 28 of 30 mutants and 20 of 20 control mutants. The same checks pass
at width 16 in the landing run of commit b3c6d82.

The two mutants that survived the earlier runs both change timing seen at a
port. The first sets bit 1 of the decremented ``delivery_hold`` count to 0,
so the count runs 16, 13, 12, 9, 8, 5, 4, 1, 0 and the core holds busy for 8
instead of 16 clk cycles after a delivered query cube. At the end of a walk
``STATUS.BUSY`` then falls 8 cycles after the last increment, against the
interface's rule that it falls no earlier than 16. Bench run ``busy`` now
holds the last beat of a walk, has it taken 12.5 to 13.5 clk periods before
the pclk edge at which the first synchronizer flop samples the core's busy
for a ``STATUS`` read, and requires ``BUSY = 1`` from that read. The second
mutant inverts bit 0 of the pass in the end test of the walker's prefetch
scan pointer, so the test becomes ``pass == 3``: each prefetch scan makes a
fourth pass over the 27 window offsets, in which no offset is taken, and
ends 27 cycles later. Requests, their order and every result stay the same.
At the start of a walk the longer scan delays the hand-over of the first key
cube to the sequencer past the completion of its fills, so the first row and
every later beat come 4 to 28 cycles later in the bench's walks (4 for
1x1x1, 28 for the workload), while ``cube_cycles`` stays 27,648. The
specification gave no latency from START to the first row, so no check
derived from it could tell this mutant from the design. :doc:`plan` now
states the start of a walk (section Walk, window and key-cube order, Start
of a walk): what each of the three passes of the prefetch scan does, when
the query becomes current and its first key cube is handed to the sequencer,
the pace of prompt fills, and the edges from START to the first row and to
the first result beat of a 1x1x1 walk, counted through the stages of the
walker, fill unit, rings, sequencer, PV array, normalizer and result port.
For the 1x1x1 walk of run ``extents``, with prompt fills, the bench derives
from that statement the edge at which row 0's last K read reaches its macro
and the edge at which the first result beat is taken, both counted from the
edge at which the NoC stop takes the Q request, with the phase of ``parity``
taken from the release of ``rst_n``, and fails on any other edge.

On the working tree after commit b472e78, ``signoff run
signoff/seguidilla_attn.toml --only lock,design,bench,coverage,mutants`` at
width 16 passes: all nine bench runs pass, the runs cover 99.9% of lines and
99.2% of branches, and they catch 30 of 30 mutants, the ``delivery_hold``
mutant in run ``busy`` and the walker mutant in run ``extents``, and 20 of
20 control mutants. With the walker mutant applied by hand to a copy of the
RTL, the bench fails run ``extents`` at the new check, where row 0's last K
read reaches its macro 221 edges after the Q request is taken against the
derived 217, and passes the other eight runs. With that comparison switched
off in a copy of the bench, the mutant fails the first-beat comparison
instead (taken 322 edges after the Q request, against 318). The nine runs
also pass with the width set to 32 in a copy of the sources, where the
mutant fails run ``extents`` at the same check (189 against 185 edges). In
a copy of the bench that moves the start of pclk and applies the check also
to the 1x1x1 walk of run ``apb_reset``, the check passes with the row start
on both phases of ``parity``. Sign-off's gate-level simulation, which runs
the bench on the netlists, has not been run with the new check.

The floorplan, placement and trial clock-tree figures come from the flow
run ``w16_place_scan`` (runs/runs.csv). No netlist simulation and no
sign-off timing on extracted parasitics has been recorded yet, so every row
that rests on one stays open.

Fault found after the review
============================

One fault of the plan was found later, while the reference model was written.
It is fixed in :doc:`plan` and covered like the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 16 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - L1
     - The plan stated that ``O / l`` never leaves the BF16 normal range. A
       first key cube with one key of ``P = 1`` and ``V = 2^-9`` gives
       ``O = 2^-9``, the next key cube raises the maximum by 117 with two
       keys of ``P = 1`` and ``V = 0``, and the quotient is 2^-127.
     - Minor
     - The quotient is rounded to nearest even into the BF16 subnormals with
       an exact sticky bit, and a result that rounds to zero is +0.
     - Bench run ``arith``, case ``underflow``
     - Passed on commit 13d4fe2

Review of the power recovery
============================

The clock gates of release 1.1 changed the architecture, so the plan of that
change (the power section of :doc:`plan`) was reviewed in the same way before
its RTL was written. The reviewer found six serious cases.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 16 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - P1
     - An SRAM wrapper's chip-enable or write-enable register behind the
       access gate never loads the 0 that ends an access, so the macro
       stays selected, or rewrites its last word, on every idle cycle.
       Equivalence, the top-level bench and the macro models' power (every
       edge charged) all miss it.
     - Serious
     - Chip-enable and write-enable registers stay on the free clock. The
       address is gated on the access and the write data on the write.
     - Wrapper unit bench (``tests/unit/infra``, check ``enables_fall_*``),
       with a mutant of each wrapper that puts chip enable behind a gate
     - Passed on commit c66072e: the checks pass and the three mutants
       are caught
   * - P2
     - The clock-tree script joins each macro's clock to the leaf that
       reaches most of its wrapper's flops, which is the write-data leaf
       once gated, so reads would return stale words; it also moves every
       gate to the tap and stops when a gate does not drive one root buffer.
     - Serious
     - Macro clock pins are chosen from the free clock only, and the stage
       fails if a gate lies above one. Only the five unit gates move to the
       tap; each local gate takes the place of a spine or leaf buffer of
       the free tree.
     - The clock-tree stage's own check, then sign-off's gate-level
       simulation and equivalence
     - Passed on run release_11 (commit e3b6f31): the stage's checks
       passed (10 macro clock pins on the free clock), and sign-off's
       ``gatesim`` and ``equiv`` pass
   * - P3
     - Release 1.0's latest sink at SS is a ring write-data register (344.4
       ps of 350). A gate on that branch adds about 38 ps at SS, and stage
       readings differ from extraction by more than the margin (CTS 393.5
       ps, global route 333.2 ps, extracted 344.4 ps).
     - Serious
     - A gate takes the place of a buffer, so no branch gets a stage more.
       The write-data branch is budgeted by name in :doc:`plan` and each
       stage is judged against release 1.0's reading at the same stage.
     - The insertion and skew check at SS, TT and FF on the release run
     - Passed on run release_11: 336.9 / 281.8 / 254.7 ps of insertion and
       59.9 / 50.8 / 50.4 ps of skew at SS / TT / FF, extracted
   * - P4
     - The result port loads on ``!res_valid || res_ready``. A gate at the
       tap needs its enable about 100 ps before the register's clock edge,
       where the ``res_ready`` path has +78 ps.
     - Serious
     - No gate enable depends on a port input in the same cycle. The result
       entries' gates open on the registered terms of a push and keep the
       hold multiplexer for ``res_ready``; the result output register and
       the fill input register stay ungated.
     - Sign-off's slack check on the gates' enable pins
     - Passed on run release_11: sign-off's ``slack`` passes in every mode
       and corner (+47.2 ps of setup at SS)
   * - P5
     - Views taken from the release run leave release 1.0's Liberty in the
       release commit, so sign-off's ``rebuilt`` check fails; pending rows
       for mutants fail the run or leave it open, which ``--release``
       refuses.
     - Serious
     - One full build first, its views committed, then the clean-clone
       release run. No pending row for mutants.
     - The release run's ``rebuilt`` and ``mutants`` checks
     - Passed on run release_11: ``rebuilt`` and ``mutants`` pass, and
       ``--release`` passes on the same build
   * - P6
     - A register group inside a gated unit behind a gate of its own on the
       unit's gated clock puts two gates in series: a level more than its
       neighbours, and the clock-tree script would move the inner gate to
       the tap, off its unit's clock.
     - Serious
     - No gate is in series with a unit gate: such a group takes one gate on
       the free clock with the unit's enable ANDed into its enable. No group
       inside a unit is gated in release 1.1.
     - The clock-tree stage fails if a local gate is found behind another
       gate
     - Passed on run release_11: the stage's checks passed
