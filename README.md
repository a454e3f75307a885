# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 72,900 cells
at the shipped array width of 16 products per cycle.

![Routed design of run release_1, cells coloured by unit](runs/flow/final_small.png)

## Targets and results

Figures come from run `release_1` (commit ec58b3f, `make final` from an empty
build folder, then `signoff run signoff/seguidilla_attn.toml` in full, see
`runs/records/release_1.rst` and `runs/signoff/release_1.txt`), except where
the row names another source. Timing is sign-off's, on extracted parasitics
with 5% OCV; clock figures are the project's report on the same parasitics.
The second release run follows below.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 889 ps, slack >= 0 | -28.3 ps on 60 endpoints (K ring write enable into the fill unit's skid buffer) | sign-off `slack` |
| hold at FF (and SS, TT) | slack >= 0 | -1.6 ps on one scan link at FF; +19.3 ps at SS | sign-off `slack` |
| scan shift at 200 MHz | slack >= 0 | setup +1,243 ps; hold -58 ps from `rst_n` (the shift SDC now holds the resets) | sign-off `slack` |
| clock insertion delay | <= 350 ps | 345.5 ps at SS (latest sink; mean 299.0 ps) | `runs/flow/release_1_clock_tree.txt` |
| clock skew | <= 80 ps | 83.7 ps at SS, 84.8 at TT, 87.3 at FF | `runs/flow/release_1_clock_tree.txt` |
| clock-pin slew at TT | <= 60 ps | 66.2 ps on one flop | sign-off `clocks` |
| SLVT share of cells | <= 32% | 18.6% | `runs/flow/release_1_vt_mix.txt` |
| starting utilization | 46% | 45.7% (outline 277.2 x 207.9 um, 4:3) | `runs/flow/floorplan.txt` |
| global-route overflow | 0 | 0 | `runs/records/release_1.rst` |
| detailed route, DRC, LVS | clean | 0 router violations, 0 DRC markers outside the kit's stock rules, LVS clean (macros as black boxes) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | <= 3% per rail | 6.12% VDD, 6.04% VSS at 95.5 mW | sign-off `ir` |
| interior query cube at width 32 | <= 14,500 cycles | 13,824 (27,648 at the shipped width 16) | bench `workload` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | bench, every run |
| bit-exact against the model | all beats | 9 of 9 bench runs pass on RTL, synthesized and routed netlists, also at width 32 | sign-off `bench`, `gatesim`; `make bench-w32` |
| coverage, mutants | 90% lines and branches | 99.9% lines, 99.2% branches; 93% of mutants killed, 2 survivors change only timing | sign-off `coverage`, `mutants` |
| cells | about 50,000 (bar 100,000) | 72,870 synthesized, 79,031 placed and routed | sign-off `size`, `placement` |
| equivalence | final = synthesized | passes | sign-off `equiv` |

### Second release run

Run `release_2` (commit 60cc217: dead logic removed before the scan swap, the
rebuilt clock tree, M7 at 10.8 um and the mesh at 21.6 um, a 35 ps setup
margin at global route) reached a detailed route with three markers, all on
the `clk` pin, where the trunk's double-width rule met the pin (fixed in
5ffd255). Its filled database went through `signoff run --only
power,ir,slack,clocks,electrical,routing` (`runs/records/release_2.rst`,
`runs/signoff/release_2.txt`); DRC, LVS and the other checks were not run.

| target | limit | release_1 | release_2 |
|---|---|---|---|
| setup at SS | slack >= 0 | -28.3 ps | +40.5 ps (worst over all corners and both modes) |
| hold at FF | slack >= 0 | -1.6 ps | -6.6 ps on two scan links |
| static IR drop | <= 3% per rail | 6.12% VDD, 6.04% VSS | 4.22% VDD, VSS within 3% |
| clock insertion delay at SS | <= 350 ps | 345.5 ps | 342.3 ps |
| clock skew SS / TT / FF | <= 80 ps | 83.7 / 84.8 / 87.3 ps | 96.7 / 88.5 / 84.5 ps |
| clock-pin slew at TT | <= 60 ps | 66.2 ps, 1 pin | 71.6 ps, 12 pins |
| cells, buffers | | 79,031, 10,602 | 74,108, 5,972 |
| SLVT share | <= 32% | 18.6% | 20.1% |
| router markers | 0 | 0 | 3 (clk pin) |

## Status

The design is not signed off. Run `release_1` built the routed, filled GDS
from a clean checkout and ran every sign-off check to a verdict. A second
full run on the same build, with `--record`, wrote `runs/signoff.csv`
(`runs/signoff/release_1_record.txt`): 24 checks pass, and slack, ir, clocks
and rtl are open on their pending rows. It printed `SIGNOFF FAIL` only on the
pending row for the record itself, which that run made obsolete and which is
now removed. DRC, LVS, routing, antenna, grid, macros, placement,
equivalence, gate-level simulation, crossings, structure, electrical,
power, coverage and mutants pass. Open, each with a row in `signoff/pending`:

- hold at FF on a few scan links (release_2: setup is met); the ECO stage
  (`make eco`, `flow/tcl/eco.tcl`) repairs on extracted parasitics and
  reroutes the touched nets, and took release_1's worst paths to +22.9 ps of
  setup and +5.0 ps of hold before its reroute, which has not run yet;
- static IR drop: 4.22% on VDD in release_2 against 3%, worst in the K ring's
  macro channel, where the core grid stops at the macros' halos;
- clock skew (84 to 97 ps against 80) and clock-pin slew at TT (up to 71.6 ps
  against 60): the tree is balanced on the stages' estimate of the clock
  wires, which differs from the routed wires by tens of ps;
- sign-off's `rtl` comparison: synthesis reshaped register arrays and recoded
  the walker's state machines, so register names pointed at other contents.
  Commit ab7d08b keeps the RTL's registers (all proved on the synthesized
  netlist), but no routed run has been made from it.

The RTL is frozen at commit ab7d08b (`doc/plan.rst`). Commits after
60cc217 change synthesis (ab7d08b) and the clock trunk's rule at the pin
(5ffd255), so `make final` at the head of the repository builds a design
that has not been routed yet; the figures above come from the runs named.

## Building and testing

The test command is `bash .ci/run`, which installs pytest and runs `make ci`:
the model's tests, `signoff run` on lock, design, bench, coverage and mutants,
the bench at width 32, the four-state reset check, and the flow through
placement with `signoff run --early` on the placed database.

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
| `make signoff` | the full flow, the scan flush and `signoff run` in full |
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
