Integration notes
=================

Laredo-GCB is delivered as one hard block, ``laredo_gcb``, with its five
partitions (``gcb_tile`` four times and ``gcb_finder``) assembled inside it.
The trigger processor places six copies, one per sector. The die is
379.296 x 189.54 um. Ports and registers are described in the interface
description (Laredo-GCB interface), the function in the specification
(Laredo-GCB specification), and the budgets between the top and its
partitions in Partition port budgets.

The die, the pins and the bumps on this page are those of release 1.1
(commit 7266cd3). The other figures are those of release 1.0 (commit
c6817a0), from the top's finished layout of route-8 at commit 90db6ea, which
signoff-14 signed off, and from the partitions' layouts signed off at commit
3256bc4 (signoff-10 for the tile, signoff-12 for the finder), unless a row
says otherwise; release 1.1's own are in its run record
(runs/make_signoff_1_1.rst) and in Partition port budgets.

Views
-----

``make handoff`` writes the views under ``build/handoff/`` from the finished
layouts and reads each back in a fresh timer session. None of them is
committed.

==================  ====================================  ===========================================
view                file under ``build/handoff/``         written from
==================  ====================================  ===========================================
merged GDS          ``laredo_gcb.gds``                    a copy of the top's finished GDS, which
                                                          holds the kit's cells and the partitions'
                                                          own GDS
LEF abstract        ``laredo_gcb.lef``                    the top's finished database, every layer
                                                          from M1 to M9 blocked but for a gap at each
                                                          signal pin, and the M9 supply pins open
Liberty, SS, TT,    ``laredo_gcb_ss.lib``,                the top's finished database and extraction
FF                  ``laredo_gcb_tt.lib``,                on the partitions' views of the same
                    ``laredo_gcb_ff.lib``                 corner, with the ``func`` constraints
                                                          without ``set_driving_cell``, one corner a
                                                          session
hierarchical        ``laredo_gcb.v``, ``gcb_tile.v``,     copies of each level's finished netlist,
netlist             ``gcb_finder.v``                      the top instantiating ``gcb_tile`` and
                                                          ``gcb_finder`` by module name
SPEF                ``laredo_gcb.spef``,                  copies of the flow's extraction of each
                    ``gcb_tile.spef``,                    level's finished layout
                    ``gcb_finder.spef``
SDC per mode        ``laredo_gcb_func.sdc``,              the timer's own ``write_sdc`` after reading
                    ``laredo_gcb_mbist.sdc``,             the top's constraints of the mode on the
                    ``laredo_gcb_shift.sdc``              extracted layout at SS
read-back report    ``readback.txt``                      the read-back of every view above
==================  ====================================  ===========================================

The kit has one set of extraction rules, which serves every timing corner, so
each level has one SPEF. The Liberty views hold the clocks propagated, so
that they carry the insertion delay, and time ``func`` only: they have no
``scan_clk`` arcs, and the two exceptions between ``clk`` and ``reg_clk`` are
left out of them, which makes those arcs slightly pessimistic. Every port
delay in the SDC files is a plain number with ``-reference_pin`` on one of
the top's registers, so the files read with the block's netlist and without
the sign-off command. The kit's SRAM macros have no layout, and the merged
GDS holds the 44 instances as empty cells.

The read-back fails if a view is missing, if the netlist does not link with
the partitions' and the kit's cells, if a net with a load has no parasitics
(13 outputs of the top that drive nothing have none, and pass), if a port
delay is not a number or an SDC names an unknown object, if the GDS does not
hold the netlist's partitions and macros, or if the LEF, the three Liberty
views and the netlist differ in a pin's name or direction. ``make
handoff-selftest`` damages a copy of five views in turn and passes only if
the read-back fails on each.

Pins
----

Signal pins are on M6 on the west and east edges and on M7 on the south edge,
0.032 um wide and about 0.07 um deep. The north edge has none. Positions are
pin centres in um from the die's lower-left corner, along y on the west and
east edges and along x on the south edge, from the top's finished DEF.

