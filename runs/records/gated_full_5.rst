Run gated_full_5: every clock net but the trunk on the default rule, clocks pass
=================================================================================

Commit 999cfff, in the build folder of run ``gated_full_4``, where the
clock-tree stage and global route of 999cfff had been built: ``make final``,
``make views``, ``make flow-final-reports`` and ``make views-record
RUN=gated_full_5``, all with ``FLOW_THREADS=8``, then a sign-off run of
every check but ``design``, ``bench``, ``coverage`` and ``mutants``
(``runs/signoff/gated_full_5_partial.txt``). The views were committed in
6478319 (``runs/views/gated_full_5.txt``), the commit of the release run
that follows.

What changed (``runs/records/gated_full_4.rst``): the clock-tree stage puts
every clock net but the trunk on the default rule, so no later route meets
the tree builder's double-spacing rule on M1 and M2.

.. list-table::
   :header-rows: 1

   * - Reading
     - gated_full_3 (b0753d5)
     - gated_full_5 (999cfff)
   * - Detailed route: passes, markers left, time
     - 7 passes, 0, 23 min
     - 8 passes (17,681, 1,682, 773, 38, 4, 3, 3, 0), 0, 27 min
   * - ECO leaf balance
     - 81 delay buffers on 80 leaves, sinks 270.2 to 331.1 ps
     - 2 delay buffers on 2 leaves, sinks 276.9 to 336.8 ps (skew 59.9)
   * - ECO and timing ECO: cells, nets
     - 138, 202; 32, 64
     - 16, 31; 3, 6 (hold at FF -2.6 to +5.1 ps)
   * - ECO route
     - 6 passes, 0
     - 4 passes, 0; the timing ECO's route 0
   * - clk insertion SS / TT / FF (ps), extracted
     - 331.2 / 277.6 / 251.1
     - 336.9 / 281.8 / 254.7
   * - clk skew SS / TT / FF (ps), extracted
     - 58.0 / 48.6 / 49.0
     - 59.9 / 50.8 / 50.4
   * - sign-off setup SS, hold (worst mode and corner)
     - +47.3, +5.0 ps
     - +47.2, +4.4 ps (shift, FF)
   * - sign-off clock-pin slew at TT
     - 64.0 ps, 12 pins over 60
     - 55.3 ps (``u_sequencer/next_slot[3]``), none over

Excerpts: ``runs/flow/gated_full_5_eco.txt`` and
``runs/flow/gated_full_5_clock_tree.txt``.

Sign-off
--------

Of the 26 checks run, 24 passed and ``antenna`` does not apply. ``goals``
erred on the two bench figures (``bench_cube_cycles``,
``bench_handoff_cycles``), since the bench was not in this run. Its other
two items passed::

    goals die_area_um2 57165 (at most 57700)
    goals cell_power_mw 36.269 (at most 40)

Power 68.03 mW on the workload at TT: macros 31.76, standard cells 36.27
(clock 11.00, sequential 14.18, combinational 11.08); leakage 1.57 mW
in all, of which the macros give 1.29. IR drop
2.48% on VDD (17.3 mV at ``clk_spine_8``) and 2.42% on VSS (16.9 mV at
``clk_spine_12``). DRC found no marker on the default windows.

The release run of 6478319 was started when ``clocks`` had passed, in a
clone in a fresh folder with an empty build folder. Not run here: the bench,
coverage, mutants, the scan flush and DRC on other seeds.
