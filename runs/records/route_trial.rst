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
