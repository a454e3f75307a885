Trial detailed route
====================

Run ``route_trial``: the routing stages ``flow/tcl/global_route.tcl`` and
``flow/tcl/detail_route.tcl`` on a copy of an earlier width-16 database, to
prove the scripts. Global routing took 567 s with no overflow. Detailed
routing reported::

    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 0 3990 ) ( 3990 7980 ).
        Completing 30% with 3346 violations.
        elapsed time = 00:15:31, memory = 23712.10 (MB).

The ``clk`` pin of that database lay on the die edge at the very corner, where
the router has no room to reach it. Commit b3c6d82 moved the pin inside the
die. The trial was stopped at 30% so that its 24 GB went to the detailed route
of the current database.

The first detailed route of the current database (run ``final_drt_1``, from
commit b9e722e's tree and global route) stopped with the same error after
28 minutes::

    Failed to find a path between pin clk and source aps:
    ( 6 726 4 ) (Idx) / ( 60 7980 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 0 3990 ) ( 3990 7980 ).

The clk pin's centre lay at y = 4.000 um, while the M4 tracks lie at
0.012 + 0.048 k um, so the pin sat 4 nm off its track and the router had no
access point on it. The pin stage now snaps the pin to the nearest M4 track
below 4 um (3.996 um). The run was restarted from the tree with the pin
moved to that track.

The rerun (``final_drt_2``, commit 68f59a0, 8 threads) converged::

    Number of violations = 18620, 1786, 742, 33, 9, 8, 8, 0
    cpu time = 10:12:33, elapsed time = 01:25:22, memory = 25286.88 (MB), peak = 28877.86 (MB)
    Total wire length = 570022 um.

Iteration 0 left mostly M2 end-of-line keep-out, recheck and short markers
where the cells' pins are reached, and the later iterations cleared them. The
stage then stopped in its own wire-length summary::

    Error: detail_route_8.tcl, 38 can't use non-numeric string as operand of "+"

The summary ran before the database was saved, so the routed block was lost
with the process. The stage now saves the database right after the router and
before any report, and the wire-length loop is gone, since the router prints
the total itself. The detailed route has to be run again, which did not fit in
the time left.
