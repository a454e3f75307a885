Eleventh release run: release 1.1
=================================

Run ``release_11``: a clean clone of main at commit e3b6f31 in a fresh
folder, with the build folder a new empty link (made at 10:13 UTC on
2026-12-23), and ``make -j3 FLOW_THREADS=8 signoff SIGNOFF_FLAGS=--record``,
uninterrupted from synthesis to the project's checks: make's exit status
0, from 10:13:49 to 11:47:37, 1 hour 34 minutes. Then ``signoff run
signoff/seguidilla_attn.toml --release`` on the same build, with its own
``--out``. Both passed, so commit e3b6f31 is release 1.1.

What changed since release 1.0
------------------------------

The RTL gates the clocks of held register groups outside the five gated
units: 151 local gates behind the ``clock_gate`` wrapper in front of 4,480
registers (``rtl/gated_register.sv``): the SRAM wrappers' address and write
data, the rings' and the query buffer's write registers, the output
buffer's write and read registers, and the fill and result entries. The
clock-tree stage places each local gate in the free tree in the place of a
leaf buffer, trims and cuts its leaves, and keeps every clock net but the
trunk on the default rule (``flow/tcl/cts.tcl``). The configuration adds
the goal of at most 40.0 mW of standard-cell power. The views in ``views/``
are those of run ``gated_full_5`` (``runs/records/gated_full_5.rst``), a
build of the same RTL and scripts.

The run before this one, ``release_10`` on commit 6478319
(``runs/records/release_10.rst``), passed ``make signoff`` and
``--release`` as well, but its mutants check left two survivors. This
commit adds one bench run, ``+test=backpressure +verilator+seed+2``
(``design.json``), which catches one of them. Nothing else differs, and
every database of the flow equals release_10's (md5 of the final database).

Verdicts
--------

``signoff run`` in full (``runs/signoff/release_11.txt``)::

    SIGNOFF PASS seguidilla_attn: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the run's 18 figures into ``runs/signoff.csv`` (release
1.0's 17 and ``cell_power_mw``), which is committed after the release
commit.

``signoff run --release`` on the same build
(``runs/signoff/release_11_release.txt``, 11:47 to 11:57)::

    SIGNOFF PASS seguidilla_attn: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --only drc --seed 1`` and ``--seed 2``, each with its own
``--out``, started when the final database was written and ran beside the
rest of the run: both passed (``runs/signoff/release_11_drc_seed1.txt``,
``_seed2.txt``).

After the command: ``make project-checks`` eight of eight
(``runs/flow/release_11_project_checks.txt``) and ``make ring-reads``
(worst bank +442.0 ps at SS, no exception touches a ring read path). Before
it: the scan flush 36 of 36 (8 chains, 12,648 flops), the four-state reset
check (``XCHECK PASS after 221 clk cycles``) and the width-32 bench (13,904
cycles, every run BENCH PASS). ``make views-check`` on the build passed
(``runs/views/release_11_check.txt``).

Figures
-------

=====================================  ==================================  ==================================
Figure                                 release 1.0 (``release_9``)         release 1.1 (this run)
=====================================  ==================================  ==================================
setup, worst                           +58.0 ps at SS                      +47.2 ps at SS, func
hold, worst                            +2.5 ps at FF                       +4.4 ps at FF, shift (+5.1 in func)
clk insertion SS / TT / FF             344.4 / 284.4 / 252.9 ps            336.9 / 281.8 / 254.7 ps
clk skew SS / TT / FF                  59.1 / 50.4 / 47.5 ps               59.9 / 50.8 / 50.4 ps
clock-pin slew at TT                   46.7 ps                             55.3 ps, 0 of 12,716 pins over 60
power of the workload at TT            78.37 mW                            68.03 mW
standard-cell power (goal <= 40.0)     46.60 mW                            36.27 mW
IR drop VDD / VSS                      2.87% / 2.54%                       2.48% / 2.42%
SLVT share                             20.58% (15,313 of 74,422)           21.42% (15,481 of 72,283)
starting utilization                   45.77%                              45.71%
die area                               57,613 um2 (core 55,604)            57,165 um2 (core 55,164)
outline                                277.186 x 207.85 um                 276.106 x 207.04 um
cells                                  73,143 synth., 74,422 placed        70,376 synthesized, 72,283 placed
registers                              12,716 flops                        12,716 flops
wire length                            573,957 um                          567,215 um
global-route overflow                  0                                   0
router markers                         0                                   0 after the route (8 passes) and
                                                                           both ECO routes; ``routing`` passes
DRC                                    none                                none on the default windows and on
                                                                           seeds 1 and 2
