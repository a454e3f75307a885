Width-16 placement and trial clock tree
=======================================

Flow run ``w16_place_scan`` on commit b3c6d82 (``make place cts flow-reports``).

==========================  =========  ==========
figure                      measured   limit
==========================  =========  ==========
starting utilization        45.7%      46%
setup, placed (SS)          +15.4 ps   0
setup, after the tree       +0.4 ps    0
hold, after the tree        +9.4 ps    0
SLVT share of cells         19.5%      32%
insertion delay, SS (max)   422 ps     350 ps
skew, SS                    104 ps     80 ps
==========================  =========  ==========

From ``runs/flow/cts_clock_tree.txt``::

    clk   SS     all     12727    318.9    422.4    353.1    103.5
          earliest u_pv_array/g_lane[0].u_dot/rows_4q[93]$_DFF_P_/CLK
          latest   u_k_ring/u_bank3/wdata_fall[79]$_DFF_N_/CLK

The tree is the stock builder below the southwest clock pin. It meets setup
and hold but misses both clock limits. The latest sinks are the falling-edge
SRAM input registers in the K ring's upper bank, at the far end of the west
ring channel, and the earliest are in the PV array. The planned remedy is the
buffered trunk from the corner to the centre of the logic with a non-default
rule on M6 and M7, SLVT tree buffers, and the ring channels fed as their own
balanced branches. That run has not been made, so both clock limits stay open.

Second tree
-----------

Run ``w16_tree_2`` on commit 4d76f26 built the tree with leaf clusters of 30
sinks within 80 um and repaired hold a second time after the port budgets were
read again from the mean arrival.

==========================  ====================  ==========
figure                      measured              limit
==========================  ====================  ==========
setup, after the tree       +9.0 ps               0
hold, after the tree (FF)   -0.6 ps               0
insertion delay, SS (max)   394 ps                350 ps
skew                        83 ps SS, 90 ps FF    80 ps
SLVT share of cells         18.7%                 32%
==========================  ====================  ==========

The latest sinks are still the falling-edge SRAM input registers, whose
falling edge arrives about 25 ps after the rising edge of the same leaf. The
6,300 hold buffers sit mostly on scan links between neighbouring flops on
different clock leaves, so ordering the chains by clock leaf after the tree
should remove most of them. The hold miss is one path from ``fill_data`` into
the fill unit's input register, read in a fresh session. The trunk from the
corner has not been built, so both clock limits stay open.
