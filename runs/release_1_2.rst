Release 1.2: memory-test enable, crossing name and arrival seeds
================================================================

Release 1.1 left three places weaker than the specification or than the
documents said. Each was mended with a check that fails before the mend, and
the design was laid out and signed off again.

The memory-test enable
----------------------

The memory test runs in functional operation at the core clock, and
``mbist_en`` switches in operation: the top's ``part_mbist_en`` registers
rise one cycle after ``gcb_mbist_ctrl`` raises ``mbist_en``, each
partition's ``mbist_en_q`` a cycle later, and the collar takes its start two
cycles after that. At the end ``mbist_en`` falls two cycles into the
8-cycle closing reset. The ``func`` and ``mbist`` constraints of every level
held the output of these registers by case analysis (1 in ``func``, 0 in
``mbist``), and the partitions' timing views and flat timing applied the
same case, so no mode timed the top's one-cycle path into ``mbist_en_q`` nor
the fanout of ``mbist_en_q``: the select of the test multiplexer on every
macro input, the collars, the hold of gather and accumulate and the finder's
run.

A session of the router on the finished layouts of the first run below
(signoff-18), reading the constraints of commit 2b7bffd and those of the
mend side by side, counted the paths from the enable's registers:

::

    PROBE gcb_tile old constraints, max: 0 paths from the enable registers
    PROBE gcb_tile old constraints, min: 0 paths from the enable registers
    PROBE gcb_tile new constraints, max: 1 paths from the enable registers, worst slack 582.2 ps
    PROBE gcb_tile new constraints, min: 1 paths from the enable registers, worst slack 101.9 ps
    PROBE laredo_gcb old constraints, max: 0 paths from the enable registers
    PROBE laredo_gcb old constraints, min: 0 paths from the enable registers
    PROBE laredo_gcb new constraints, max: 1 paths from the enable registers, worst slack 487.5 ps
    PROBE laredo_gcb new constraints, min: 1 paths from the enable registers, worst slack 58.5 ps

The mend (commit 0206f77) drops the case analysis on the enable's
registers. The path from ``part_mbist_en`` to ``mbist_en_q`` is timed as the
one-cycle path it is. The fanout of ``mbist_en_q`` is a multicycle path of
two cycles for setup and one for hold, and ``mbist`` takes the ``func``
constraints. Flat timing applies each partition's multicycle paths under
every instance and refuses any other exception in a partition's constraints
that it does not apply. Every stage's report and flat timing give the worst
slack of the enable's paths, and flat timing fails where any level times
none. The scan chains no longer avoid ending on the enable's registers, and
the tile's ECO no longer lifts their case before it picks the drivers to
swap, as nothing holds them.

Flat timing on the same layout and netlists, with the six ``func`` and
``mbist`` files of commit 2b7bffd in place of the mend's, finds none of the
enable's paths and fails (the columns of the levels alone read their
reports of the mend):

::

    check     mode   flat_from_top flat_gcb_tile flat_gcb_finder  top_on_views  gcb_tile  gcb_finder
    setup SS  func               -             -             -         487.5     582.2       977.1
    hold FF   func               -             -             -          22.4      40.9        24.0
    FLAT TIMING FAIL: no figures for enable func_fast hold, enable func_slow hold, enable func_slow setup,
    enable mbist_fast hold, enable mbist_slow hold, enable mbist_slow setup, see the sessions' logs

``make mbist-mcp`` (commit 29bec64) is the assertion for the multicycle
path. Two copies of the top run events, a memory test of every group, a
test of groups 1 and 3, and more events. In the second copy every change of
each partition's ``mbist_en_q`` reaches its fanout one clock late. The bench
compares the ports, every enabled macro port and every register read in
every cycle:

::

    note: u_finder.mbist_en_q rose at cycle 3169, its fanout sees it at cycle 3171
    note: u_finder.mbist_en_q fell at cycle 18586, its fanout sees it at cycle 18588
    note: full test: MBIST_CYCLES 15423 in both copies
    note: 260484 macro port accesses compared in 31892 cycles
    BENCH PASS

Seen two clocks late, as a multicycle path of three would allow, the
finder's collar misses its start, and the selftest fails as it must:

::

    BENCH FAIL u_finder.u_hit_store0 differs: A enable 1 write 1 address 0 data 0000000000000000, B 0 1 0
    0000000000000000 (cycle 3173, 4 cycles after mbist_en_q of u_finder u_tile0 u_tile1 u_tile2 u_tile3
    changed at cycle 3169)

The finder has no spare cycle. A tile's collar starts a cycle later, since
the controller spends a launch cycle on group 0 first.

The crossing name
-----------------

The register acknowledge crossing of the top's sign-off configuration was
gated by ``u_port_reset_sync.second*``, an instance that never existed. The
register port's reset synchronizer is ``u_register_reset_sync``. ``make
check-names`` matches every name of the crossings against the synthesized
netlist. On the configuration of commit 2b7bffd:

::

    FAIL crossing 4 gated_by u_port_reset_sync.second* matches nothing in build/laredo_gcb/1_synth.v
    FAIL 9 of 10 crossing names found in build/laredo_gcb/1_synth.v