LVS, equivalence, rtl comparison       pass                                pass (6 of 41,118 rtl points on
                                                                           20,000 random cycles)
ring read paths, worst                 +480.6 ps (V bank 1)                +442.0 ps (K bank 0)
interior query cube                    13,904 cycles at width 32           13,904 at width 32; 27,648 at 16
handoff                                13 cycles                           13 cycles
coverage                               99.9% lines, 99.2% branches         99.9% lines (1,507 of 1,509),
                                                                           99.2% branches (607 of 612)
mutants                                30 of 30, 20 of 20                  29 of 30, 20 of 20 (one survivor)
scan                                   8 chains, 12,648 flops, 36 of 36    8 chains, 12,648 flops, 36 of 36
=====================================  ==================================  ==================================

Margins that shrank, and why:

- Setup at SS, 10.8 ps less. The worst path has the same ends as on release
  1.0, ``u_qk_array/score[24]`` into ``u_softmax/converted_base[9]`` (26
  logic levels). Its launch clock arrives at 324.6 ps and its capture clock
  at 264.3 ps at SS, so the QK array's leaf is 60.3 ps late against the
  softmax's, of which 17.7 ps returns as reconvergence pessimism. The next
  paths start at ``res_ready`` (+49.6 ps, +78.2 ps on release 1.0), whose
  budget counts from the mean clock arrival, and end at the result port's
  output register, whose clock arrives 24.4 ps before that mean at SS
  (sign-off's ``port_skew`` item, limit 44.5 ps).
- Skew at SS, 0.8 ps more. The latest sink is a falling-edge write-data
  register of the query buffer, behind its local gate and that gate's
  BUFx24 trim buffer (336.9 ps), and the earliest a macro clock pin.
- The ring read paths, 38.6 ps less (still 442 ps): K bank 0's macro clock
  pin arrives at 311.4 ps and its read register's clock at 259.8 ps.

Insertion (13.1 ps left against 5.6), hold (+4.4 ps against +2.5) and IR drop
(0.52% and 0.58% left on VDD and VSS, against 0.13% and 0.46%) grew.

Power
-----

Sign-off's ``power`` check, on the bench run ``test=workload,case=workload``,
mode ``func``, corner TT: 68.03 mW in all (release 1.0: 78.37). By class,
with ``scripts/power_groups.tcl`` on the check's ``power/instances.tsv``
(``runs/power/release_11_groups.txt``, equal to sign-off's classes to 0.001
mW):

==============================  ===========  ===========  ========
Class (mW)                      release 1.0  release 1.1  change
==============================  ===========  ===========  ========
macros (ten)                    31.77        31.76        -0.01
clock network (809 cells)       15.57        11.00        -4.57
registers (12,716 flops)        19.88        14.18        -5.70
combinational                   11.15        11.08        -0.07
standard cells, all             46.60        36.27        -10.33
==============================  ===========  ===========  ========

Leakage is 1.57 mW in all (1.56 on release 1.0), of which the macros' models
give 1.29 mW and the standard cells 0.28 mW (``power/instances.tsv``).

By unit, standard cells only (clock share, registers, combinational; the
clock network is split over units by the clock pins below each cell):

=================  ======================  ======================  ======
Unit (mW)          release 1.0             release 1.1             change
=================  ======================  ======================  ======
V ring             2.12 + 2.34 + 0.17      1.12 + 0.63 + 0.17      -2.72
K ring             1.98 + 2.34 + 0.14      1.13 + 0.61 + 0.13      -2.58
query buffer       1.31 + 1.05 + 0.02      0.60 + 0.37 + 0.01      -1.40
fill               1.41 + 1.24 + 0.02      0.79 + 0.54 + 0.02      -1.32
result port        0.74 + 0.75 + 0.03      0.38 + 0.21 + 0.04      -0.90
PV array           2.39 + 3.15 + 3.83      1.50 + 3.14 + 3.87      -0.85
output buffer      0.50 + 0.64 + 0.28      0.24 + 0.30 + 0.11      -0.77
QK array           1.42 + 3.08 + 4.47      1.37 + 3.08 + 4.54      +0.02
softmax            1.72 + 2.57 + 1.00      1.73 + 2.58 + 0.95      -0.03
normalizer         0.99 + 1.50 + 0.47      1.02 + 1.50 + 0.48      +0.04
walker             0.63 + 0.85 + 0.01      0.63 + 0.85 + 0.01      0.00
sequencer          0.16 + 0.20 + 0.03      0.29 + 0.20 + 0.03      +0.14
the rest           0.19 + 0.17 + 0.69      0.21 + 0.17 + 0.71      +0.04
=================  ======================  ======================  ======

The saving lies in the units with local gates: their registers' internal
power fell where the registers hold, and the tree below the gates is idle
with them. The PV array has no local gate; its clock share fell because the
tree was rebuilt with fewer buffers on its leaves (157.5 clock cells' worth in
the table's split on release 1.0, 64.5 on release 1.1).

IR drop
-------

Sign-off's ``ir`` check, static, each rail fed at its 13 pin shapes on M9,
at the power above:

====  =======  =======  ===================================================
Rail  Drop     mV       Worst node
====  =======  =======  ===================================================
VDD   2.4764%  17.3     ``clk_spine_8`` at (86.724, 75.87) um
VSS   2.4157%  16.9     ``clk_spine_12`` at (159.084, 15.12) um
====  =======  =======  ===================================================

Both worst nodes are SLVT BUFx24 repeaters of the clock trunk. ``make
ir-layers`` on the same database (run ``gated_full_5``,
``runs/flow/gated_full_5_ir_layers.txt``) solves 17.23 mV and 16.81 mV and
puts 9.8 mV of the VDD node's drop on the M1 and M2 rails and 12.5 mV of
the VSS node's on the M1 rail. On release 1.0 the worst nodes were cells
beside the query buffer's halo (20.1 and 17.8 mV).

Views
-----

``make views-record RUN=release_11`` (``runs/views/release_11.txt``), from
the final database:

=========================  =========  ================================================================
File                       Bytes      sha256
=========================  =========  ================================================================
seguidilla_attn.gds        107300956  a0edc01725002b0a7d8e573868720db3c8c156769ec0cc44c6ba312f13f62d02
seguidilla_attn.lef           124393  65bfc00852093fafb358aadbf4a10c79d1a65bd3e9a704ba6b4b8af18fe7f16d
seguidilla_attn.v           15727848  493f273de405603116ffdc685355193cc675ca3cd536d872b83cbec84f54fee8
seguidilla_attn_SS.spef    110476647  d64112017988f54887584884059d78c1e0372bb309e2b1fdb4b5e2c1076ca2ea
seguidilla_attn_FF.spef    110476647  d64112017988f54887584884059d78c1e0372bb309e2b1fdb4b5e2c1076ca2ea
seguidilla_attn_SS.lib        393009  05f3cba984bb888c2ea547ea849e862ff8922efe9eba83531def06f8174530ae
seguidilla_attn_FF.lib        392302  236170bb5429f85f3bb4d98b5ef615aae2ca630a3ac6a2a6408da046d49c96d5
seguidilla_attn_func.sdc      225983  60b42fee1aecc771302fbba77c8dbfa882bce4c38f26be6b055a7ac0f0fd0b43
seguidilla_attn_shift.sdc     230494  e8bee9c6f7bc805c3176a87c3428939de1cd973c6fa1bb8b4586c823f3ea993d
=========================  =========  ================================================================

The final database's sha256 is ``e42d3f3f51f711dec2c27eb2bbb5b5bc6d4fa8d489f25595866e3d99f2f8479a``. The
SPEF files and the GDS differ from release_10's only in their date records.

The LEF and both Liberty files equal the committed ones in ``views/``
(sign-off ``rebuilt``). Against release 1.0 the LEF's outline is 1.08 um
narrower and 0.81 um lower, and the placer chose new pin places within the
same ranges (``doc/integration.rst``, Changes in release 1.1).

Timeline
--------

From make's log and the databases' dates: the width-32 bench and the
four-state check beside synthesis; synthesis to the detailed route's
database 10:13 to 10:55; ECO and timing ECO to 11:24; route check and finish
to 11:27; views, scan flush and sign-off to 11:47, with the two DRC seeds
beside it (11:28 to 11:41).

Weaknesses
----------

- Mutant 23 survives: it inverts the test enable of one write-data clock
  gate of K ring bank 2, so that gate is open on every cycle in functional
  mode. The registers behind it then load on every falling edge, and the
  macro's write-data pins change on cycles without a write, which the macro
  ignores. No output changes, so no bench run can catch it. Sign-off's
  proof that a mutant changes no output did not decide it, so it counts as
  a survivor, not as proved; the reasoning here is ours, not a proof.
- The macros' timing and power rest on their typical-only Liberty models;
  sign-off's notes on ``slack`` and ``power`` say so.
- Sign-off's DRC judges the deck's markers on 118 of 588 windows by default
  and on the windows that seeds 1 and 2 draw; the other windows were not
  checked.
- Hold at FF is +4.4 ps, and the clock-pin slew at TT leaves 4.7 ps.
