# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 72,900
synthesized cells (74,000 to 79,000 placed and routed) at the shipped array
width of 16 products per cycle.

![Routed design of run release_2, cells coloured by unit, with the legend](runs/flow/release_2_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_2`).

## Status

**Not signed off; no release has been made.** Three full runs have been
made. `release_1` (commit ec58b3f) built the routed, filled GDS from an empty
build folder and went through every sign-off check; `release_2` (commit
60cc217) fixed setup and most of the IR drop and went through a partial
sign-off; `release_3` (commit e6bd509) brought the fixes for the ring-channel
IR drop and the clock tree and reached the global route, and its detailed
route was stopped when a routing rule given to the clock spines left markers
that did not clear (`runs/records/release_3.rst`). Run `release_4` (commit
fd5190d, the spines back on the default rule) met timing at global route
(setup +37.1 ps at SS, hold +6.9 ps at FF) and reads the sinks of `clk` from
298.3 to 359.7 ps at SS on global routes after the clock balance (61.4 ps of
skew, but an insertion delay over 350 ps on that estimate: the gated trees of
the softmax, normalizer, walker and QK units sit at 355 to 360 ps;
`runs/flow/release_4_global_route_clock_balance.txt`). Its detailed route
reached six Rect Only markers on M5 at the eighth pass and kept them through
the eighteenth, where it was stopped; the only wide rule left is the clock
trunk's (`runs/records/release_4.rst`). The next run narrows that rule to the
trunk's long wires on M6 and M7 and works on the insertion delay: a trial
that moved each clock gate and tree root to the centre of its leaves read
369.7 ps on global routes, later than release_4, because the free tree's
latest path grew and the tree stage then delayed the gated trees to meet it
(`runs/runs.csv`, trial_gate_centre); the softmax unit's three placement
clusters, which make its gated tree long, are the other cause. The figures below name their run;
nothing after ab7d08b touches the RTL.

| target | limit | best measured | run, source |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 | +40.5 ps, extracted | release_2, sign-off `slack` (`runs/signoff/release_2.txt`) |
| hold at FF, SS, TT | slack >= 0 | -1.6 ps at FF on one scan link (release_1); -6.6 ps on two (release_2) | sign-off `slack`; open |
| scan shift at 200 MHz | slack >= 0 | setup +1,243 ps; the shift SDC holds the resets since release_2 | release_1, sign-off `slack` |
| clock insertion delay, SS | <= 350 ps (plan 300) | 342.3 ps extracted; 345.5 ps on global routes | release_2 (`runs/flow/release_2_clock_tree.txt`); release_3 |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 83.7 / 84.8 / 87.3 ps extracted; 59.1 ps at SS on global routes after the clock balance | release_1 (`runs/flow/release_1_clock_tree.txt`); release_3 (`runs/flow/release_3_global_route_clock_balance.txt`); open |
| clock-pin slew at TT | <= 60 ps | 66.2 ps on one pin | release_1, sign-off `clocks`; open |
| SLVT share of cells | <= 32% | 20.1% | release_2 (`runs/flow/release_2_vt_mix.txt`) |
| starting utilization | 46% | 45.7% (outline 277.2 x 207.9 um, 4:3) | floorplan stage (`runs/flow/floorplan.txt`) |
| die area | <= 57,700 um2 | 57,613 um2 | release_1, sign-off figure `die_area_um2` |
| global-route overflow | 0 | 0 | release_1, release_2, release_3 |
| detailed route, DRC, LVS | clean | 0 router markers, DRC clean outside the kit's stock rules, LVS clean | release_1, sign-off `routing`, `drc`, `lvs` |
| static IR drop per rail | <= 3% | 4.22% VDD, 2.96% VSS (release_2); 2.59% / 2.37% with the ring-channel straps put into release_2's layout | sign-off `ir`; the second figure from the project's trial, not sign-off; open |
| ring read paths, SS | one cycle, no exception | +464.2 ps worst over the eight banks; no exception touches them | release_2's database, `scripts/report_ring_reads.tcl` |
| interior query cube at width 32 | <= 14,500 cycles | 13,824 (27,648 at width 16) | sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | 9 of 9 bench runs pass on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | 99.9% lines, 99.2% branches; 30 of 30 mutants and 20 of 20 control mutants caught | sign-off `coverage`, `mutants` (working tree after b472e78) |
| cells | about 50,000 (bar 100,000) | 72,870 synthesized (release_1, sign-off `size`); 74,108 placed and routed | release_2 (`runs/flow/release_2_utilization.txt`) |
| equivalence, rtl comparison | final = synthesized = RTL | equivalence passes (release_1); the rtl comparison proves every register of the synthesized netlist of ab7d08b, not yet on a routed one | sign-off `equiv`, `rtl`; open |

What is closed: the function (bench, coverage, mutants, bit-exact results at
both widths), the goals of throughput, handoff latency and area, the outline
and utilization, global routing without overflow, a detailed route, DRC and
LVS clean (release_1), setup (release_2), the ring read paths, and the
project's own checks and views (below). What is open, each with a row in
`signoff/pending`:

- hold at FF on a few scan links: the ECO stage (`make eco`) repairs on
  extracted parasitics and reroutes the touched nets; it has not yet run on a
  routed build;
- static IR drop: the ring channels were fed by one M5 pair at their edge;
  commit 539aed9 puts a pair on each channel's centre line (2.59% on VDD in
  the trial above, at the earlier, larger macro power); not yet judged by
  sign-off on a build;
- clock skew and clock-pin slew: the tree is now balanced on the global
  routes and again on the extracted wires in the ECO stage, and each SRAM
  has a leaf buffer of its own (release_2's slow leaf drove a 25 fF macro
  pin); not yet judged on a routed build;
- the rtl comparison on a routed netlist of ab7d08b or later;
- the committed views (`views/`) come from release_2's database and are to be
  committed again from the build that sign-off judges.

The release run (a clean clone, `make signoff`, then `signoff run
signoff/seguidilla_attn.toml --release`) has not been made, since the open
items above would fail it.

## Project checks and views

`make project-checks` judges the project's own reports against the
specification's limits: `clk` insertion delay at most 350 ps and skew at most
80 ps (flops and macros together, each sink's active edge) at SS, TT and FF
from `final_clock_tree.txt`, SLVT at most 32% of cells from `final_vt_mix.txt`,
and starting utilization 46% +/- 0.5 point (the core is rounded up to whole
rows and sites, which lowers the share by at most 0.32 point) from the
floorplan stage's `floorplan.txt`. `scripts/check_limits.py` fails on a missed
limit and on any report it cannot read; `make check-test` (part of `make ci`)
runs its tests in `tests/checks`. On release_2's excerpts it fails the skew at
all three corners (96.7 / 88.5 / 84.5 ps). `make ring-reads` reports the
worst setup slack of each ring bank's read path and fails if an exception of
either SDC touches one. `make signoff` runs both after `signoff run`.

`make views` builds the hand-off views from the final database (GDS, LEF
abstract with the M8 and M9 supply pins, netlist, SPEF at SS and FF, Liberty
at SS and FF each in a session of its own, SDC for func and shift);
`make views-check` reads them as integration would. `make report RUN=NAME`
writes `doc/report.rst` from a release run's outputs.

## Building and testing

The test command is `bash .ci/run`, which installs pytest and runs `make ci`:
the model's tests, `signoff run` on lock, design, bench, coverage and mutants,
the bench at width 32, the four-state reset check, the flow through
placement with `signoff run --early` on the placed database, and the tests of
the project's checks, report generator and view checks (`tests/checks`,
`tests/report`, `tests/views`).

| target | what it does |
|---|---|
| `make model-test` | the reference model's tests |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run` on lock, design and bench |
| `make verify` | adds coverage and mutants |
| `make bench-w32` | the top-level bench with `ARRAY_WIDTH` = 32 |
| `make xcheck` | four-state (Icarus) reset check of the synthesized netlist |
| `make synth floorplan place cts route eco final` | the flow stages, each writing its own database; `final` is the filled GDS |
| `make flow-final-reports` | utilization, Vt mix, timing and clock tree of the final database |
| `make views` | hand-off views: GDS, LEF abstract, SS and FF Liberty, netlist, SPEF, SDC |
| `make eco` | the ECO passes on the routed database: clock balance and timing repair on extracted parasitics, reroute of the touched nets |
| `make signoff` | the full flow, the scan flush, the views, `signoff run` in full (`SIGNOFF_FLAGS=--record` to record), then the project's checks |
| `make project-checks` | insertion delay, skew, SLVT share and utilization against their limits |
| `make ring-reads` | worst setup slack of each ring bank's read path; fails if an exception touches one |
| `make views-check` | reads the views as integration would |
| `make report RUN=NAME` | writes `doc/report.rst` from a release run's outputs |
| `make scan-flush` | traces the scan chains and shifts a pattern through them |
| `make flow-early` | `signoff run --early` on the placed database |

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang), Verilator, Icarus Verilog, KLayout, and Python 3 with
pytest.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `seguidilla_pkg.sv` holds sizes and latencies |
| `tb/` | the self-checking top-level bench and the project's macro models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/` | model tests, generated cases, unit benches, the four-state check |
| `flow/` | ORFS synthesis settings, constraints by mode, the project's Tcl stages |
| `scripts/` | reports, scan flush, width bench, four-state check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts, layout pictures |