and on the mend, ``pass: 10 of 10 crossing names found``.

The arrival window
------------------

The documents gave 511 cycles as the largest window that holds, measured
with the bench's default seed alone. ``make arrival-sweep`` runs the
``arrival`` test over windows of 300 to 550 cycles in steps of 10, each on
seeds 1 to 1000, and writes every run to runs/arrival_seeds.csv. Each seed
gives its own weight table, hits and features.

======  =============  ============  ==========
window  seeds holding  most stall    first such
        off a hit      cycles        seed
======  =============  ============  ==========
260     0              0
270     0              0
280     0              0
290     0              0
300     0              0
310     0              0
320     0              0
330     1              12            631
340     0              0
350     1              10            631
360     1              42            631
370     1              17            631
380     3              41            119
390     2              83            119
400     8              46            119
410     12             101           69
420     22             173           18
430     38             109           18
440     56             191           9
450     99             289           9
460     147            207           9
470     229            305           9
480     355            409           2
490     523            327           2
500     700            425           2
510     864            529           1
520     956            447           1
530     998            545           1
540     1000           585           1
550     1000           576           1
======  =============  ============  ==========

Every run either passed or held off a hit; none failed otherwise. Windows
up to 320 cycles held on every seed. Seed 631 holds off a hit at 330 cycles
and from 350 to 370 but not at 340, so the windows do not fail in order, and
the figure given is the largest window up to which every window tried held,
320 cycles. The default seed of the bench's earlier figure is not among
these seeds. ``make arrival`` now runs seeds 1 to 1000 at 550 cycles, and
``make arrival-held`` at 320. The clean run (signoff-19) gave, at 550:

::

    window 550: 1000 of 1000 seeds held off an offered hit (up to 576 cycles, first seed 1)
    FAIL arrival, window 550, seeds 1 to 1000

On the runs of the first ``make arrival-sweep`` (windows from 300), the
windows from 260 to 290 were run by the same script and bench on the same
seeds and their rows set ahead of the others, as the wider sweep writes
them.

Runs
----

The mend changes the constraints that synthesis and every layout stage
read, so every level was laid out again. A build of commit 0206f77 in a
fresh worktree with an empty build folder (signoff-18) ran every layout
stage in about 12 minutes, and its sign-off runs, without ``--record``,
failed only the ``record`` check, whose exception counts had changed, and
the top's check of the levels, which reads the partitions' verdicts. The
clean ``make signoff`` of commit 3dfe66a from a fresh clone (signoff-19)
gave DEF files equal to signoff-18's byte for byte at every level, and
SIGNOFF PASS at every level with ``--record``. Its own checks passed but
``arrival``.

==============================  =========================  =========================
figure                          release 1.1 (signoff-17)   release 1.2 (signoff-19)
==============================  =========================  =========================
setup at SS, tile, finder, top  +54.5, +56.9, +22.7 ps     +54.0, +38.2, +12.0 ps
hold at FF, tile, finder, top   +6.5, +8.2, +7.9 ps        +9.0, +10.2, +8.0 ps
flat setup, flat hold at FF     +21.2, +6.3 ps             +1.9, +5.0 ps
enable paths, flat, setup SS    not timed                  +487.4 (top), +582.2
                                                           (tiles), +977.1 ps
                                                           (finder)
enable paths, flat, hold FF     not timed                  +22.4, +40.9, +24.0 ps
exceptions, tile, finder, top   5, 5, 17                   4, 4, 12
synthesized cells, finder       19,573                     20,008
hold buffers, chip              3,905                      3,579
placed cells                    125,206                    124,468
power at TT                     384.6 mW                   383.8 mW
IR drop, top                    1.58%                      1.40%
top global route after repair   no edge over               2 edges one track over
==============================  =========================  =========================

The end of the clean run's log:

::

    SIGNOFF PASS gcb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcb_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS laredo_gcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass check-floorplan
    pass check-names
    pass mbist-mcp
    pass scan-sim
    pass mbist-sim
    pass xcheck
    FAIL arrival
    pass check-targets
    pass flat-timing
    signoff failed: arrival

The worst setup paths are not the enable's. The top's runs from
``u_xbar.count[24]`` to ``u_xbar.bank_addr[22]``, which the flow's
extraction reads at +1.9 ps and sign-off at +12.0 ps, and the finder's lies
in a distance unit (``g_unit[4].u_unit.difference[1]`` to
``distance_second[16]``), whose synthesis changed with the constraints. The
enable's paths have a setup slack of 487 ps or more: the fanout of
``mbist_en_q`` reaches the tile's feature-bank macro 1,431.8 ps after the
clock edge at the root, longer than one period, so the multicycle path is
needed and not only allowed.

The top's repaired global route ends with two gcell edges of the hub channel
one track over capacity, where release 1.1's layout ended with none. The
flow lets up to 300 such edges through to detailed routing at the top, and
detailed routing closed with no marker. The target of no overflow is listed
in ``signoff/pending`` again; no change was tried for it.

