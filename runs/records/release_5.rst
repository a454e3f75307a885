Fifth release run
=================

Run ``release_5``: ``make place`` and then ``make final`` in an empty build
folder (a new link, made at 22:06 UTC on 2026-12-20), synthesis through
placement on commit fc526d2 and the clock tree onwards on ba0c851. The two
commits differ only in ``flow/tcl/cts.tcl``, ``flow/tcl/detail_route.tcl``
and the plan, so make's content stamps rerun nothing of this run at ba0c851
or later. The placed database has the same checksum as release_4's (setup +40.3 ps
at SS after the placement repair).

Clock tree
----------

Release_4's gated trees held the latest sinks on the global routes (355 to
360 ps at SS). Their paths had one more stage than the free tree's, and a
long net at the top: the tree builder's own top tree put one BUFx24 at the
centre of the logic, which drove the five clock gates across the die through
about 300 um of wire (35 to 38 ps to each gate), and each gate (ICGx1, LVT)
then drove its tree's root buffer. The trace of the latest softmax leaf on
release_4's global routes::

    clk_trunk_buffer_1   (106.3,   4.0)  in  44.5 out  75.9
    clkbuf_0_clk         (117.2,  89.6)  in  92.4 out 128.5   fanout 6
    u_softmax ICG        (166.0,  65.3)  in 166.3 out 204.3
    clkbuf_0_softmax_clk (163.7,  64.5)  in 204.9 out 238.3   fanout 4
    clk_spine_24         (106.1, 111.2)  in 264.2 out 308.2   fanout 16
    clkbuf_leaf_3        (117.9,  95.6)  in 322.4 out 353.4   fanout 30

The tree stage now puts the five gates beside that BUFx24 at the tap, where
they take its output over a few micrometres, and moves each gated tree's
root buffer to the centre of its leaf buffers. Each gate drives one wire, up
to 150 um long, to its root buffer, so it is swapped to the kit's strongest
gate, ICGx8DC in SLVT (same pins and function; sign-off's ``equiv`` passed
on the swapped netlist of the trial below). A gated tree then has as many
stages below the tap as the free tree.

A first trial that connected the gates to the trunk's last net directly
(no BUFx24 of their own) loaded that 105 um net with five 5.9 fF gate pins
and without the double width: on the tree stage's estimate the free tree's
root input came 73 ps after the last repeater's output against 28, and every
sink moved about 60 ps later. It was stopped at the tree stage.

The second trial (``trial_gate_tap`` in ``runs/runs.csv``, release_4's
placed database, to global route) brought the gates' inputs to 160 to
183 ps on the global routes, against 163 to 220 ps in release_4, and the
latest sink to 353.0 ps against 359.7. The latest sinks are then free-tree
leaves that the tree stage's leaf trim had delayed on its estimate (M5
resistance on every clock wire), for example::

    clk_spine_6                      (72.5, 31.1)  in 213.3 out 251.5   fanout 14
    clkbuf_leaf_207_clk_regs         (47.0, 33.2)  in 270.6 out 297.4
    clknet_leaf_207_clk_regs_trim    (47.2, 33.5)  in 297.9 out 320.0   fanout 30

