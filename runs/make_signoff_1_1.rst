Clean sign-off run of release 1.1
==================================

``make signoff SIGNOFF_JOBS=7 SIGNOFF_TOP_JOBS=14`` ran on a fresh clone of
commit 7266cd3 with an empty build folder (signoff-17). It built every level
from its RTL to GDS, ran the sign-off command with ``--record`` on each, the
partitions side by side and the top after them, and the project's own checks
beside and after them. It started at 19:35 and ended at 21:25. Its layouts'
DEF files are byte for byte those of signoff-16 at commit 1a988dc; only the
GDS's via cell names differ. The earlier runs of the same build are in
runs/compact_outline.rst.

The last lines of each report:

``gcb_tile``::

    figures: bench_event_interval_cycles=608 bench_tile_edges_per_cycle=0.8424
    bench_gather_latency_cycles=6 bench_mbist_cycles=15423 synth_cells=16929
    die_area_um2=10376 core_area_um2=10173 cell_area_um2=3042.4
    wire_length_um=1.738e+05 power_mw=84.827 period_ns=0.9596
    setup_slack_ns=0.054508 hold_slack_ns=0.006546 timed_endpoints=28139
    exceptions=5 excepted_endpoints=0
    SIGNOFF PASS gcb_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``gcb_finder``::

    figures: bench_event_interval_cycles=608 bench_tile_edges_per_cycle=0.8424
    bench_gather_latency_cycles=6 bench_mbist_cycles=15423 synth_cells=19573
    die_area_um2=7356.7 core_area_um2=7188.3 cell_area_um2=3485.1
    wire_length_um=1.0235e+05 power_mw=30.543 period_ns=0.9596
    setup_slack_ns=0.056901 hold_slack_ns=0.008247 timed_endpoints=29056
    exceptions=5 excepted_endpoints=0
    SIGNOFF PASS gcb_finder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``laredo_gcb``::

    figures: bench_event_interval_cycles=608 bench_tile_edges_per_cycle=0.8424
    bench_gather_latency_cycles=6 bench_mbist_cycles=15423 synth_cells=15818
    die_area_um2=71892 core_area_um2=69453 cell_area_um2=3750.9
    wire_length_um=4.5546e+05 power_mw=384.61 period_ns=0.9596
    setup_slack_ns=0.022696 hold_slack_ns=0.00788 timed_endpoints=33378
    exceptions=17 excepted_endpoints=312 max_delays_ns=0.9596
    SIGNOFF PASS laredo_gcb: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Release 1.0 (signoff-15, commit e59cacb) against release 1.1 (signoff-17):

=============================  ===========  ===========
figure                         release 1.0  release 1.1
=============================  ===========  ===========
``gcb_tile`` die (um2)         10,387       10,376
``gcb_tile`` setup, SS (ps)    +45.9        +54.5
``gcb_tile`` hold, FF (ps)     +13.2        +6.5
``gcb_tile`` power, TT (mW)    85.0         84.8
``gcb_tile`` drop (%)          0.58         0.58
``gcb_finder`` die (um2)       7,357        7,357
``gcb_finder`` setup, SS (ps)  +41.2        +56.9
``gcb_finder`` hold, FF (ps)   +17.4        +8.2
``gcb_finder`` power, TT (mW)  30.6         30.5
``gcb_finder`` drop (%)        0.85         0.85
``laredo_gcb`` die (um2)       85,594       71,892
``laredo_gcb`` setup, SS (ps)  +28.5        +22.7
``laredo_gcb`` hold, FF (ps)   +9.9         +7.9
``laredo_gcb`` power, TT (mW)  386.1        384.6
``laredo_gcb`` drop (%)        1.71         1.58
=============================  ===========  ===========

==========================================  ===========  ===========
figure                                      release 1.0  release 1.1
==========================================  ===========  ===========
placed cells, chip (tile, finder, top)      132,273      125,206
                                            (21,471,     (20,311,
                                            21,424,      21,099,
                                            24,965)      22,863)
hold buffers, chip (tile, finder, top)      12,417       3,905
                                            (2,003,      (615, 200,
                                            563, 3,842)  1,245)
top's global route, gcell edges over        18           0
capacity after repair
flat timing, setup SS and hold FF (ps)      +17.6, +9.5  +21.2, +6.3
==========================================  ===========  ===========

Placed cells by origin are in the plan (Size). The project's own checks all
passed but ``arrival``, which fails as before with 123 stall cycles at a
window of 550 cycles, so ``make signoff`` ended with that one failure::

    pass check-floorplan
    pass scan-sim
    pass mbist-sim
    pass xcheck
    FAIL arrival
    pass check-targets
    pass flat-timing
    signoff failed: arrival

The sign-off command's ``--release`` runs, ``make handoff`` and CI were not
run on this commit.
