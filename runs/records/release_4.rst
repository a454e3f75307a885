Fourth release run
==================

Run ``release_4``: the build folder of ``release_3``, in which make's content
stamps reran the clock-tree stage and everything after it on commit f4a380b
(the root and spine nets back on the default rule; 9c276d8 and f4a380b differ
only in a comment) and the detailed route on fd5190d (12 threads). Synthesis
through the placement stages are those of release_3 (commit 650779a, the
power grid of 539aed9).

Clock tree and global route
---------------------------

The clock-tree stage read the same figures as in release_3 (latest sink
368.4 ps on its estimate), since the rule does not enter that estimate. On
the global routes, without the spines' rule, the clock sinks came later
(``runs/flow/release_4_global_route_clock_balance.txt``)::

    clock balance, window 60 ps: 436 leaves, sinks from 291.4 to 359.7 ps (skew 68.3)
      round 0: 6 delay buffers (BUFx2_ASAP7_75t_L) on 6 leaves, step now 26.6 ps
      round 1: 2 delay buffers (BUFx2_ASAP7_75t_L) on 2 leaves, step now 27.9 ps
      round 2: 1 delay buffers (BUFx2_ASAP7_75t_L) on 1 leaves, step now 28.8 ps
      after: sinks from 298.3 to 359.7 ps (skew 61.4), 9 delay buffers on 9 leaves

The latest sinks are the gated trees: normalizer 336.9 to 359.7 ps, softmax
324.2 to 358.3, walker 347.3 to 356.4, QK 315.1 to 355.2, against 298.3 to
350.5 for the free tree. On the softmax tree's latest leaf the path reads
(global-route parasitics, SS, rise)::

    clk_trunk_buffer_0   (  2.3,   4.0)  in   5.4  out  31.2
    clk_trunk_buffer_1   (106.3,   4.0)  in  44.5  out  75.9
    clkbuf_0_clk         (117.2,  89.6)  in  92.4  out 128.5
    u_softmax ICG        (166.0,  65.3)  in 166.3  out 204.3
    clkbuf_0_softmax_clk (163.7,  64.5)  in 204.9  out 238.3   fanout 4
    clk_spine_24         (106.1, 111.2)  in 264.2  out 308.2   fanout 16
    clkbuf_leaf_3        (117.9,  95.6)  in 322.4  out 353.4   fanout 30

The clock gate sits where global placement put it, next to its enable
register at the unit's central cluster, 73 um from the tree's root, and its
root net runs another 76 um to the unit's north-west cluster (38 and 26 ps of
wire). Placing each clock gate and its root buffer at the centre of its
leaves was tried after this run on its placed database (trial_gate_centre in
``runs/runs.csv``): the gated trees came 10 to 21 ps earlier on the tree
stage's estimate, but the free tree's root, moved as well, came later, the
tree stage delayed the gated trees to meet it, and the latest sink on global
routes read 369.7 ps, so the change was not taken. Keeping the softmax unit
in one region (see release_3's findings) and moving only the gates remain
to be tried; the ECO stage's removal of the tree
stage's delay buffers (normalizer, walker) takes those two trees to about
330 ps but leaves the softmax and QK trees at 355 to 358 ps on this
estimate. Whether extraction reads lower than the global-route estimate is
not known for this flow: no routed build since release_2 has been extracted.

Timing on the global routes (``runs/flow/release_4_global_route_timing.txt``)::

    global route, before repair
    SS: setup -13.0 ps (total -51.7), hold 13.6 ps (total 0.0)
    FF: setup 207.3 ps (total 0.0), hold -7.2 ps (total -12.7)
    global route, after repair
    SS: setup 37.1 ps (total 0.0), hold 22.2 ps (total 0.0)
    FF: setup 207.3 ps (total 0.0), hold 6.9 ps (total 0.0)

No overflow on any layer (``runs/flow/release_4_global_route_congestion.txt``).

Detailed route
--------------

On 12 threads (29.7 GB peak) the route reached six markers at its eighth
pass and stayed there::

    Number of violations = 18932, 1964, 878, 79, 19, 10, 10, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6
    after the eighth pass: Rect Only 6 on M5

It was stopped after the eighteenth pass (85 minutes), before the router
wrote its marker report, so the nets are not named here. Rect Only is the
marker of a wide wire whose shape is not a rectangle; the only nets that still
carry a wide rule are the clock trunk's (``clock_trunk``, double width on M4
to M7, from the first repeater to the tree's roots), so these markers are most
likely where the trunk's last net meets the roots' input pins, as the spines'
markers did in release_3. Release_1 and release_2 routed the same trunk
without such markers away from the ``clk`` pin; the roots now sit elsewhere, since the clock-tree stage
changed. The next run limits the wide rule to the trunk's long wires on M6
and M7, or lets the detailed-route stage take the rule off the nets of any
marker left after the last pass and reroute them. The route's log is not kept
in the repository; the figures above are copied from it.

Nothing after the detailed route ran, so this run has no sign-off result.
