# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 70,400
synthesized cells (72,283 placed and routed in run `release_11`) at the
shipped array width of 16 products per cycle.

![Routed design of run release_11, cells coloured by unit, with the legend](runs/flow/release_11_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_11`).

## Status

**Signed off: release 1.1 is commit e3b6f31, built and signed off by run
`release_11`.** Releases are named by commit; the repository holds no tag.
The run is a clean clone of e3b6f31 in a fresh folder with an empty build
folder, and one uninterrupted `make -j3 FLOW_THREADS=8 signoff
SIGNOFF_FLAGS=--record` (1 hour 34 minutes; `runs/records/release_11.rst`,
`runs/signoff/release_11.txt`). Its verdict:

    SIGNOFF PASS seguidilla_attn: 29 passed; not applicable: frozen, antenna, levels, faults, record

`signoff run signoff/seguidilla_attn.toml --release` on the same build
(`runs/signoff/release_11_release.txt`):

    SIGNOFF PASS seguidilla_attn: 30 passed; not applicable: frozen, antenna, levels, faults

DRC on seeds 1 and 2 passed as well, and the project's checks after the
command passed. The release run before it, `release_10` on commit 6478319,
passed in the same way, but left a mutant of the result port's buffer that
a bench run can catch; e3b6f31 adds that run (`+test=backpressure
+verilator+seed+2` in `design.json`) and changes nothing else
(`runs/records/release_10.rst`). Every figure in this section and in the table below is from
run `release_11` on commit e3b6f31, unless another run is named. Commits
after e3b6f31 change documents and run records only, so the block, its
views and these figures are unchanged, and the documents on main
(`doc/interface.rst`, `doc/integration.rst`) apply to release 1.1.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 0d0a626 | `release_9` | first signed-off release |
| 1.1 | e3b6f31 | `release_11` | clock gates on held register groups (151 local gates in front of 4,480 registers): standard-cell power 46.60 to 36.27 mW, block 78.37 to 68.03 mW; new outline, pin places and timing models (`doc/integration.rst`, Changes in release 1.1) |

Release 1.1 gates the clocks of the register groups that hold for most of
the workload's cycles, outside the five gated units: the SRAM wrappers'
address and write-data registers, the rings' and the query buffer's write
registers, the output buffer's write and read registers, and the fill and
result entries (`rtl/gated_register.sv`, `doc/plan.rst`, Clock gating). The
configuration judges the goal of at most 40.0 mW of standard-cell power
(`power_mw - macro_power_mw`), and the clock-tree stage places the new gates
in the free tree in the place of leaf buffers (`flow/tcl/cts.tcl`).

Power on the workload at TT (sign-off `power`, by class from
`scripts/power_groups.tcl`, `runs/power/release_11_groups.txt`):

| | release 1.0 (`release_9`) | release 1.1 (`release_11`) |
|---|---|---|
| block | 78.37 mW | 68.03 mW |
| macros (ten) | 31.77 mW | 31.76 mW |
| standard cells (goal at most 40.0) | 46.60 mW | 36.27 mW |
| of which clock network | 15.57 mW | 11.00 mW |
| of which registers | 19.88 mW | 14.18 mW |
| of which combinational | 11.15 mW | 11.08 mW |
| leakage, macros and standard cells | 1.56 mW | 1.57 mW (macros 1.29) |

Sign-off judges power and IR drop at the macros' Liberty power (3.16 to
3.19 mW each, 31.76 mW for the ten), above the specification's 18.2 mW, so
the drop is judged at a heavier load than the specification's. The build is
deterministic: the databases of the release run equal those of run
`gated_full_5` in the development build (md5 of the clock-tree, routed and
final databases), so excerpts with that run's name hold for `release_11`.

| target | limit | measured | run, source |
|---|---|---|---|
| setup at SS, TT, FF, func and shift | slack >= 0 | met everywhere; +47.2 ps worst, at SS (release 1.0: +58.0) | sign-off `slack`; `runs/flow/release_11_timing.txt` |
| hold at FF, SS, TT, func and shift | slack >= 0 | met everywhere; +4.4 ps worst, at FF in shift (release 1.0: +2.5) | sign-off `slack` |
| clock insertion delay, SS / TT / FF | <= 350 ps (plan 300) | 336.9 / 281.8 / 254.7 ps, extracted (release 1.0: 344.4 at SS) | `make project-checks` (`runs/flow/release_11_clock_tree.txt`) |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 59.9 / 50.8 / 50.4 ps, extracted (release 1.0: 59.1 at SS) | `make project-checks` |
| clock-pin slew at TT | <= 60 ps | 55.3 ps worst (release 1.0: 46.7) | sign-off `clocks` |
| standard-cell power on the workload | <= 40.0 mW (release 1.1 goal) | 36.27 mW | sign-off goal `cell_power_mw` |
| SLVT share of cells | <= 32% | 21.4% (15,481 of 72,283) | `runs/flow/release_11_vt_mix.txt` |
| starting utilization | 46% | 45.7% (outline 276.1 x 207.0 um, 4:3) | floorplan stage, `make project-checks` |
| die area | <= 57,700 um2 | 57,165 um2 | sign-off goal `die_area_um2` |
| global-route overflow | 0 | 0 | global route stage |
| detailed route | no marker | 0 router markers after 8 passes and after both ECO routes; sign-off `routing`: no marker | `runs/flow/release_11_eco.txt` |
| LVS | clean | `lvs` passes | sign-off `lvs` |
| DRC | no class beyond a stock block's | none on the default windows, none on seeds 1 and 2 | sign-off `drc`, `--seed 1` and `--seed 2` (`runs/signoff/release_11*.txt`) |
| static IR drop per rail | <= 3% | 2.48% VDD (17.3 mV), 2.42% VSS (16.9 mV), at 68.03 mW (release 1.0: 2.87% and 2.54%) | sign-off `ir`; by layer in `runs/flow/gated_full_5_ir_layers.txt` |
| ring read paths, SS | one cycle, no exception | +442.0 ps at the worst bank (K bank 0); no exception touches them | `make ring-reads` (`runs/flow/release_11_ring_reads.txt`) |
| interior query cube at width 32 | <= 14,500 cycles | 13,904 at width 32 (`make bench-w32`); 27,648 at width 16, which sign-off scales to 13,824 | `make bench-w32`, sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | every bench run passes on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | 99.9% lines, 99.2% branches; 29 of 30 mutants and 20 of 20 control mutants (the survivor changes no output, below) | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 70,376 synthesized; 72,283 placed and routed | sign-off `size`; `runs/flow/release_11_utilization.txt` |
| equivalence, rtl comparison | final = synthesized = RTL | both pass on the routed netlist (6 of 41,118 rtl points rest on 20,000 random cycles) | sign-off `equiv`, `rtl` |
| scan | full scan, every chain shifts | 8 chains, 12,648 flops, flush 36 of 36 | `make scan-flush` |

What is closed on release_11: every target of the table, with the power
goal of release 1.1. Function and coverage, the throughput, latency and
area goals, outline and utilization, global and detailed routing, LVS,
equivalence and the rtl comparison on the routed netlist, setup and hold in
every mode and corner, clock insertion delay, skew and slew, the Vt mix, the
ring read paths, the scan chains, power and static IR drop, DRC on the
default windows and on seeds 1 and 2, and the hand-off views (`views/`,
equal to the ones built from this database, sign-off `rebuilt`; `make
views-check` passes). `doc/report.rst` is generated from this run. Nothing
is open on release 1.1.

Margins against release 1.0, and the cause of each that shrank:

- setup at SS, +47.2 ps against +58.0 ps. The worst path has the same ends as on
  release 1.0, the QK array's score register into the softmax's converted
  exponent (26 logic levels); its launch clock arrives at 324.6 ps and its capture
  clock at 264.3 ps at SS, so the launching leaf of the QK array's gated
  tree is late against the softmax's (17.7 ps of it returned as
  reconvergence pessimism).
- skew at SS, 59.9 ps against 59.1 ps, of 80 ps. The latest sink is a
  falling-edge write-data register of the query buffer
  (`u_query_buffer/u_sram/u_write_data/q[59]`), behind its local gate and
  that gate's BUFx24 trim buffer.
- clock-pin slew at TT, 55.3 ps against 46.7 ps, of 60 ps. The worst pin
  (`u_sequencer/next_slot[3]`) is one of 31 registers that a leaf buffer of
  the tree builder (BUFx16f) drives over 37 x 29 um in the south strip.
- the ring read paths' worst slack, +442.0 ps against +480.6 ps: K bank 0's
  macro clock pin arrives 51.6 ps after its read register's clock.
- insertion at SS (13.1 ps left), hold (+4.4 ps) and IR drop (0.52% and
  0.58% left) grew.

Known weaknesses, all within the limits:

- mutant 23 of sign-off's draw survives. It inverts the test enable of one
  write-data clock gate of K ring bank 2, so that gate is open on every
  cycle in functional mode; the registers behind it then load on cycles
  without a write, which the macro ignores, and no output changes. Sign-off's
  proof did not decide it, so it counts as a survivor (29 of 30 caught,
  bar 26).
- the macros' timing and power rest on their typical-only Liberty models;
  sign-off's notes on `slack` and `power` say so.
- sign-off's DRC judges 118 of the die's 588 windows by default and the
  windows that seeds 1 and 2 draw; the other windows were not checked.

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
it passes all eight checks, and on release_7's to release_11's too. `make ring-reads` reports the
worst setup slack of each ring bank's read path and fails if an exception of
either SDC touches one. `make ir-estimate` is a grid-planning estimate of the static drop, for
judging a grid change before a full run: OpenROAD's grid solver on a
database, each rail fed at its M9 pins, with the instance power of an
earlier sign-off power check (`flow/tcl/ir_drop.tcl`). On release_8's
database it read 19.97 mV on VDD and 17.60 mV on VSS where sign-off's `ir`
read 20.1 and 17.8 mV. `make ir-layers` adds each rail's grid as a netlist
and splits the drop of the worst instance terminals by layer and via
(`scripts/ir_layers.py`). Neither is part of `make signoff`, which runs
`make project-checks` and `make ring-reads` after `signoff run`.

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
| `make ir-estimate` | static IR drop per rail on a database, a grid-planning estimate (sign-off's `ir` is the figure that counts) |
| `make ir-layers` | the estimate, then the drop of the worst nodes split by layer and via |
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
