# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 73,100
synthesized cells (74,419 placed and routed in run `release_6`) at the
shipped array width of 16 products per cycle.

![Routed design of run release_6, cells coloured by unit, with the legend](runs/flow/release_6_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_6`).

## Status

**Not signed off; no release has been made.** The latest build is run
`release_6`: a clean clone in a fresh folder with an empty build folder,
synthesis through placement on commit 9c69a1a and the clock tree onwards on
3533e06 (the stages' inputs are the same at every later commit), then
`make signoff` on f37f489, which added only the views of this database. Every
stage completed, the two ECO stages included, and `signoff run` judged the
final database (`runs/records/release_6.rst`, `runs/signoff/release_6.txt`).
Its verdict is FAIL on four checks:

- `routing`: one M5 spacing marker between the clock trunk's wide wire
  (`clk_trunk_1`) and a softmax net at (124.07, 97.48) um, found by
  sign-off's fresh run of the router's checker; the router itself counted no
  marker after the detailed route and after both ECO routes. This is open;
- `slack`, `drc` and `record` failed only on rows of `signoff/pending` that
  the run made obsolete: every slack item passes (setup +58.0 ps at SS,
  hold +3.1 ps at FF, the worst of every mode and corner), and DRC on the deck's
  default windows has no marker outside the stock classes, nor on seeds 1
  and 2. The slack and drc rows are removed. The `record` check passed
  only because the run was made with `--record`, which wrote its figures
  into the build's copy of `runs/signoff.csv`; that copy is not committed,
  since the file is recorded from a passing run, so the `record` row stays;
- `power` and `ir` are OPEN on `tool:` rows: sign-off 1.6d refuses the
  locked macro power, which is the specification's figure less the Liberty
  model's 3.2 mW and so below zero. The project's own stand-in
  (`make ir-drop`, below) reads 2.85% on VDD and 2.52% on VSS.

The figures below come from release_6 unless another run is named; nothing
after ab7d08b touches the RTL.

| target | limit | measured | run, source |
|---|---|---|---|
| setup at SS, TT, FF, func and shift | slack >= 0 | met everywhere; +58.0 ps worst, at SS | release_6, sign-off `slack`; `runs/flow/release_6_timing.txt` |
| hold at FF, SS, TT, func and shift | slack >= 0 | met everywhere; +3.1 ps worst, at FF | release_6, sign-off `slack` |
| clock insertion delay, SS / TT / FF | <= 350 ps (plan 300) | 340.8 / 280.8 / 249.7 ps, extracted | release_6, `make project-checks` (`runs/flow/release_6_clock_tree.txt`) |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 59.8 / 49.4 / 46.8 ps, extracted | release_6, `make project-checks` |
| clock-pin slew at TT | <= 60 ps | 46.7 ps worst | release_6, sign-off `clocks` |
| SLVT share of cells | <= 32% | 20.6% (15,313 of 74,419) | release_6 (`runs/flow/release_6_vt_mix.txt`) |
| starting utilization | 46% | 45.8% (outline 277.2 x 207.9 um, 4:3) | floorplan stage, `make project-checks` |
| die area | <= 57,700 um2 | 57,613 um2 | sign-off figure `die_area_um2` |
| global-route overflow | 0 | 0 | release_6 |
| detailed route | no marker | 0 router markers after 8 passes and after both ECO routes; 1 marker in sign-off's `routing` (open) | release_6 (`runs/flow/release_6_route.txt`, `runs/flow/release_6_eco.txt`) |
| LVS | clean | `lvs` passes | release_6 |
| DRC | no class beyond a stock block's | none on the default windows, none on seeds 1 and 2 | release_6, sign-off `drc`, `--seed 1` and `--seed 2` (`runs/signoff/release_6*.txt`) |
| static IR drop per rail | <= 3% | sign-off: not computed (tool row); project stand-in: 2.85% VDD (19.97 mV), 2.52% VSS (17.61 mV) | release_6, `make ir-drop` (`runs/flow/release_6_ir_drop.txt`); open |
| ring read paths, SS | one cycle, no exception | +480.5 ps at the worst bank (V bank 1); no exception touches them | release_6 (`runs/flow/release_6_ring_reads.txt`) |
| interior query cube at width 32 | <= 14,500 cycles | 13,904 (27,648 at width 16) | `make bench-w32`, sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | every bench run passes on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | 99.9% lines, 99.2% branches, 100% of mutants | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 73,143 synthesized; 74,419 placed and routed | sign-off `size`; `runs/flow/release_6_utilization.txt` |
| equivalence, rtl comparison | final = synthesized = RTL | both pass on the routed netlist (6 of 41,032 rtl points rest on 20,000 random cycles) | release_6, sign-off `equiv`, `rtl` |
| scan | full scan, every chain shifts | 8 chains, 12,648 flops, flush 36 of 36 | release_6, `make scan-flush` |

What is closed on release_6: function and coverage, the throughput, latency
and area goals, outline and utilization, global routing, LVS, equivalence and
the rtl comparison on the routed netlist, setup and hold in every mode and
corner, clock insertion delay, skew and slew, the Vt mix, the ring read
paths, the scan chains, DRC on the default windows and on seeds 1 and 2,
and the hand-off views
(`views/`, equal to the ones built from this database, sign-off `rebuilt`;
`make views-check` passes). `doc/report.rst` is generated from this run. What
is open, each with a row in `signoff/pending`:

- routing: the one M5 spacing marker at the trunk's wide wire above. The
  kit's M5 spacing table asks 0.072 um beside a wire wider than 0.025 um,
  and the trunk's rule asks twice the minimum (0.048 um); the cause is not
  confirmed and no fix has been built;
- power and static IR drop: `tool:` rows, as above; the stand-in's figures
  are the project's own analysis, not sign-off's;
- `runs/signoff.csv` still holds release_1's figures, and is recorded from
  the first passing run.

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
at all three corners (96.7 / 88.5 / 84.5 ps); on release_5's and release_6's
it passes all eight checks. `make ring-reads` reports the
worst setup slack of each ring bank's read path and fails if an exception of
either SDC touches one. `make ir-drop` is the project's stand-in for
sign-off's IR check, which sign-off 1.6d does not run on the locked macro
power: OpenROAD's grid solver on the final database, each rail fed at its M9
pins, with the power check's instance power and each macro at the
specification's figure (`flow/tcl/ir_drop.tcl`). On release_2's database, with
that run's macro power, it read 4.20% on VDD and 2.94% on VSS where sign-off
read 4.22% and 2.96%. `make signoff` runs all three after `signoff run`.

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
| `make eco` | the ECO passes on the routed database: clock balance and timing repair on extracted parasitics, reroute of the touched nets; then the router's checker over the whole block and a reroute of the nets its markers name (stage `route_check`) |
| `make signoff` | the full flow, the scan flush, the views, `signoff run` in full (`SIGNOFF_FLAGS=--record` to record), then the project's checks |
| `make project-checks` | insertion delay, skew, SLVT share and utilization against their limits |
| `make ring-reads` | worst setup slack of each ring bank's read path; fails if an exception touches one |
| `make ir-drop` | static IR drop per rail on the final database, the project's stand-in for sign-off's IR check |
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