=====  =====  ============================================  =====  =================
edge   layer  ports                                         pins   position (um)
=====  =====  ============================================  =====  =================
west   M6     ``hit_ready``                                 1      74.064
west   M6     ``hit_valid``                                 1      74.320
west   M6     ``hit_last``                                  1      74.576
west   M6     ``hit_data[151:0]``                           152    78.544 to 97.872
east   M6     ``res_data[191:0]``                           192    74.704 to 114.512
east   M6     ``res_last``, ``res_ready``, ``res_valid``    3      91.472 to 91.728
south  M7     ``scan_in``, ``scan_out`` bits 0 to 10        22     12.496 to 274.128
south  M7     ``scan_in``, ``scan_out`` bits 52 to 63       24     30.416 to 113.360
south  M7     ``scan_en``                                   1      30.544
south  M7     ``reg_write``, ``reg_wdata[31:0]``,           76     103.248 to 111.440
              ``reg_addr[7:0]``, ``reg_rdata[31:0]``,
              ``reg_rst_n``, ``reg_req``, ``reg_ack``
south  M7     ``scan_in[11]``, ``scan_out[11]``             2      102.608 to 113.872
south  M7     ``reg_clk``                                   1      112.336
south  M7     ``scan_clk``                                  1      113.232
south  M7     ``test_mode``                                 1      113.488
south  M7     ``scan_in``, ``scan_out`` bits 12 to 21 and   40     127.952 to 240.720
              32 to 41
south  M7     ``clk``                                       1      250.896
south  M7     ``rst_n``                                     1      252.176
south  M7     ``scan_in``, ``scan_out`` bits 22 to 31 and   40     261.072 to 373.840
              42 to 51
=====  =====  ============================================  =====  =================

The scan pins of each partition lie below it. Bits 12 to 21 and 32 to 41 are
below the west column of tiles, bits 22 to 31 and 42 to 51 below the east
column, and bits 52 to 63 below the top's west region, south of the finder.

Timing at the ports
-------------------

The budgets give the share of each path outside the block, counted from the
mean clock arrival at the block's registers (Clocks and resets). The chip must
meet them with its own wiring and registers. Every input but ``res_ready``
goes to a register with at most a synchronous-reset gate ahead of it,
``res_ready`` selects the next value of the result port's registers, and every
output comes from a register, so no path crosses the block. Port drivers are
taken as ``BUFx2_ASAP7_75t_R`` and port loads as 4 fF. The minimum outside
delay is 0 for every port, so the chip may change an input at the block's
mean clock arrival, and the block keeps each output until then. The slack columns
are signoff-14's worst, setup at SS and hold at FF in any mode.

==============================  ==============  ===========  ==========  ==========  =========
ports                           clock           modes        outside     setup       hold
                                                             (setup)     slack (ps)  slack (ps)
==============================  ==============  ===========  ==========  ==========  =========
``hit_valid``, ``hit_last``,    ``clk``         func, mbist  385 ps      230.8       9.9
``hit_data``
``hit_ready``                   ``clk``         func, mbist  385 ps      276.5       98.9
``res_ready``                   ``clk``         func, mbist  528 ps      37.5        39.0
``res_valid``, ``res_last``,    ``clk``         func, mbist  528 ps      100.7       79.3
``res_data``
``reg_req``, ``reg_write``,     ``reg_clk``     func, mbist  8 ns        11,785.5    18.2
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``      ``reg_clk``     func, mbist  8 ns        11,496.8    166.2
``scan_in``, ``scan_out`` but   ``clk``         func, mbist  96 ps       283.1       13.7
bit 11
``scan_in[11]``,                ``reg_clk``     func, mbist  2 ns
``scan_out[11]``
``scan_in``, ``scan_out``       ``scan_clk``    shift        4 ns        5,425.7     18.5
every other signal port         ``scan_clk``    shift        4 ns        5,523.7     14.7
``rst_n``, ``reg_rst_n``        none            func, mbist  959.6 ps    769.5
                                                             to the
                                                             register
