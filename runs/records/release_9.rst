Ninth release run: release 1.0
==============================

Run ``release_9``: a clean clone of main at commit 0d0a626 in a fresh
folder, with the build folder a new empty link (made at 21:50 UTC on
2026-12-21), and ``make -j3 signoff SIGNOFF_FLAGS=--record``, uninterrupted
from synthesis to the project's checks: make's exit status 0, from 21:50:58
to 01:59:50, 4 hours 9 minutes. Then ``signoff run
signoff/seguidilla_attn.toml --release`` on the same build, with its own
``--out``. Both passed, so commit 0d0a626 is release 1.0.

What changed since release_8
----------------------------

Nothing in the design or the flow. The locked limits no longer hold a macro
power table: sign-off adds nothing to each macro's Liberty power and judges
power and IR drop at the models' figures, 3.16 to 3.20 mW a macro, above
every figure of the specification (2.0, 1.0 and 1.2 mW). With that, the
``power`` and ``ir`` checks run, and ``signoff/pending`` and its two
``tool:`` rows are gone (commit 1d8e778 copies the limits, 0d0a626 removes
the rows). The project's IR stand-in left ``make signoff``; it is now
``make ir-estimate``, a grid-planning estimate.

Verdicts
--------

``signoff run`` in full (``runs/signoff/release_9.txt``)::

    SIGNOFF PASS seguidilla_attn: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the run's 17 figures into ``runs/signoff.csv``: the 16 of
release_8, unchanged, and ``power_mw`` = 78.3721, which sign-off records now
that the power check runs. The file is committed after the release commit.

``signoff run --release`` on the same build (``runs/signoff/release_9_release.txt``,
21 minutes, with ``record`` comparing the run's figures with the
``runs/signoff.csv`` that the full run had written)::

    SIGNOFF PASS seguidilla_attn: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run --only drc --seed 1`` and ``--seed 2``, each with its own
``--out``, started when the final GDS was written (01:19) and ran beside the
full sign-off, 30 minutes each: both passed
(``runs/signoff/release_9_drc_seed1.txt``, ``_seed2.txt``).

After the command: ``make project-checks`` eight of eight, ``make
ring-reads`` (worst bank +480.6 ps at SS, no exception touches a ring read
path). Before it: the scan flush 36 of 36 (8 chains, 12,648 flops), the
four-state reset check (``XCHECK PASS after 221 clk cycles``) and the
width-32 bench (13,904 cycles, every run BENCH PASS). ``make views-check``
on the build passed.

Figures
-------

=====================================  =============================================================
setup, worst                           +58.0 ps at SS, func (sign-off ``slack``)
hold, worst                            +2.5 ps at FF (sign-off ``slack``)
clk insertion SS / TT / FF             344.4 / 284.4 / 252.9 ps, extracted
clk skew SS / TT / FF                  59.1 / 50.4 / 47.5 ps, extracted
clock-pin slew at TT                   46.7 ps worst, 0 of 12,716 pins over 60 ps
SLVT share                             20.58% (15,313 of 74,422 cells)
starting utilization                   45.77%
die area                               57,613 um2 (core 55,604 um2)
cells                                  73,143 synthesized, 74,422 placed and routed
wire length                            573,957 um, M2 to M7
global-route overflow                  0
router markers                         0 after the route and both ECO routes; ``routing`` passes
DRC                                    none on the default windows and on seeds 1 and 2
LVS, equivalence, rtl comparison       pass
ring read paths, worst                 +480.6 ps at SS (V bank 1)
interior query cube                    27,648 cycles at width 16 (13,824 scaled), 13,904 at width 32
handoff                                13 cycles
coverage, mutants                      99.9% lines, 99.2% branches, 100% of mutants
scan                                   8 chains, 12,648 flops, flush 36 of 36
=====================================  =============================================================

Power
-----

Sign-off's ``power`` check, on the bench run ``test=workload,case=workload``,
mode ``func``, corner TT: 78.37 mW in all (internal 63.22, switching 13.59,
leakage 1.56 mW; clock 15.57, sequential 19.88, combinational 11.15, macros
31.77 mW). Per macro class, from ``power/instances.tsv``:

================  =====  ============  ==============  =====================
Master            Count  mW each       mW in all       Specification, each
================  =====  ============  ==============  =====================
fakeram7_256x256  8      3.178 (mean)  25.424          2.0
fakeram_256x128   1      3.181         3.181           1.2
fakeram7_64x256   1      3.160         3.160           1.0
================  =====  ============  ==============  =====================

IR drop
-------

Sign-off's ``ir`` check, static, each rail fed at its 13 pin shapes on M9,
at the power above:

====  =======  =======  ===============================================
Rail  Drop     mV       Worst node
====  =======  =======  ===============================================
VDD   2.8709%  20.1     ``hold6959`` at (157.977, 9.45) um
VSS   2.5386%  17.8     ``clkbuf_leaf_36_qk_clk`` at (119.178, 18.36) um
====  =======  =======  ===============================================

Both worst nodes lie in the cell rows beside the query buffer's halo, east
and west of it. ``make ir-layers`` on this build
(``runs/flow/release_9_ir_layers.txt``) solves 19.97 mV and 17.60 mV, and
splits them: on VDD 11.2 mV on the M2 rail, 2.5 mV in the via stack to M5,
2.9 mV on M5 and 2.9 mV on M6; on VSS 8.3 mV on the M1 rail, 2.6 mV in the
via stack, 2.7 mV on M5 and 2.4 mV on M6. Those rows end at the halo and are
fed from one M5 strap only, 7 to 10 um away. M7 to M9 and their vias carry
0.2 mV of the VDD node's drop and 1.1 mV of the VSS node's.

The project's estimate (``make ir-estimate``) read 19.97 mV and 17.60 mV on
this database with this run's instance power: 0.13 mV and 0.17 mV under
sign-off. A trial grid with one more M5 and M7 pair at each side of the
query buffer's halo is estimated at 2.18% and 1.64%
(``runs/trials/query_buffer_feed/``); it is not in this release.

Views
-----

``make views-record RUN=release_9`` (``runs/views/release_9.txt``), from the
final database (sha256 ``c9bad6788b5b7f5ff30ad4511b0905305357d95438b6f273ae402de6da0ee354``):

=========================  =========  ================================================================
File                       Bytes      sha256
=========================  =========  ================================================================
seguidilla_attn.gds        110051342  0e1573c0b6cc2eb90a9560ddaaf0d0eb63b4fbc5734265762452b9ea4515bc26
seguidilla_attn.lef           124238  8e7558b00d963a87a186f1f8e9dfd74984084a842dad8cc19f724bcb92142e88
seguidilla_attn.v           15694669  bed738884ccfe12fc48fd2f7c1488e893c697727e5fdd94df3068beb92cd62e6
seguidilla_attn_SS.spef    114892899  a895b43ef50bfefb1c4a814eb4c0164e6067aac3d1d0ba087354a165f1f8538e
seguidilla_attn_FF.spef    114892899  e90d60948d6741119243946867738762304752564f7c545c6bf80bf41f3cb804
seguidilla_attn_SS.lib        393029  96c4b0dbf30805bb32829e8065c3426ce1b8ff5adceb4867fb235a857c19df78
seguidilla_attn_FF.lib        392306  57944717f3d71297db45b995937f63e2a49b6eb26f25ddeefbe66d3ca05435bf
seguidilla_attn_func.sdc      240535  19d9aef1f4cd6e330f1476d7a9e6d7ef24d6e1b4900d0ac582d11809af8a4954
seguidilla_attn_shift.sdc     230998  f50bcfde31f1b478c9cb8512756e328d6b595c1f34892b7836bb745b7edb7e4e
=========================  =========  ================================================================

The LEF, the netlist, both Liberty files and both SDC files are
byte-identical to release_8's. The SPEF files differ only in their ``*DATE``
line; the GDS has the same 11,028,897 records, of which only the library's
and the 173 structures' date records differ. The final database is the same
file.

Same as release_7 and release_8
-------------------------------

Every report in the flow's report folder and the final database are
byte-identical to release_8's (compared with ``cmp``), as release_8's were
to release_7's. The committed excerpts with release_7's name
(``runs/flow/release_7_*``) hold for this run. The layout picture was drawn
again from this run's database (``runs/flow/release_9_final_small.png``).

Timeline
--------

From the databases' dates: synthesis to placement 25 minutes, clock tree and
global route 18, detailed route 62, ECO 46, ``eco_timing`` 44,
``route_check`` 2, finish 5; views, scan flush and sign-off 44 minutes
(with the two DRC seeds beside it), project checks 3.

Weaknesses
----------

- The IR drop on VDD leaves 0.13% (0.9 mV) of the limit, with the macros at
  their Liberty power, which is above the specification's. The cause is
  known and a fix is estimated (above), but not built.
- The insertion delay at SS leaves 5.6 ps to the limit, and hold at FF is
  +2.5 ps.
- The macros' timing and power rest on their typical-only Liberty models;
  sign-off's notes on ``slack`` and ``power`` say so.
- Sign-off's DRC judges the deck's markers on 118 of 588 windows by default
  and on the windows that seeds 1 and 2 draw; the other windows were not
  checked.