Without those trims the latest sinks on the global routes are a QK leaf
(351.7 ps, with two of the tree stage's delay buffers ahead of its gate) and
free-tree leaves at 346 to 348 ps. The tree stage's delay rounds for the
gated trees now aim 10 ps below the latest sink, since on release_4 the free
tree read about 18 ps less on its global routes than on the estimate and the
trees delayed by buffer cells about 9 ps less.

The calibration for the step from global routes to extraction comes from
release_2, whose routed database has both: its latest sink read 356.9 ps on
the estimate from its global routes and 337.0 ps on its extracted
parasitics (sign-off's SPEF at SS), and each stage of the tree about 6% less.

Global route and detailed route
-------------------------------

The global route had no overflow. Timing on its parasitics, before and
after the stage's repair (``runs/flow/release_5_global_route_timing.txt``)::

    global route, before repair
    SS: setup -8.1 ps (total -24.9), hold 0.4 ps (total 0.0)
    FF: setup 212.2 ps (total 0.0), hold -8.3 ps (total -17.1)
    global route, after repair
    SS: setup 36.0 ps (total 0.0), hold 19.1 ps (total 0.0)
    FF: setup 212.2 ps (total 0.0), hold 9.5 ps (total 0.0)

The clock balance on the global routes read the sinks from 288.8 to 352.9 ps
at SS and put 7 delay buffers on 7 early leaves, ending at 291.6 to 352.9 ps
(61.3 ps of skew).

The detailed route converged to no marker in its fourteenth pass (12
threads, 31 GB at its peak, 77 minutes), without the marker reroute of the
stage, so no net lost its rule::

    Number of violations = 18415, 1880, 923, 67, 10, 10, 3, 3, 3, 3, 3, 3, 3, 0

On the stage's own extraction, timing was +39.0 ps setup and +5.5 ps hold at
SS, +211.8 ps setup and -2.9 ps hold (one endpoint) at FF.

ECO stage
---------

The ECO stage (``flow/tcl/eco.tcl``) read the routed database on its own
extraction. Its clock balance found the sinks of ``clk`` from 260.4 to
328.6 ps at SS (68.2 ps of skew) and put 14 delay buffers on 14 early
leaves, ending at 270.5 to 328.6 ps (58.1 ps)::

    clock balance, window 60 ps: 436 leaves, sinks from 260.4 to 328.6 ps (skew 68.2)
      round 0: 7 delay buffers (BUFx2_ASAP7_75t_L) on 7 leaves, step now 15.8 ps
      round 1: 6 delay buffers (BUFx2_ASAP7_75t_L) on 6 leaves, step now 17.0 ps
      round 2: 1 delay buffers (BUFx2_ASAP7_75t_L) on 1 leaves, step now 21.4 ps
      after: sinks from 270.5 to 328.6 ps (skew 58.1), 14 delay buffers on 14 leaves

So the latest sink came 24 ps under the global-route estimate (352.9 ps),
as the release_2 calibration predicted, and the insertion delay on the
ECO's extraction is 328.6 ps at SS against the limit of 350.

The timing repair then changed 52 cells, and the router's first pass over
the 85 rerouted nets left 94 markers. In its next pass the router stopped::

    [ERROR DRT-1231] Pin u_softmax/u_running_sum/u_p_tree/_1044_/B does not have access point

That cell is an XNOR2x1 in the softmax's running-sum tree. Commit 7d82b04
locks every unchanged cell while the placer legalizes the new and resized ones (31 cells changed, 51 nets rerouted), and
on DRT-1231 takes the wires off the nets of the named cell and routes again.
The second ECO stopped on the same pin after its first pass (81 markers);
the stage then took the wires off that cell's three nets and started the
route again, which begins with another full first pass (21 minutes each
time). That retry was stopped before it ended, so that a sign-off
of this build could finish in time: whether it clears DRT-1231
is not known. The ECO stage has therefore not completed in any run of the
head. Which cells the two ECOs changed near this one was not written down, so
the cause is not known. Two are likely: a new cell placed beside it, or the
router, in its incremental mode, computing access points only for the pins
of the nets it was given and then ripping up an untouched net on that pin
in a later pass.

Sign-off of the routed database
-------------------------------

To have a sign-off result of this build, the finish stage
(``flow/tcl/finish.tcl``: fill, DEF, netlist, GDS) was run on its own on the
detailed route's database (``5_2_route.odb``) in a copy of the build folder,
and ``signoff run`` judged that (``signoff run signoff/seguidilla_attn.toml
-D flow=<that folder>``, figures in ``runs/signoff/release_5.txt``). This is
not what ``make final`` builds at this commit, which goes through the ECO
stages. The views (``make views``) were built from the same database, and
the LEF abstract and both timing models in ``views/`` are those
(``runs/views/release_5.txt``).

Pass: lock, design, bench, coverage, mutants, size, structure, placement,
grid, equiv, gatesim, crossings, lvs, electrical, parasitics, corners,
macros, exceptions, constrained, sdc, routing, rebuilt, clocks, rtl and
goals.

Open or failed:

- ``slack``: one scan link misses hold by 2.9 ps at FF and 0.8 ps at TT,
  in func and shift;
- ``power`` and ``ir``: the command stops on the locked macro power (below);
- ``drc``: M4.W.3 and M5.W.3 markers only, on the clock trunk (below).

Sign-off's verdict was FAIL: besides the rows above, ``rebuilt``, ``clocks``
and ``rtl`` failed only on their pending rows (every item passed, and the
rows are now gone), and ``record`` on figures that moved since release_1
(cell area, setup slack, and no power figure).

Setup is met in every mode and corner. The one hold miss is a scan link,
``u_out_buffer/sram_wdata[44]`` to the SI pin of
``u_normalizer/g_divider[1].u_divider/sign_2q``, with one hold buffer on it;
the capturing register sits on the normalizer's gated tree, whose gate has
one of the tree stage's delay buffers ahead of it::

    u_out_buffer/sram_wdata[44]$_DFFE_PP_/CLK             174.4   (free tree)
    u_out_buffer/sram_wdata[44]$_DFFE_PP_/QN               204.4
    hold7169/Y (BUFx2_ASAP7_75t_L)                         216.7   data arrival
    u_normalizer/.../sign_2q$_DFF_P_/CLK                   210.8   (normalizer tree)
    hold requirement with 8 ps uncertainty                 219.7
    slack                                                   -2.9 ps at FF

This is the kind of miss that the ECO stage repairs on extracted parasitics.

The clock sinks on sign-off's extraction meet the slew limit at TT
(``clocks`` passes, where release_1 and release_2 did not), and the
project's clock report reads 328.6 ps of insertion delay at SS, 270.8 at TT
and 243.4 at FF, with 68.2, 55.6 and 50.8 ps of skew
(``runs/flow/release_5_clock_tree.txt``); ``make project-checks`` passes all
eight of its checks (``runs/flow/release_5_project_checks.txt``). The skew at
SS is within the limit of 80 ps but over the plan's 60 ps, since the ECO's
clock balance (58.1 ps) is not in this database. The ring read paths close
with 477.0 ps of slack at SS at the worst bank (K bank 1), and no exception
of either SDC touches them (``runs/flow/release_5_ring_reads.txt``). The
scan flush passed on all eight chains (36 of 36 checks).

DRC
---

The deck's default windows found two markers, and seeds 1 and 2 six and
four, all of two rules (``runs/signoff/release_5_drc_seed1.txt`` and
``_seed2.txt``)::

    fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width'
      at (126.56, 102.59), (126.75, 102.59), (107.99, 18.11) and 1 more
    fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
      at (123.08, 96.80), (123.08, 96.61)

Each lies on a clock trunk wire of double width (0.048 um on M4 and M5,
twice the minimum): at the free tree's root (126.6, 103.4), at the root
that feeds the clock gates (119.7, 96.7) and on the trunk's north leg above
its second repeater. The deck allows no M4 to M7 width that is an even
multiple of the minimum, and the router does not know that rule. Commit
7555bf6 keeps the trunk's double spacing and drops its double width. Every
other marker (about 50,000) lies in rules that stock blocks break too, which
sign-off does not judge.

Power and IR drop
-----------------

Sign-off 1.6d stops the power check on the locked macro power::

    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x256 must be a macro of the layout, with a power above zero

The locked figures are the specification's macro power less the 3.2 mW that
each macro's Liberty model gives at 1.125 GHz, so they are below zero
(-1.2, -2.2 and -2.0 mW), and the command refuses a figure below zero. The IR
check stops with it, so no drop was computed for this build. The power
check's ``power/instances.tsv`` gives each of the ten macros 3.16 to 3.19 mW
from Liberty, so the locked figures would bring each to 1.96 to 1.99 mW,
within 5% of the specification's 2.0, 1.0 and 1.2 mW. Both items stay open
with a ``tool:`` reason in ``signoff/pending``.

A stand-in of the project's own was tried: OpenROAD's grid solver on the
final database with the power check's instance power, the specification's
macro power and each layer's resistance from the platform's RC figures. It
read 13.96% on VDD and 14.57% on VSS, and the same with twenty times the
macro power, with 72,091 of 227,465 rail nodes under 97% of the supply. That
does not agree with sign-off's 4.22% on release_2's grid at more power, so
the stand-in is not trusted, and it is not in the repository. The IR drop of
a build of the head with the specification's macro power is therefore not
known.

Not done, and weaknesses found
------------------------------

- The ECO stage did not complete, so neither its clock balance on extracted
  wires (68.2 to 58.1 ps of skew at SS in its log) nor its hold repair is in
  the judged database, and ``make signoff`` at this commit has not been run
  to its end.
- The tree stage's leaf trim still aims at the latest sink of its M5
  estimate: 191 and 107 leaves were trimmed in its two rounds, and on the
  global routes of the trial the latest sinks were trimmed leaves.
- The flow's own timing sessions (detailed route, ECO and the project's
  reports) write the extracted parasitics to SPEF and read them back; two
  nets that the trim inserted inside a module (the second trim of K bank 0's
  and of the query buffer's macro clock) come back under a doubled
  hierarchical name and are read without parasitics (STA-1650). Sign-off
  extracts on its own and is not affected.
- The trial connecting the gates straight to the trunk and the
  trial_gate_tap run were judged on the tree stage's estimate and on global
  routes only.

Next
----

1. ECO stage: find why the router loses the access points of
   ``u_softmax/u_running_sum/u_p_tree/_1044_/B`` (write the changed cells and
   their neighbours to the ECO's summary; try the reroute with the new cells
   moved one site further), then ``make final`` and ``make signoff`` on it.
2. Power and IR drop: the command's refusal of a macro power below zero is
   outside the project; the items stay open until it takes the locked
   figures.
3. The leaf trim at the tree stage with the same margin as the delay rounds.
