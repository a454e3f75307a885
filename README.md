# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 73,100
synthesized cells (74,422 placed and routed in run `release_9`) at the
shipped array width of 16 products per cycle.

![Routed design of run release_9, cells coloured by unit, with the legend](runs/flow/release_9_final_small.png)

The legend beside the picture names each unit's colour; the SRAM macros are
drawn in their unit's colour, and grey cells are fill, taps, the clock tree
and top-level logic (`scripts/layout_picture.tcl`, run `release_9`).

## Status

**Signed off: release 1.0 is commit 0d0a626, built and signed off by run
`release_9`.** Releases are named by commit; the repository holds no tag.
The run is a clean clone of 0d0a626 in a fresh folder with an empty build
folder, and one uninterrupted `make signoff SIGNOFF_FLAGS=--record` (4 hours
9 minutes; `runs/records/release_9.rst`, `runs/signoff/release_9.txt`). Its
verdict:

    SIGNOFF PASS seguidilla_attn: 29 passed; not applicable: frozen, antenna, levels, faults, record

`signoff run signoff/seguidilla_attn.toml --release` on the same build
(`runs/signoff/release_9_release.txt`):

    SIGNOFF PASS seguidilla_attn: 30 passed; not applicable: frozen, antenna, levels, faults

DRC on seeds 1 and 2 passed as well, and the project's checks after the
command passed. Every figure in this section and in the table below is from
run `release_9` on commit 0d0a626.

Releases:

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 0d0a626 | `release_9` | first signed-off release |
| 1.1 | not yet | none | standard-cell power recovery by clock gates on held registers (in progress, below) |

**In progress, not signed off: release 1.1 (power recovery).** The head of
main is not release 1.0: from commit c66072e on, the RTL gates the clocks
of held register groups outside the five gated units (151 local gates in
front of 4,480 registers, `rtl/gated_register.sv`), and the clock-tree stage
is rewritten for them. The configuration adds the goal of at most 40.0 mW of
standard-cell power (`power_mw - macro_power_mw`, 46.60 mW on release 1.0).
It is not signed off, and no release run of it has been made.

The views in `views/` are those of run `gated_full_3` (commit b0753d5). The
clock-tree stage changed after it (20e7c7f and the head), so sign-off's `rebuilt` check
is expected to fail on the head until the views of a build of the head are
committed.

What the runs of the head showed (`runs/records/gated_full_2.rst`,
`runs/records/gated_full_3.rst`; both are builds to a final database with
a partial sign-off run, not release runs):

- power, closed on run `gated_full_2` (189efd3), sign-off's `power` check
  on the workload at TT: 67.80 mW for the block against 78.37 mW on release
  1.0, of which the standard cells draw 36.04 mW (goal at most 40.0; 46.60
  on release 1.0): clock network 10.77 mW (15.57), sequential 14.19 mW
  (19.88), combinational 11.08 mW (11.15), leakage 1.57 mW (1.56). IR drop
  2.56% on VDD and 2.43% on VSS (2.87% and 2.54% on release 1.0).
- routing, closed on both runs: the detailed route and both ECO routes end
  with no marker (the ECO route of `gated_full_1` did not converge until the
  local gates' output nets left the tree builder's double-spacing rule,
  189efd3).
- clock insertion and skew, closed on both runs: on `gated_full_3`, 331.2 /
  277.6 / 251.1 ps of insertion and 58.0 / 48.6 / 49.0 ps of skew at SS /
  TT / FF, extracted, against 350 and 80 ps (release 1.0: 344.4 ps at SS).
- setup and hold, closed on both runs: sign-off `slack` passes, +47.3 ps of
  setup at SS and +5.0 ps of hold at FF on `gated_full_3` (release 1.0:
  +58.0 and +2.5 ps).
- open: clock-pin slew at TT. Sign-off's `clocks` check read 67.2 ps (19
  pins) on `gated_full_2` and 64.0 ps (12 pins) on `gated_full_3`, against
  the limit of 60 ps. On `gated_full_3` the pins lie behind two BUFx12f leaf
  trim buffers in the result port. Commit 20e7c7f makes a trim buffer over
  more than 40 um a BUFx24. Its build, run `gated_full_4`
  (`runs/records/gated_full_4.rst`), stopped in the ECO stage, so sign-off
  has not measured the slew with it. A one-off OpenSTA query with
  OpenROAD's extraction, which read sign-off's 64.0 ps exactly on
  `gated_full_3`, reads 54.6 ps worst on `gated_full_4`'s routed database
  before the ECO (an estimate, not sign-off's figure).
- open: the ECO route of `gated_full_4`. After a pin without an access
  point (DRT-1231) the stage's retry left 108 markers after 30 passes, M1
  and M2 spacing between the rails and 58 clock nets that kept the tree
  builder's double-spacing rule. The clock-tree stage now gives every clock
  net but the trunk the default rule (270 nets); that stage and global
  route have been run with it, the detailed route and the ECO have not.
- not run on the head: the full sign-off (bench, gate-level simulation,
  coverage, mutants, equivalence, DRC, LVS and the rest), the scan flush and
  the four-state reset check.
- a detailed route of this design takes 27 to 32 GB, so two cannot run side
  by side on the 47 GB build machine.

Sign-off judges power and IR drop at the macros' Liberty power (3.16 to
3.20 mW each, 31.77 mW for the ten), above the specification's 18.2 mW, so
the drop is judged at a heavier load than the specification's. The build is
deterministic: the stage reports and the final database equal those of
release_7 and release_8, so the report excerpts under `runs/flow/` with
release_7's name hold for release_9 too.

