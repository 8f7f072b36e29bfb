Integration notes
=================

Laredo-GCB is delivered as one hard block, ``laredo_gcb``, with its
partitions (``gcb_tile`` four times and ``gcb_finder``) already assembled
inside it. The chip places six copies, one per trigger sector. This page
lists what the chip must provide and what it receives. Ports and registers
are in the interface description (Laredo-GCB interface) and the function in
the specification (Laredo-GCB specification).

Views
-----

``make`` writes every view under ``build/``, and none of them is committed.
The top's own views come from its routed database, which does not exist yet
(the README lists what is open). The partitions' views, which the top reads,
are written today.

==============================  =================================================
view                            file
==============================  =================================================
netlist                         ``build/laredo_gcb/8_finish.v``
layout                          ``build/laredo_gcb/8_finish.gds``
abstract                        ``build/laredo_gcb/laredo_gcb.lef``
timing, slow, typical and fast  ``build/laredo_gcb/laredo_gcb_{ss,tt,ff}.lib``
parasitics                      ``build/laredo_gcb/8_finish.spef``
constraints                     ``constraints/laredo_gcb/{func,mbist,shift}.sdc``
==============================  =================================================

Each timing view is written in a session with only its own corner loaded,
from the constraints without ``set_driving_cell``, so the clock pin's driver
is not counted into every arc. The SRAMs have typical Liberty only, so every
figure that passes through them is an estimate.

Pins
----

Hits enter on the west edge and results leave on the east edge. The register
port and the test pins are on the south edge, the register port in its west
half. ``clk`` and ``rst_n`` enter on the south edge below the centre of the
tile block, where the core clock tree starts. Pins are on M6 on the west and
east edges and on M7 on the south edge.

Timing budgets
--------------

The budgets below are the outside share of each path, from the mean clock
arrival at the block's registers. The chip must meet them with its own
wiring and registers.

==================================  ============  =======================
ports                               clock         outside the block
==================================  ============  =======================
``hit_*``                           ``clk``       385 ps, both directions
``res_*``                           ``clk``       528 ps, both directions
``reg_*`` (not ``reg_clk``)         ``reg_clk``   8 ns (40% of 20 ns)
``scan_in``, ``scan_out`` in shift  ``scan_clk``  4 ns (40% of 10 ns)
==================================  ============  =======================

Port drivers are taken as BUFx2 and port loads as 4 fF. Every input goes
straight to a register and every output comes from one, so the chip sees no
combinational path through the block.

Flat timing
-----------

``make flat-timing`` times the block flat across both levels. The top's
netlist is read with the routed netlists of ``gcb_tile`` and ``gcb_finder``,
so that ``u_tile0`` to ``u_tile3`` and ``u_finder`` are their gates and not
their timing views. The partitions' extracted parasitics are read under every
instance, and the top's own under the top. The top's constraints of ``func``,
``mbist`` and ``shift`` apply, with each partition's own case analysis on its
port registers and its 10% derate on the SRAMs. Port budgets count from the
mean clock arrival at the top's own registers, as in the top's timing on the
views. Setup is timed at SS and hold at SS and FF, one corner a session. The
run writes the worst slack, the total negative slack and the ten worst paths
of each check into ``build/flat/``, with a table beside the top's timing on
the views and each partition's own.

The run fails on negative slack, on a file that is missing, on an instance of
a partition that is not linked to its netlist, and on any driver with a load
that has no parasitics. ``FLAT_STAGE`` names the top's stage (default
``8_finish``). Before the top is routed its parasitics are estimated from its
placement, and the report says so. Such a run is no sign-off result and ends
with an error even where every slack is met.

A run on the top's clock-tree database (``make flat-timing FLAT_STAGE=6_cts``
at commit baeabd9) has the top's parasitics estimated, so its figures are
estimates. Worst slack in ps:

================  ======  ===========  ============  =============  ============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   top on views  tile alone  finder alone
================  ======  ===========  ============  =============  ============  ==========  ============
setup SS, func    27.3    27.3         45.8          36.6           27.3          45.8        36.6
hold SS, func     24.8    24.8         39.3          42.5           24.8          39.3        42.5
hold FF, func     10.2    10.2         15.2          18.3           10.2          15.2        18.3
hold SS, shift    24.8    24.8         39.3          42.5           24.8
hold FF, shift    10.2    10.2         15.2          18.3           10.2
================  ======  ===========  ============  =============  ============  ==========  ============

