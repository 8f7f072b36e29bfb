Second bench of the top: the table after a commit, and the counters' carry
=========================================================================

Commit 08f08f7 adds ``gcb_commit_carry_tb`` (tb/README.rst, Second bench),
its make target ``make commit-carry``, two project faults under
``tests/faults`` and the bench's entries in the top's sign-off
configuration. The RTL is that of release 1.2 (commit 3dfe66a).

Faults
------

Each fault is one line of the RTL. Every run of the design's bench passed with
either fault in place: the design's bench allows either table to an event
whose first hit is accepted between a ``COMMIT`` write and the read that shows
the bit cleared, and none of its runs counts past 65,535.

===============================  ============================================  ==========================
fault                            change                                        caught by
===============================  ============================================  ==========================
``commit_behind_loading_event``  ``rtl/gcb_distributor.sv``: the start of the  ``commit``: every round's
                                 next event is held on ``parked &              second event gives the old
                                 commit_wanted`` instead of ``parked |         table's beats, all 280
                                 commit_wanted``                               beats of the four wrong, on
                                                                               each of seeds 1 to 30
``counter_upper_half_down``      ``rtl/gcb_top_counter.sv``: ``value[31:16]``  ``carry``: each tile's
                                 steps down at the carry                       ``PERF_BUSY`` reads
                                                                               4,294,903,140 to
                                                                               4,294,903,703 where
                                                                               66,541 to 66,917 more than
                                                                               the first read were due
===============================  ============================================  ==========================

Runs
----

function-1, the sign-off command's ``lock``, ``design``, ``bench``,
``coverage``, ``mutants`` and ``faults`` checks of the top's configuration
on the tree of commit 08f08f7 (``-j 6``, 15 min): all six pass.

::

    PASS  bench        17 of 17 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 897 s
            note: survivor 96 (control): rtl/gcb_collector.sv:54: u_distributor.size_valid stuck at 1 as the condition of 'size_queue[size_write] <= size_last;', in the logic of u_collector.size_queue
    PASS  faults       2 of 2 items passed, 11 s
            pass commit_behind_loading_event: the command exited with 2 and printed 'FAIL commit-carry commit'
            pass counter_upper_half_down: the command exited with 2 and printed 'FAIL commit-carry carry'
    figures: ... rtl_simulation_s=9.174 lines_percent=99.934 branches_percent=99.302 mutants_percent=100 control_mutants_percent=95

The bench check runs the twelve runs of ``design.json``; coverage and
mutants run those and the two of the second bench. Lines and branches by the
design's bench alone stay at 99.8% and 99.1%, and its mutants at 30 of 30
and 19 of 20, the draw and the survivor of earlier runs (tb/README.rst,
Mutants).

``make commit-carry`` at commit 08f08f7, in the compiled simulator:

===========  =========  ====================================================
run          cycles     result
===========  =========  ====================================================
``commit``   7,107      BENCH PASS; each round's second event's first hit is
                        taken 31 or 32 cycles after the ``COMMIT`` write
                        ended
``carry``    74,420     BENCH PASS; ``PERF_BUSY0`` 187 then 66,916, tile 3
                        749 then 67,479, each within its cycle bounds
===========  =========  ====================================================

Both runs also passed in the four-state simulator, and ``commit`` on seeds 1
to 60 and ``carry`` on seeds 1 to 12 in the compiled one, on the same tree.

CI on a fresh clone of commit 08f08f7 with an empty home folder passed all
13 of its steps in 13 min 46 s, ``commit-carry`` and the function run with
``faults`` among them.

Full sign-off
-------------

signoff-20: ``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14
SIGNOFF_FLAGS=`` from a fresh clone of commit 08f08f7 with an empty build
folder (65 min), without ``--record``, so that the record check compares each
level's figures with release 1.2's in runs/signoff.csv:

::

    SIGNOFF PASS gcb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gcb_finder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS laredo_gcb: 31 passed; not applicable: frozen, antenna, rebuilt
    pass check-floorplan
    pass check-names
    pass mbist-mcp
    pass commit-carry
    pass scan-sim
    pass mbist-sim
    pass xcheck
    FAIL arrival
    pass check-targets
    pass flat-timing

The top's run includes ``faults`` (2 of 2, both printed their run's failure)
and ``record`` (19 of 19). Its gate-level simulation passed 24 of 24 items,
the twelve runs of the design's bench on both netlists; it does not run the
second bench. The figures equal release 1.2's: setup +54.0, +38.2 and +12.0
ps and hold +9.0, +10.2 and +8.0 ps for the tile, the finder and the top,
383.8 mW, drop 1.40% at the top, flat +1.9 / +5.0 ps. ``arrival`` fails as
the listed miss: at 550 cycles all 1000 seeds hold off a hit, in up to 576
cycles.