The figures below come from release_9 (commit 0d0a626) unless another run is
named; nothing after ab7d08b touches the RTL.

| target | limit | measured | run, source |
|---|---|---|---|
| setup at SS, TT, FF, func and shift | slack >= 0 | met everywhere; +58.0 ps worst, at SS | release_9, sign-off `slack`; `runs/flow/release_7_timing.txt` |
| hold at FF, SS, TT, func and shift | slack >= 0 | met everywhere; +2.5 ps worst, at FF | release_9, sign-off `slack` |
| clock insertion delay, SS / TT / FF | <= 350 ps (plan 300) | 344.4 / 284.4 / 252.9 ps, extracted | release_9, `make project-checks` (`runs/flow/release_7_clock_tree.txt`) |
| clock skew, SS / TT / FF | <= 80 ps (plan 60) | 59.1 / 50.4 / 47.5 ps, extracted | release_9, `make project-checks` |
| clock-pin slew at TT | <= 60 ps | 46.7 ps worst | release_9, sign-off `clocks` |
| SLVT share of cells | <= 32% | 20.6% (15,313 of 74,422) | release_9 (`runs/flow/release_7_vt_mix.txt`) |
| starting utilization | 46% | 45.8% (outline 277.2 x 207.9 um, 4:3) | floorplan stage, `make project-checks` |
| die area | <= 57,700 um2 | 57,613 um2 | sign-off figure `die_area_um2` |
| global-route overflow | 0 | 0 | release_9 |
| detailed route | no marker | 0 router markers after 8 passes and after both ECO routes; sign-off `routing`: no marker | release_9 (`runs/flow/release_7_route.txt`, `runs/flow/release_7_eco.txt`) |
| LVS | clean | `lvs` passes | release_9 |
| DRC | no class beyond a stock block's | none on the default windows, none on seeds 1 and 2 | release_9, sign-off `drc`, `--seed 1` and `--seed 2` (`runs/signoff/release_9*.txt`) |
| static IR drop per rail | <= 3% | 2.87% VDD (20.1 mV), 2.54% VSS (17.8 mV), at 78.37 mW | release_9, sign-off `ir`; worst nodes by layer in `runs/flow/release_9_ir_layers.txt` |
| power of the workload | none (macros at or above the specification's figures) | 78.37 mW at TT; macros 31.77 mW (each 3.16 to 3.20 mW, above 2.0 / 1.0 / 1.2 mW) | release_9, sign-off `power` |
| ring read paths, SS | one cycle, no exception | +480.6 ps at the worst bank (V bank 1); no exception touches them | release_9 (`runs/flow/release_7_ring_reads.txt`) |
| interior query cube at width 32 | <= 14,500 cycles | 13,904 at width 32 (`make bench-w32`); 27,648 at width 16, which sign-off scales to 13,824 | `make bench-w32`, sign-off goal `cube_cycles_at_width_32` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | sign-off goal `bench_handoff_cycles` |
| bit-exact against the model | all beats | every bench run passes on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches, 85% of mutants | 99.9% lines, 99.2% branches, 100% of mutants | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 73,143 synthesized; 74,422 placed and routed | sign-off `size`; `runs/flow/release_7_utilization.txt` |
| equivalence, rtl comparison | final = synthesized = RTL | both pass on the routed netlist (6 of 41,032 rtl points rest on 20,000 random cycles) | release_9, sign-off `equiv`, `rtl` |
| scan | full scan, every chain shifts | 8 chains, 12,648 flops, flush 36 of 36 | release_9, `make scan-flush` |

What is closed on release_9: every target of the table. Function and
coverage, the throughput, latency and area goals, outline and utilization,
global and detailed routing (sign-off `routing`), LVS, equivalence and the
rtl comparison on the routed netlist, setup and hold in every mode and
corner, clock insertion delay, skew and slew, the Vt mix, the ring read
paths, the scan chains, power and static IR drop (sign-off `power` and
`ir`), DRC on the default windows and on seeds 1 and 2, and the hand-off
views (`views/`, equal to the ones built from this database, sign-off
`rebuilt`; `make views-check` passes). `doc/report.rst` is generated from
this run. Nothing is open on release 1.0; release 1.1 is open (above).

Margins that are small, all met:

- static IR drop on VDD leaves 0.13% (0.9 mV) of the 3% limit. The worst
  nodes lie in the cell rows beside the query buffer, where the follow-pin
  rails end at the macro's halo and are fed from one strap only; about half
  of their drop is on the M1 and M2 rails (`make ir-layers`). A trial grid
  with one more M5 and M7 pair at each side of that halo, rebuilt on the
  routed database, is estimated at 2.18% on VDD and 1.64% on VSS
  (`runs/trials/query_buffer_feed/`); it is not in the release, and needs a
  full run of its own.
- the insertion delay at SS leaves 5.6 ps to the limit of 350 ps, and the
  hold slack at FF is +2.5 ps.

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
it passes all eight checks, and on release_7's, release_8's and release_9's too. `make ring-reads` reports the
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
