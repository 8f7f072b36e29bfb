Release 1.0 runs
================

The sign-off command ran with ``--release`` on every level at commit c6817a0
(the partitions at commit 3aad4b9, which differs from it only in the bench
notes), on the build of the clean ``make signoff`` at commit e59cacb
(runs/make_signoff_clean.rst). Between the two commits no input of a layout
stage changed: ``make handoff`` at c6817a0 rechecked the content stamps of
every stage of that build and ran none. The bench, the macro models and the
bench lists of the sign-off configuration did change, with the ``timing``
run and the memory-test trace (tb/README.rst, Mutants), so the function
checks of these runs are the release's own. Each run compared its figures
with ``runs/signoff.csv`` (check ``record``), and every other figure of the
clean run repeated: power 386.1 mW at the top, drop 1.71%, DRC with the same
160,867 stock markers in 177 windows not judged. The top's run took 133
minutes at 6 cores, most of them in DRC.

=====================  ================  ================  ======================
check                  ``gcb_tile``      ``gcb_finder``    ``laredo_gcb``
=====================  ================  ================  ======================
verdict                SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                       29 checks         29 checks         30 checks
setup, worst mode, SS  +45.9 ps          +41.2 ps          +28.5 ps
hold, worst mode, FF   +13.2 ps          +17.4 ps          +9.9 ps
mutants, all and       30 of 30,         29 of 30,         30 of 30,
control                17 of 20          19 of 20          19 of 20
bench, all runs        11.0 s            12.9 s            10.8 s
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
    SIGNOFF PASS gcb_tile: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

``gcb_finder``::

    figures: bench_event_interval_cycles=608
      bench_tile_edges_per_cycle=0.8424 bench_gather_latency_cycles=6
      bench_mbist_cycles=15423 synth_cells=19573 die_area_um2=7356.7
      core_area_um2=7188.3 cell_area_um2=3511.1 wire_length_um=1.0236e+05
      power_mw=30.561 period_ns=0.9596 setup_slack_ns=0.041186
      hold_slack_ns=0.017418 timed_endpoints=29056 exceptions=5
      excepted_endpoints=0
    SIGNOFF PASS gcb_finder: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

``laredo_gcb``::

    figures: bench_event_interval_cycles=608
      bench_tile_edges_per_cycle=0.8424 bench_gather_latency_cycles=6
      bench_mbist_cycles=15423 synth_cells=15968 die_area_um2=85594
      core_area_um2=82931 cell_area_um2=3913.7 wire_length_um=5.0252e+05
      power_mw=386.09 period_ns=0.9596 setup_slack_ns=0.028521
      hold_slack_ns=0.00992 timed_endpoints=33378 exceptions=17
      excepted_endpoints=312 max_delays_ns=0.9596
    SIGNOFF PASS laredo_gcb: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults


On the same build at commit c6817a0 the project's own runs gave:

======================  ======  ===============================================
run                     result  figures
======================  ======  ===============================================
``make handoff``        pass    14 views, read back in 13 checks
``handoff-selftest``    pass    six cases as expected, five damaged views fail
``scan-sim``            pass    64 of 64 chains in two and four states
``mbist-sim``           pass    15,423 cycles, macros 43 and 1 reported
``xcheck``              pass    no control output unknown after reset
``macro-map``           pass    the map rewritten from the build is the
                                committed one
``macro-map-sim``       pass    44 of 44 macros on the RTL
``macro-map-netsim``    pass    macros 3, 5, 16, 30 and 43 in two and four
                                states
======================  ======  ===============================================
