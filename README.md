# Seguidilla-ATTN

Seguidilla-ATTN is one 3D sliding-tile attention engine of a video
diffusion-transformer accelerator. Each query cube of 2x2x4 tokens (head
dimension 64, FP8 E4M3 inputs) attends to the 3x3x3 key cubes around it with
an online softmax, and the engine returns BF16 rows bit-exact against the
reference model in `model/`. It is hardened in ASAP7 at 1.125 GHz (889 ps at
SS, 0.63 V, 100 C) as a flat block of ten SRAM macros and about 72,900 cells
at the shipped array width of 16 products per cycle.

![Placed design, coloured by unit](runs/flow/placed_small.png)

## Targets and results

Figures come from commit 4d76f26 (flow run `w16_tree_2`, see
`runs/runs.csv`) and from `signoff run --only lock,design,bench,coverage,mutants`
on the same RTL, except where the row names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with OCV | 889 ps, slack >= 0 | +32.5 ps placed, +9.0 ps after the trial clock tree (estimated parasitics); +1.8 ps after global route of the previous tree | `runs/flow/placed_timing.txt`, `runs/flow/cts_timing.txt`, run `final_grt` |
| hold at FF | slack >= 0 | -0.6 ps after the trial tree (one `fill_data` input path, read in a fresh session); +9.9 ps after global route of the previous tree | `runs/flow/cts_timing.txt`, run `final_grt` |
| clock insertion delay | <= 350 ps | 394 ps (SS, latest sink; mean 346 ps) | `runs/flow/cts_clock_tree.txt` |
| clock skew | <= 80 ps | 83 ps at SS, 90 ps at FF | `runs/flow/cts_clock_tree.txt` |
| SLVT share of cells | <= 32% | 18.7% | `runs/flow/cts_vt_mix.txt` |
| starting utilization | 46% | 45.7% (outline 277.2 x 207.9 um, 4:3) | `runs/flow/floorplan.txt` |
| global-route overflow | 0 | 0 | run `final_grt` |
| interior query cube at width 32 | <= 14,500 cycles | 13,824 (27,648 at the shipped width 16) | bench `workload` |
| handoff, last K word to P at the PV array | <= 17 cycles | 13 | bench, every run |
| bit-exact against the model | all beats | 9 of 9 bench runs pass, also at width 32 | `make verify`, `make bench-w32` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 2 survivors change only timing | `make verify` |
| cells | about 50,000 (bar 100,000) | 72,880 synthesized, 78,447 after the tree | `doc/plan.rst`, `runs/flow/cts_vt_mix.txt` |
| static IR drop | <= 3% per rail | not measured yet | |
| detailed route | no violations | 0 violations after 8 iterations (85 min), database lost to a report error of the stage, since fixed | run `final_drt_2` |
| DRC, LVS, sign-off timing | clean | not run yet | |

## Status

The design is not signed off. Closed: the specification, model, RTL at full
size, bench (bit-exact at widths 16 and 32), coverage and mutants, constraints
for both modes, the floorplan at 45.7% starting utilization, scan insertion
with eight stitched chains and a passing flush test, placement with setup and
hold met on estimated parasitics, and global routing without overflow. The
early sign-off run on the placed database passes lock, placement taps, sdc,
constrained and exceptions.

Open: the clock tree misses both clock limits (394 ps insertion and 83 ps
skew at SS, 90 ps at FF, against 350 and 80), and one input hold path reads
-0.6 ps at FF; the routed database, fill and GDS (the detailed route
converged to no violations, but the stage lost its result to a report error,
now fixed, and the rerun did not fit in the session); and the full `signoff run`, with IR drop, DRC, LVS, sign-off timing
on extracted parasitics, gate-level simulation and equivalence. Each open item
stands in `signoff/pending`. The records in `runs/records/` give the cause
and the next step of each run.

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
| `make synth floorplan place cts` | the flow stages, each writing its own database |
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
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records, report excerpts, layout pictures |
