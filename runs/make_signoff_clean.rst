Clean sign-off run
==================

``make -j2 signoff`` ran on a fresh clone of commit e59cacb with an empty
build folder (signoff-15). It built every level from its RTL to GDS, ran the
sign-off command with ``--record`` on each, the partitions side by side and
the top after them, and the project's own checks beside and after them. It
started at 08:41 and ended at 11:54. The build took 29 minutes, the
partitions' sign-off runs 47 and 50 minutes side by side, and the top's 114
minutes, most of them in DRC.

Every layout, netlist, extraction and view of the build is byte for byte
that of the earlier runs at commit 90db6ea (route-8, signoff-14 and the
partitions' signoff-10 and signoff-12), so the figures repeat theirs.

A first start of the same target at commit af46706 was stopped once its top
was built: the top's synthesis had run before the partitions' timing views
existed, because the Makefile took them by a test for their presence when it
was read. The top was then synthesized on bare black boxes (15,986 cells
against 15,968) and its layout differed from the signed-off one. The top's
synthesis now waits for the views (commit e59cacb), and the second start
reproduced the top's synthesis exactly.

Sign-off
--------

=====================  ================  ================  ======================
check                  ``gcb_tile``      ``gcb_finder``    ``laredo_gcb``
=====================  ================  ================  ======================
verdict                SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                       28 checks         28 checks         29 checks
setup, worst mode, SS  +45.9 ps          +41.2 ps          +28.5 ps
hold, worst mode, FF   +13.2 ps          +17.4 ps          +9.9 ps
power at TT            85.0 mW           30.6 mW           386.1 mW with the
                                                           partitions
static IR drop         0.58%             0.85%             1.71%
DRC                    pass (19,257      pass (13,180      pass (160,867 stock
                       stock markers     stock markers     markers in 177
                       not judged)       not judged)       windows not judged)
mutants, all and       29 of 30,         29 of 30,         27 of 30,
control                17 of 20          19 of 20          16 of 20
bench, all runs        32.0 s            27.6 s            30.9 s
=====================  ================  ================  ======================

The last lines of each report:

``gcb_tile``::

    figures: bench_event_interval_cycles=608
      bench_tile_edges_per_cycle=0.8424 bench_gather_latency_cycles=6
      bench_mbist_cycles=15423 synth_cells=16964 die_area_um2=10387
      core_area_um2=10188 cell_area_um2=3137.8 wire_length_um=1.8535e+05
      power_mw=85.037 period_ns=0.9596 setup_slack_ns=0.045922
      hold_slack_ns=0.013221 timed_endpoints=28139 exceptions=5
      excepted_endpoints=0
    SIGNOFF PASS gcb_tile: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

``gcb_finder``::

    figures: bench_event_interval_cycles=608
      bench_tile_edges_per_cycle=0.8424 bench_gather_latency_cycles=6
      bench_mbist_cycles=15423 synth_cells=19573 die_area_um2=7356.7
      core_area_um2=7188.3 cell_area_um2=3511.1 wire_length_um=1.0236e+05
      power_mw=30.561 period_ns=0.9596 setup_slack_ns=0.041186
      hold_slack_ns=0.017418 timed_endpoints=29056 exceptions=5
      excepted_endpoints=0
    SIGNOFF PASS gcb_finder: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

``laredo_gcb``::

    figures: bench_event_interval_cycles=608
      bench_tile_edges_per_cycle=0.8424 bench_gather_latency_cycles=6
      bench_mbist_cycles=15423 synth_cells=15968 die_area_um2=85594
      core_area_um2=82931 cell_area_um2=3913.7 wire_length_um=5.0252e+05
      power_mw=386.09 period_ns=0.9596 setup_slack_ns=0.028521
      hold_slack_ns=0.00992 timed_endpoints=33378 exceptions=17
      excepted_endpoints=312 max_delays_ns=0.9596
    SIGNOFF PASS laredo_gcb: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record


Own checks
----------

================  ======  =====================================================
check             result  figures
================  ======  =====================================================
check-floorplan   pass    24 checks on the three placed levels
scan-sim          pass    64 of 64 chains in two and four states, the broken
                          chain 35 alone fails
mbist-sim         pass    15,423 cycles, macros 43 and 1 reported with their
                          index, flag and signature
xcheck            pass    no control output unknown after reset; the run
                          without reset fails
arrival           fail    123 stall cycles at a window of 550 cycles
                          (runs/arrival_window.rst)
check-targets     pass    19 targets; drop summed with the tile 2.28%, with
                          the finder 2.51%
flat-timing       pass    setup +17.6 ps at SS, hold +9.5 ps at FF, on the
                          flow's own extraction
================  ======  =====================================================

``make signoff`` therefore exits with an error on ``arrival`` alone, a
listed miss. The bench of that commit is the one before the ``timing`` run
and the memory-test trace, so its mutant figures are those of the earlier
bench. The release runs (README, Release 1.0) have the new bench.
