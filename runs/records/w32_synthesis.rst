Width-32 synthesis and the choice of width 16
=============================================

Run ``w32_synth`` on commit 3cf8e85, ORFS synthesis with the settings in
``flow/config.mk`` (slow corner, LVT and SLVT, hierarchical).

From ``synth_stat.txt``::

    91894 3.68E+04 seguidilla_attn
    14831 1.72E+03 qk_array$seguidilla_attn.u_qk_array

The block came out at 91,894 cells against the planned 50,000. The largest
units were the QK array (about 20,000 cells with its trees), the PV array
(about 23,700) and the softmax (about 15,100). Their size follows the array
width, while the rings, fill unit, walker and normalizer do not.

The rule for the first synthesis was to ship the supported width nearest the
planned size, so ``ARRAY_WIDTH_DEFAULT`` became 16 in commit 13d4fe2. The
synthesis of that commit counted 72,880 cells. The bench gave 27,648 cycles
for the centre query cube, which is 13,824 scaled to width 32 against the
limit of 14,500, and a handoff of 13 cycles at both widths.

=============  ========  ==========
width          cells     cube cycles
=============  ========  ==========
32             91,894    13,904
16             72,880    27,648
=============  ========  ==========