==============================  ==============  ===========  ==========  ==========  =========

The scan slack in ``func`` and ``mbist`` covers bit 11 as well. The tightest
ports are ``res_ready`` for setup, whose path ends at the result registers
behind their select, and ``hit_data`` for hold, at 9.9 ps on ``hit_data[66]``.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the block flat across both levels, with the routed
netlists and extracted parasitics of ``gcb_tile`` and ``gcb_finder`` under
every instance in place of their views. The top's constraints of each mode
apply, with each partition's own multicycle paths from the register of
``mbist_en`` and its 10% derate on the SRAMs, and port budgets count from the
mean clock arrival at the top's own registers, as in the top's timing on the
views. Setup is timed at SS and hold at SS and FF, one corner a session. The
run fails on negative slack, on a missing file, on a partition instance that
is not linked to its netlist, and on a loaded driver without parasitics. It
also lists the worst slack of the paths from the registers of ``mbist_en``
(``part_mbist_en`` into the partitions, and ``mbist_en_q`` in each), flat
and at every level alone, and fails where any of them times none. Where
the flow's extraction of the top is missing, ``make signoff`` gives it the
sign-off command's extraction instead (``FLAT_TOP_SPEF``). Before the top is
routed, its parasitics are estimated from its placement, and such a run ends
with an error even where every slack is met.

On release 1.2's layout (signoff-19, commit 3dfe66a) with the flow's own
extraction the run passes. ``mbist`` has the ``func`` constraints and gives
the ``func`` figures. Worst slack in ps:

================  ======  ========  ===========  =============  ============  ==========  ============
check             flat    flat,     flat, at     flat, at       top on views  tile alone  finder alone
                          at top    the tiles    the finder
================  ======  ========  ===========  =============  ============  ==========  ============
setup SS, func    1.9     1.9       47.6         32.8           1.9           40.8        32.8
setup SS, shift   774.3   774.3     5,358.5      5,634.4        774.3
hold SS, func     22.4    22.4      29.0         25.5           22.4          12.5        25.5
hold SS, shift    22.4    22.4      29.0         25.5           22.4
hold FF, func     5.0     5.0       9.0          10.2           5.0           9.0         10.3
hold FF, shift    5.0     5.0       9.0          10.2           5.0
================  ======  ========  ===========  =============  ============  ==========  ============

The paths from the registers of ``mbist_en``, worst slack in ps in ``func``:

================  ===========  =============  =============  ============  ==========  ============
check             flat, into   flat, tiles'   flat,          top on views  tile alone  finder alone
                  partitions   fanout         finder's
                                              fanout
================  ===========  =============  =============  ============  ==========  ============
setup SS          487.4        582.2          977.1          487.5         582.2       977.1
hold SS           58.5         101.9          67.1           58.5          101.9       67.1
hold FF           22.4         40.9           24.0           22.4          40.9        24.0
================  ===========  =============  =============  ============  ==========  ============

The columns of the top on the views and of each level alone read the flow's
own reports. On the same layout the sign-off command reads setup and hold of
+54.0 and +9.0 ps in the tile, +38.2 and +10.2 ps in the finder and +12.0 and
+8.0 ps at the top.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Every path between ``clk``
and ``reg_clk`` passes a two-flip-flop synchronizer or carries data held
stable across one, and ``scan_clk`` runs alone. The table gives each clock's
mean arrival at the top's own registers in signoff-14. The partitions'
registers are balanced to the same mean (433 to 435 ps at SS in the tiles,
Partition port budgets).

============  ==========  ==================================  ===============================
clock         period      registers                           mean arrival, SS / TT / FF (ps)
============  ==========  ==================================  ===============================
``clk``       0.9596 ns   every core register and the 44      430.2 / 329.3 / 272.4
              at least    SRAMs, in ``func`` and ``mbist``
``reg_clk``   20 ns       the register port's 79 ``reg_clk``  139.4 / 102.9 / 82.6
                          registers
