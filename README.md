# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 73,100
synthesized cells (74,422 placed and routed in run `release_8`) at the
shipped array width of 16 products per cycle.

![Routed design of run release_7, cells coloured by unit, with the legend](runs/flow/release_7_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_7`).

## Status

**Not signed off; no release has been made.** The latest build is run
`release_8`: a clean clone of commit bb0d005 in a fresh folder with an empty
build folder, and one uninterrupted `make signoff SIGNOFF_FLAGS=--record`
(`runs/records/release_8.rst`, `runs/signoff/release_8.txt`). Its verdict:

    SIGNOFF OPEN seguidilla_attn (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

Every check of the design passed. `power` and `ir` are OPEN on `tool:` rows
of `signoff/pending`: sign-off 1.6d refuses the locked macro power, which is
the specification's figure less the Liberty model's 3.2 mW and so below
zero. The project's own stand-in (`make ir-drop`, below) reads 2.85% on VDD
and 2.51% on VSS. DRC on seeds 1 and 2 passed as well, and the project's
checks after the command passed.

The build is deterministic: every stage report and the final database of
release_8 are byte-for-byte the same as those of release_7 (which ran the
same flow, in two parts), so the report excerpts under `runs/flow/` carry
release_7's name and hold for both runs.

The figures below come from release_8 (the same as release_7's) unless another run is named; nothing
after ab7d08b touches the RTL.

| target | limit | measured | run, source |
|---|---|---|---|
| setup at SS, TT, FF, func and shift | slack >= 0 | met everywhere; +58.0 ps worst, at SS | release_8, sign-off `slack`; `runs/flow/release_7_timing.txt` |
| hold at FF, SS, TT, func and shift | slack >= 0 | met everywhere; +2.5 ps worst, at FF | release_8, sign-off `slack` |
| clock insertion delay, SS / TT / FF | <= 350 ps (plan 300) | 344.4 / 284.4 / 252.9 ps, extracted | release_8, `make project-checks` (`runs/flow/release_7_clock_tree.txt`) |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 59.1 / 50.4 / 47.5 ps, extracted | release_8, `make project-checks` |
| clock-pin slew at TT | <= 60 ps | 46.7 ps worst | release_8, sign-off `clocks` |
| SLVT share of cells | <= 32% | 20.6% (15,313 of 74,422) | release_8 (`runs/flow/release_7_vt_mix.txt`) |
| starting utilization | 46% | 45.8% (outline 277.2 x 207.9 um, 4:3) | floorplan stage, `make project-checks` |
| die area | <= 57,700 um2 | 57,613 um2 | sign-off figure `die_area_um2` |
| global-route overflow | 0 | 0 | release_8 |
| detailed route | no marker | 0 router markers after 8 passes and after both ECO routes; sign-off `routing`: no marker | release_8 (`runs/flow/release_7_route.txt`, `runs/flow/release_7_eco.txt`) |
| LVS | clean | `lvs` passes | release_8 |
| DRC | no class beyond a stock block's | none on the default windows, none on seeds 1 and 2 | release_8, sign-off `drc`, `--seed 1` and `--seed 2` (`runs/signoff/release_8*.txt`) |
| static IR drop per rail | <= 3% | sign-off: not computed (tool row); project stand-in: 2.85% VDD (19.97 mV), 2.51% VSS (17.60 mV) | release_8, `make ir-drop` (`runs/flow/release_7_ir_drop.txt`); open |
| ring read paths, SS | one cycle, no exception | +480.6 ps at the worst bank (V bank 1); no exception touches them | release_8 (`runs/flow/release_7_ring_reads.txt`) |
| interior query cube at width 32 | <= 14,500 cycles | 13,904 at width 32 (`make bench-w32`); 27,648 at width 16, which sign-off scales to 13,824 | `make bench-w32`, sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | every bench run passes on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | 99.9% lines, 99.2% branches, 100% of mutants | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 73,143 synthesized; 74,422 placed and routed | sign-off `size`; `runs/flow/release_7_utilization.txt` |
| equivalence, rtl comparison | final = synthesized = RTL | both pass on the routed netlist (6 of 41,032 rtl points rest on 20,000 random cycles) | release_8, sign-off `equiv`, `rtl` |
| scan | full scan, every chain shifts | 8 chains, 12,648 flops, flush 36 of 36 | release_8, `make scan-flush` |

What is closed on release_8: function and coverage, the throughput, latency
and area goals, outline and utilization, global and detailed routing
(sign-off `routing`), LVS, equivalence and the rtl comparison on the routed
netlist, setup and hold in every mode and corner, clock insertion delay,
skew and slew, the Vt mix, the ring read paths, the scan chains, DRC on the
default windows and on seeds 1 and 2, and the hand-off views (`views/`,
equal to the ones built from this database, `signoff run --only rebuilt`;
`make views-check` passes). `doc/report.rst` is generated from this run.
What is open, each with a row in `signoff/pending`:

- power and static IR drop: `tool:` rows, as above; the stand-in's figures
  are the project's own analysis, not sign-off's.

The insertion delay at SS leaves 5.6 ps to the limit of 350 ps, and the hold
slack at FF is +2.5 ps; both are met, with little margin.

`signoff run signoff/seguidilla_attn.toml --release` on release_8's build
(`runs/signoff/release_8_release.txt`) gave SIGNOFF FAIL with 28 checks
passed, `record` among them (the figures equal `runs/signoff.csv`), and only
`power` and `ir` failed: the release bars allow nothing open, and the two
`tool:` rows stop there. No release has been made.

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
it passes all eight checks, and on release_7's and release_8's too. `make ring-reads` reports the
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