``mbist`` gives the ``func`` figures. A column of a level counts the paths
that end at its registers. The flat figures equal the top's on the
partitions' views and each partition's own, because the views are written
with the partitions' clocks propagated and so hold their insertion delay.
An earlier run, on views written with ideal clocks, had hold failing by 29.5
ps at FF on paths into the partitions and by 127.5 ps in ``shift`` between the
register port's and the core's registers, which the flow did not repair in
that mode. Both causes are fixed in the flow (views with propagated clocks,
and ``shift`` among the top's repair modes).

The flow's extraction refuses the routed top while its layout has shorts, so
``make flat-timing`` at ``8_finish`` fails on the missing file. With
``FLAT_TOP_SPEF`` naming the sign-off command's extraction of the same layout
(commit 97ebb91, the top's layout of commit baeabd9), the run gives setup
-52.8 ps at SS from ``res_ready`` into the collector's output register, where
sign-off on the views reads -41 ps, and hold +25.1 ps at SS and +10.0 ps at FF
in every mode. The partitions' paths time as in the partitions alone.
``make signoff`` passes that file when the flow's own is missing.

In ``make signoff`` at commit c9a2b70 the same run on the sign-off command's
extraction of that build's top gave, in ps:

================  ======  ===========  ============  =============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   tile alone  finder alone
================  ======  ===========  ============  =============  ==========  ============
setup SS, func    -45.8   -45.8        45.8          36.6           45.8        36.6
hold SS, func     21.5    21.5         39.3          42.5           39.3        42.5
hold FF, func     9.7     9.7          15.2          18.3           15.2        18.3
hold FF, shift    10.4    10.4         15.2          18.3
================  ======  ===========  ============  =============  ==========  ============

Sign-off on the views reads -32 ps for the same setup miss from
``res_ready`` and +10.4 ps of hold. The run fails on the setup miss.

With the collector's skid register (commit e18e7a1), the run on the flow's own
extraction of the top of commit 3256bc4 (flow of commit dbca21d) passes, in
ps:

================  ======  ===========  ============  =============  ============  ==========  ============
check             flat    flat, top    flat, tiles   flat, finder   top on views  tile alone  finder alone
================  ======  ===========  ============  =============  ============  ==========  ============
setup SS, func    17.6    17.6         37.2          36.6           16.6          27.3        36.6
hold SS, func     25.0    25.0         43.5          42.5           25.0          38.2        42.5
hold FF, func     9.5     9.5          18.3          18.3           11.2          9.4         18.3
hold FF, shift    11.2    11.2         18.3          18.3           11.2
================  ======  ===========  ============  =============  ============  ==========  ============

The tile's own column reads its flow's figures, under which sign-off reads
+45.9 ps of setup and +13.2 ps of hold.

The run on the top of commit 90db6ea, whose ECO stage routed 12 detoured nets
again, gave the same figures in every column: the nets lie off the worst
paths.

Clocks and resets
-----------------

``clk`` must be 1.042 GHz or slower. ``reg_clk`` and ``scan_clk`` are
asynchronous to it. ``rst_n`` and ``reg_rst_n`` may be asserted and released
at any time. They are synchronized inside, and must stay low for at least 8
``clk`` and 4 ``reg_clk`` cycles, with the clock running. A core reset alone
loses the events in flight and leaves the register port working; a register
port reset alone leaves the event stream running.

Test
----

``test_mode`` high selects ``scan_clk`` for every register, holds both resets
off and must stay constant during a test. In shift, ``scan_en`` high shifts
64 chains from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flip-flop has
only an inverted output, so every chain inverts its data an odd or even number
of times, as the chain order report of the scan stage gives.

The memory test is started through the register port and runs at the core
clock, with pass, the failing macro and one signature per partition readable
afterwards. The chip should run it after each power-up and before data
taking.

Power
-----

The block's grid runs from M1 to M9. M8 and M9 carry the top-level straps,
2.0 um wide at 7.2 um for each net, and are fed from the chip's bump array
above the block: 10 x 5 bumps at 43.2 um with 16 um pads, VDD and VSS
alternating (the specification, Bump map). A pad must cover the M9 straps of
its net along its full height. The partitions have their power pins on M6 and
are joined by the top's M7 grid. The static IR-drop
budget is 3% per rail, 1% inside a partition and 2% at the top level.

Targets outside sign-off
------------------------

``make check-targets`` holds the finished layouts to the targets of the
specification that the sign-off command does not measure. It reads each
level's ``8_finish`` netlist and DEF, runs the floorplan check on them, and
takes the IR drop from the sign-off reports under the folders named by
``CHECK_REPORTS`` (default ``build/signoff``). A report counts only if one of
its inputs is the level's present layout. A figure that cannot be found
fails.

=============================  ==================================================
target                         measured on
=============================  ==================================================
SLVT share of each level       the level's netlist
placed cells of the chip       the netlists, each partition once for every copy
                               (reported against the estimate, no limit)
SRAM macros of the chip        the netlists
scan chains                    the floorplan check of each level: count, longest
                               chain, and no chain leaving its partition
starting utilization           the floorplan check of each partition
channels between partitions    the floorplan check of the top
static IR drop                 each level's sign-off report: its own share, and
                               each partition's drop added to the top's, per rail
=============================  ==================================================

``make check-targets-selftest`` runs the check on a copy of the tile's
sign-off report, on a copy whose drop figures are raised to 1.4%, and on a
folder without reports. It passes only if the tile's drop passes on the first
and fails on the other two.