``scan_clk``  10 ns       every register, in ``shift``        399.4 / 300.8 / 245.8
============  ==========  ==================================  ===============================

Both resets are active low, may be asserted and released at any time, and are
synchronized inside by two flip-flops in their own domain. Each must be held
for its minimum length with its clock running. ``test_mode`` high holds both
inactive. The bench's ``resets`` run applies each alone and both together at
these lengths, and passed in signoff-14.

=============  ==================  ===================================================
reset          minimum length      effect
=============  ==================  ===================================================
``rst_n``      8 ``clk`` cycles    takes effect 4 cycles after it falls. ``hit_ready``
                                   and ``res_valid`` are low until 4 cycles after it
                                   rises, and ``hit_ready`` rises within 8. Events in
                                   flight are lost. The register port keeps working,
                                   and a request pending at the end is taken after it.
``reg_rst_n``  4 ``reg_clk``       ``reg_ack`` and ``reg_rdata`` are low from the third
               cycles and 5        ``reg_clk`` edge after it falls. The event stream
               ``clk`` cycles      keeps running, and a request that the core had
                                   taken completes without its acknowledge.
=============  ==================  ===================================================

Test
----

The memory test runs in functional operation (``test_mode`` and ``scan_en``
low) at the core clock, started and read through the register port
(Laredo-GCB interface, Registers). The chip should run it after each power-up
and before data taking.

1. Write ``MBIST_GROUPS`` if fewer than all five groups are to run (reset
   value 0x1F), then write 1 to ``CONTROL.MBIST_START``.
2. The block closes ``hit_ready`` at the next event boundary, finishes the
   events it holds and runs the groups in turn. The full test took 15,423
   ``clk`` cycles in signoff-14's bench.
3. Read ``STATUS`` until ``MBIST_DONE`` is 1, then ``MBIST_PASS``,
   ``MBIST_FAIL`` (lowest failing macro, 63 for none), ``MBIST_FAIL_LO`` and
   ``MBIST_FAIL_HI``, ``MBIST_SIG0`` to ``MBIST_SIG4`` and ``MBIST_CYCLES``.
   The fault-free signatures are 0x11762F11 for group 0 and 0x9983F49E for
   groups 1 to 4.
4. The block then stands as after a core reset, but the registers keep their
   values and the weight table is 0 until the next ``COMMIT``.

Scan uses ``test_mode`` high, which puts ``scan_clk`` on the root
multiplexer of both clock trees and holds both resets off, and ``scan_en``
high, which shifts 64 chains from ``scan_in[i]`` to ``scan_out[i]``. The kit's
scan flip-flop has only an inverted output, so a chain of odd length returns
its data inverted.

=============  ================  ===========================================
bits           owner             flip-flops per chain
=============  ================  ===========================================
0 to 10        top, ``clk``      409 or 410
11             top, ``reg_clk``  79
12 to 51       ``u_tile0`` to    408 or 409, ten chains a tile from bit
               ``u_tile3``       ``12 + 10*t``
52 to 63       ``u_finder``      392 or 393
=============  ================  ===========================================

``make scan-sim`` shifted every chain of the assembled finished netlist with
the lengths and polarities above and passed on the build of route-8.

A test session runs in this order:

1. Both resets at their minimum lengths with all clocks running and
   ``test_mode`` low.
2. The memory test, and every status and signature read out, since the status
   registers are on the scan chains.
3. Stop ``clk``, ``reg_clk`` and ``scan_clk`` low, raise ``test_mode`` and
   ``scan_en``, then shift on ``scan_clk``.
4. Stop the clocks again, lower ``test_mode``, restart them and apply both
   resets before functional use.

``test_mode`` and ``scan_en`` are held constant in every timed mode, and the
clock multiplexers are plain multiplexers, so both change only while the
clocks are stopped. Only the shift is timed, and a capture cycle with
``scan_en`` low in test mode is not.

Power and bumps
---------------

