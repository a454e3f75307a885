# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 73,100
synthesized cells (74,399 placed and routed in run `release_5`) at the
shipped array width of 16 products per cycle.

![Routed design of run release_5, cells coloured by unit, with the legend](runs/flow/release_5_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_5`).

## Status

**Not signed off; no release has been made.** The latest build is run
`release_5`: synthesis through placement on commit fc526d2 and the clock
tree onwards on ba0c851, from an empty build folder. Its detailed route
converged to no marker, but its ECO stage stopped twice on a router error
(DRT-1231, a pin without access points), so the finish stage was run on its
own on the detailed route's database and `signoff run` judged that: every
check passes except `slack` (one scan link misses hold by 2.9 ps at FF and
0.8 ps at TT), `power` and `ir`, which the command stops on the locked macro
power (below), and `drc`, whose only markers (2 on the default windows, 6
and 4 on seeds 1 and 2) are width markers on the clock trunk's double-width
wires (`runs/records/release_5.rst`, `runs/signoff/release_5*.txt`). Commit
7555bf6, after the run, gives the trunk double spacing only. The judged
database is not what `make final` builds at the head, which goes through the
ECO stages and the new trunk rule. The figures below come
from release_5 unless another run is named; nothing after ab7d08b touches the
RTL.

| target | limit | measured | run, source |
|---|---|---|---|
| setup at SS, TT, FF, func and shift | slack >= 0 | met everywhere; +39.0 ps worst, at SS | release_5, sign-off `slack`; `runs/flow/release_5_timing.txt` |
| hold at FF, SS, TT, func and shift | slack >= 0 | -2.9 ps at FF and -0.8 ps at TT on one scan link | release_5, sign-off `slack`; open |
| clock insertion delay, SS / TT / FF | <= 350 ps (plan 300) | 328.6 / 270.8 / 243.4 ps, extracted | release_5, `make project-checks` (`runs/flow/release_5_clock_tree.txt`) |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 68.2 / 55.6 / 50.8 ps, extracted | release_5, `make project-checks` |
| clock-pin slew at TT | <= 60 ps | met on every clock pin | release_5, sign-off `clocks` |
| SLVT share of cells | <= 32% | 20.6% (15,303 of 74,399) | release_5 (`runs/flow/release_5_vt_mix.txt`) |
| starting utilization | 46% | 45.8% (outline 277.2 x 207.9 um, 4:3) | floorplan stage, `make project-checks` |
| die area | <= 57,700 um2 | 57,613 um2 | sign-off figure `die_area_um2` |
| global-route overflow | 0 | 0 | release_5 |
| detailed route, LVS | clean | 0 router markers after 14 passes; `routing` and `lvs` pass | release_5 (`runs/flow/release_5_route.txt`) |
| DRC | no class beyond a stock block's | M4.W.3 and M5.W.3 only (2 markers on the default windows, 6 and 4 on seeds 1 and 2), all on the clock trunk's double-width wires | release_5, sign-off `drc`, `--seed 1` and `--seed 2`; open (trunk rule changed in 7555bf6) |
| static IR drop per rail | <= 3% | not computed: the command stops on the locked macro power; 4.22% VDD, 2.96% VSS at the earlier macro power | release_2, sign-off `ir`; open |
| ring read paths, SS | one cycle, no exception | +477.0 ps at the worst bank (K bank 1); no exception touches them | release_5 (`runs/flow/release_5_ring_reads.txt`) |
| interior query cube at width 32 | <= 14,500 cycles | 13,904 (27,648 at width 16) | `make bench-w32`, sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | every bench run passes on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | pass (30 of 30 mutants caught) | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 73,143 synthesized; 74,399 placed and routed | sign-off `size`; `runs/flow/release_5_utilization.txt` |
| equivalence, rtl comparison | final = synthesized = RTL | both pass on the routed netlist (6 of 41,032 rtl points rest on 20,000 random cycles) | release_5, sign-off `equiv`, `rtl` |
| scan | full scan, every chain shifts | 8 chains, 12,648 flops, flush 36 of 36 | release_5, `make scan-flush` |

What is closed on release_5: function and coverage, the throughput, latency
and area goals, outline and utilization, global and detailed routing, LVS,
equivalence and the rtl comparison on the routed netlist, setup, clock
insertion delay, skew and slew, the Vt mix, the ring read paths, the scan
chains, and the hand-off views (`views/`, equal to the ones built from that
database, sign-off `rebuilt`). What is open, each with a row in
`signoff/pending`:

- hold on one scan link (-2.9 ps at FF): the ECO stage repairs such misses,
  but it stopped on DRT-1231 in both attempts (`runs/records/release_5.rst`);
- power and static IR drop: sign-off 1.6d refuses the locked macro power,
  which is the specification's figure less the Liberty model's 3.2 mW and so
  below zero (`tool:` rows); no drop of a build of the head with the
  specification's macro power has been computed;
- DRC: the trunk's double-width wires break M4.W.3 and M5.W.3 (the kit's
  deck allows no M4 to M7 width that is an even multiple of the minimum);
  the head gives the trunk double spacing only, not yet built;
- `runs/signoff.csv` still holds release_1's figures and is recorded again
  from the first passing run; `doc/report.rst` is not written yet, since its
  generator stops on the power and IR checks' errors.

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
runs its tests in `tests/checks`. On release_2's excerpts it failed the skew
at all three corners (96.7 / 88.5 / 84.5 ps); on release_5's it passes all
eight checks. `make ring-reads` reports the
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