The block has one supply net pair, ``VDD`` and ``VSS``. The top's grid runs
M7 over everything and M8 and M9 straps 2.0 um wide at 7.2 um for each net,
and joins the partitions' M6 supply pins. It is fed from the chip's bump
array above the block (Laredo-GCB specification, Bump map).

==================  ==========================================================
item                value
==================  ==========================================================
bumps               11 x 5 at 36.0 um in x and y, 28 ``VDD`` and 27 ``VSS``,
                    alternating along every row and column
pad                 16 um square, touching only the M9 straps of its own net
                    that lie wholly under it
first bump          ``VDD`` at (9.648, 22.770) um
power, TT           386.1 mW in the workload run (signoff-14), of which
                    85.0 mW in each tile (signoff-10), 30.6 mW in the finder
                    (signoff-12) and 15.4 mW in the top's own cells
==================  ==========================================================

The static IR-drop limit of 3% per rail is shared as 1% inside a partition
and 2% at the top, since the two add. The sign-off takes the feed points of
each bump as ideal sources, and 1.5 mW for each two-port and 2.0 mW for each
single-port macro.

==================  ======  =======  =======  ==========================
level               share   VDD      VSS      run
==================  ======  =======  =======  ==========================
``gcb_tile``        1%      0.572%   0.582%   signoff-10, commit 3256bc4
``gcb_finder``      1%      0.803%   0.846%   signoff-12, commit 3256bc4
``laredo_gcb``      2%      1.710%   1.456%   signoff-14, commit 90db6ea
tile and top        3%      2.282%   2.038%   sum
finder and top      3%      2.513%   2.302%   sum
==================  ======  =======  =======  ==========================

The top's worst drops lie in the hub channel between the tile rows, at
(232.1, 107.7) um on ``VDD`` and (277.9, 99.9) um on ``VSS``.

Known limits
------------

Hit arrival window
  The block holds one event per 624 cycles only while each event's hits arrive
  within a window shorter than the 550 cycles of the specification. Over seeds
  1 to 1000 of the bench's ``arrival`` run, each with its own weights, hits
  and features, every window tried from 260 to 320 cycles held on every seed
  (``make arrival-held`` runs 320). At 330 cycles one seed (631) holds off a
  hit in 12 cycles, 340 holds again, and from 350 cycles up at least one seed
  does. With hits spread over 550 cycles ``hit_ready`` holds off an offered
  hit on 1000 of the 1000 seeds, in up to 576 cycles of eight events (``make
  arrival``, runs/arrival_seeds.csv). No hit is lost, and slower arrival is
  met with backpressure. The miss is pending.

SRAM views
  The kit's SRAMs have typical Liberty only. Every figure that passes through
  them, at any corner, is an estimate that carries a derate of 10% on their
  cell delays, and their power is taken as 1.5 or 2.0 mW each. No path
  between the block's ports and its registers passes through an SRAM.

Routing headroom at the crossing
  The top's global route after repair is over capacity on 18 gcell edges at
  the crossing of the channels, 15 of them in the gcell columns of the M5
  strap pair east of the crossing (route-8, commit 90db6ea). Detailed routing
  closes there without a marker, but an ECO near the centre of the tile block
  has little room. The miss is pending.

Targets outside sign-off
------------------------

``make check-targets`` holds the finished layouts and the sign-off reports
under ``CHECK_REPORTS`` (default ``build/signoff``) to the targets that the
sign-off command does not measure: SLVT share of each level, placed cells and
SRAM macros of the chip, scan chains, starting utilization, channel widths,
and each level's IR drop with the partitions' drop added to the top's per
rail. A report counts only if one of its inputs is the level's present
layout, and a figure that cannot be found fails. ``make
check-targets-selftest`` runs the check on copies of the tile's report, as
found and with its drop raised to 1.4%, and on a folder without reports, and
passes only if the first passes and the other two fail. On the reports of
signoff-10, signoff-12 and signoff-14 the check passed on 19 targets.
