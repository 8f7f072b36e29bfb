Partition port budgets
======================

Every port of ``gcb_tile`` and ``gcb_finder`` is registered on the partition
side, and the top drives or takes each one from a register of its own or a
top-level port. A path between the two levels therefore has one register at
each end. Each partition is signed off alone against a budget that gives the
top 65% of the clock period and the partition 35%, and the top is signed off
on the partitions' timing views, which carry their real inside delays. This
page derives the budget from the constraints and sets the finished top's
paths beside it, so that it shows which side holds each share.

Budget
------

The budget is set by the interface constraints of each partition, which its
``func``, ``mbist`` and ``shift`` constraints read with their own clock. The
sign-off configuration of each partition states the same shares, driver and
load for every port.

=========================  =====================  ==================  =================================
item                       ``func``, ``mbist``    ``shift``           derivation
=========================  =====================  ==================  =================================
clock on the ``clk`` port  ``clk``, 959.6 ps      ``scan_clk``,       the mode's constraints
                                                  10,000 ps
outside share, setup       623.7 ps               6,500 ps            0.65 of the period, as the
                                                                      maximum input and output delay;
                                                                      the tile's feature write 0.69
                                                                      and ``beat_valid`` 0.77
inside share, setup        335.9 ps               3,500 ps            the rest, which holds the 30 ps
                                                                      setup uncertainty
outside minimum, hold      0 to 90 ps by group    the same            minimum input and output delay
                                                                      (Hold budgets of release 1.1)
hold uncertainty           8 ps                   8 ps
reference of the delays    mean clock arrival at  the same            sign-off's ``at_mean_arrival``
                           the partition's own                        on the clock-tree layout
                           registers
driver of every input      ``BUFx2_ASAP7_75t_R``  the same            left out of the timing views
load of every output       tile 40 fF,            the same
                           finder 4 fF
derates                    5% early and late,     the same
                           SRAM cells 10%
=========================  =====================  ==================  =================================

Every input but ``clk`` and ``scan_en`` takes the input delays, and every
output the output delays. ``scan_en`` has no budget, because every mode holds
it constant at the top (0 in ``func`` and ``mbist``, 1 in ``shift``). The
tile's outputs are budgeted for 40 fF, because the top routes them up to
250 um around the crossing of the channels, 37 fF at SS, where drivers sized
for 4 fF broke the slew limit.

The delays count from the mean clock arrival at the partition's own
registers, so the partition's insertion delay stays out of both shares. In
the partitions' own sign-off (signoff-10 and signoff-12, commit 3256bc4) that
mean is 164.1 ps at SS and 100.6 ps at FF in the tile, and 155.9 ps and
88.0 ps in the finder. In the top the tiles' clock pins are reached at 269.2
to 270.7 ps at SS and the finder's at 295.9 ps (midway between early and
late), so the tiles' mean register lies at 433 to 435 ps, beside the top's
own mean of 430.2 ps.

Port groups
-----------

A group is the set of ports of one message or signal and its unit at the top.

``gcb_tile``

=====================  ===================================================  ===  =======================
group                  ports                                                dir  unit at the top
=====================  ===================================================  ===  =======================
feature write          ``feat_valid``, ``feat_event``, ``feat_index``,      in   ``u_distributor``
                       ``feat_data``
node count             ``cnt_valid``, ``cnt_event``, ``cnt_nodes``,         in   ``u_distributor``
                       ``cnt_table``
weights                ``wt_valid``, ``wt_table``, ``wt_index``,            in   ``u_distributor``
                       ``wt_value``
neighbor list          ``list_valid``, ``list_beat``, ``list_event``,       in   list registers of the
                       ``list_index``, ``list_data``                             top, from ``u_finder``
edge credits           ``edge_credit``                                      in   ``u_xbar``
bank read              ``bank_valid``, ``bank_addr``                        in   ``u_xbar``
responses              ``resp_valid``, ``resp_tag``, ``resp_data``          in   ``u_xbar``
drain                  ``drain_valid``, ``drain_addr``, ``drained_valid``,  in   ``u_collector``
                       ``drained_event``
memory test control    ``mbist_en``, ``mbist_start``                        in   ``u_mbist_ctrl``
reset                  ``rst_n``                                            in   ``u_reset_pipe``
scan in                ``scan_in``                                          in   ``scan_in`` ports
edges                  ``edge_valid``, ``edge_bank``, ``edge_addr``,        out  ``u_xbar``
                       ``edge_tag``
bank data              ``bank_data``                                        out  ``u_xbar``
gather done            ``gather_done``, ``done_event``                      out  ``u_collector``
result beats           ``beat_valid``, ``beat_data``                        out  ``u_collector``
performance            ``perf_edge``, ``perf_busy``, ``perf_lat_valid``,    out  performance registers
                       ``perf_lat``                                              of the top
memory test result     ``mbist_done``, ``mbist_fail``, ``mbist_sig``        out  ``u_mbist_ctrl``
scan out               ``scan_out``                                         out  ``scan_out`` ports
=====================  ===================================================  ===  =======================

``gcb_finder``

=====================  ===================================================  ===  =======================
group                  ports                                                dir  unit at the top
=====================  ===================================================  ===  =======================
hits                   ``hit_valid``, ``hit_last``, ``hit_coord``           in   ``u_distributor``
memory test control    ``mbist_en``, ``mbist_start``                        in   ``u_mbist_ctrl``
reset                  ``rst_n``                                            in   ``u_reset_pipe``
scan in                ``scan_in``                                          in   ``scan_in`` ports
load credit            ``load_credit``                                      out  ``u_distributor``
neighbor list          ``list_valid``, ``list_tile``, ``list_beat``,        out  list registers of the
                       ``list_event``, ``list_index``, ``list_data``             top
memory test result     ``mbist_done``, ``mbist_fail``, ``mbist_sig``        out  ``u_mbist_ctrl``
scan out               ``scan_out``                                         out  ``scan_out`` ports
=====================  ===================================================  ===  =======================

Setup
-----

Each path between the levels splits into the top's side and the partition's
side at the partition pin, and the two sides and the slack add up to the
period less the 30 ps uncertainty (929.6 ps). For an input, the top's side
runs from the clock edge at the partition's mean register to the data
arriving at the pin. For an output, the partition's side runs from that edge
to the data leaving the pin. The tables give, for each group, the pin where
the top takes most of the period, the partition's side on that same pin and
that path's slack, then the group's worst slack at the top, and the group's
worst slack in the partition's own sign-off against its 35%. The last column
says whether each side stays within its share, or whether the partition's
unused time makes up for the top's overrun. Figures are in ps, at SS in
``func``, and ``mbist`` gives the same figures in every group.

``gcb_tile``

=====================  =======  =======  ======  ======  =======  =====================
group                  top      tile on  slack   worst   tile     share held by
                       (623.7)  the pin          slack   alone
=====================  =======  =======  ======  ======  =======  =====================
feature write          639.4    131.1    159.1   159.1   91.4     tile's spare
node count             509.4    176.3    243.9   243.9   120.8    each side
weights                577.6    141.0    211.0   211.0   119.7    each side
neighbor list          599.2    153.9    176.4   176.4   110.1    each side
edge credits           438.8    146.9    343.9   343.9   119.0    each side
bank read              461.9    148.7    319.0   296.1   121.7    each side
responses              541.8    102.0    285.8   254.7   110.3    each side
drain                  481.3    181.2    267.1   267.1   116.0    each side
memory test control    548.1    111.1    270.4   270.4   111.2    each side
reset                  364.6    158.4    406.6   381.0   128.9    each side
scan in                426.7    218.1    284.8   278.2   104.0    each side
edges                  423.7    184.1    321.7   321.7   76.7     each side
bank data              466.8    198.7    264.1   262.1   58.5     each side
gather done            337.5    173.7    418.4   418.4   98.1     each side
result beats           722.1    140.3    67.2    67.2    62.4     tile's spare
performance            361.5    202.0    366.1   366.1   75.7     each side
memory test result     506.8    205.3    217.5   217.5   67.1     each side
scan out               402.6    165.2    361.8   339.1   48.6     each side
=====================  =======  =======  ======  ======  =======  =====================

The top overruns its share in two groups. The feature bus reaches the east
tiles 639.4 ps after their mean clock edge (``u_tile3/feat_data[4]``), 15.7 ps
over, and ``beat_valid`` of ``u_tile0`` selects the collector's merge of 192
bits, which takes 722.1 ps, 98.4 ps over. On both pins the tile's side
finishes early (131.1 and 140.3 ps of its 305.9 ps), so the paths hold with
159.1 and 67.2 ps. A tile layout that used its whole share on these pins would
miss at the top by as much as the top's overrun.

``gcb_finder``

=====================  =======  =======  ======  ======  =======  =====================
group                  top      finder   slack   worst   finder   share held by
                       (623.7)  on the           slack   alone
                                pin
=====================  =======  =======  ======  ======  =======  =====================
hits                   246.8    195.8    486.9   486.9   115.5    each side
memory test control    272.9    181.2    475.4   475.4   118.4    each side
reset                  170.5    188.6    570.4   570.4   121.1    each side
scan in                244.8    222.8    462.0   462.0   125.1    each side
load credit            150.8    140.8    638.0   638.0   164.1    each side
neighbor list          206.7    129.0    593.9   571.2   139.8    each side
memory test result     385.2    195.1    349.3   349.3   104.9    each side
scan out               273.5    120.1    536.0   536.0   134.8    each side
=====================  =======  =======  ======  ======  =======  =====================

In ``shift`` every group holds with a wide margin. The top takes at most
724.6 ps of its 6,500 ps on the tile's functional groups and 4,338.3 ps on its
scan inputs, of which the top's own scan port budget takes 4,000 ps. The worst
slack at the top on a partition pin is 5,409.5 ps in the tile and 5,593.4 ps
in the finder, both on scan inputs.

Hold
----

The partitions assume that the top's side adds nothing, so that an input may
change at the partition's mean clock edge and an output need hold only until
then. The top's side in fact always adds a register's clock-to-output delay
and a wire. The tables give the least time that the top's side adds beyond the
budget's zero on any pin of the group, in any mode, at SS or FF, then the
group's worst hold slack at the top at FF, the group's worst hold slack in the
partition's own sign-off at FF, and, for inputs, the hold buffers on the
group's paths inside the partition and how many of them a minimum input
delay at the measured value would make unneeded (see Cost of the zero
minimum). Figures are in ps.

``gcb_tile``

=====================  ========  =======  =======  =======  ========
group                  top adds  top      tile     hold     unneeded
                       (0)       slack    alone    buffers
=====================  ========  =======  =======  =======  ========
feature write          42.4      81.4     13.8     243      204
node count             27.9      75.8     21.5     40       20
weights                68.0      109.9    19.4     46       46
neighbor list          52.6      98.0     19.2     267      261
edge credits           79.4      126.6    20.7     13       13
bank read              72.1      113.0    20.5     29       29
responses              66.9      110.3    13.2     490      490
drain                  108.6     163.6    21.3     40       40
memory test control    45.8      85.3     17.3     7        6
reset                  36.0      82.4     21.5     3        2
scan in                17.2      33.7     21.6     42       11
edges                  44.0      75.9     62.4
bank data              74.9      110.4    74.8
gather done            57.3      74.5     64.3
result beats           20.5      52.8     63.6
performance            6.2       49.5     67.7
memory test result     33.9      57.9     72.2
scan out               29.3      69.1     61.9
total                                              1,220    1,122
=====================  ========  =======  =======  =======  ========

``gcb_finder``

=====================  ========  =======  =======  =======  ========
group                  top adds  top      finder   hold     unneeded
                       (0)       slack    alone    buffers
=====================  ========  =======  =======  =======  ========
hits                   11.5      69.9     19.3     93       24
memory test control    39.7      98.7     23.3     5        5
reset                  27.3      91.9     26.6     4        2
scan in                20.4      53.3     22.3     49       22
load credit            61.2      73.5     47.0
neighbor list          14.0      32.5     47.6
memory test result     47.7      60.1     42.3
scan out               48.4      62.2     41.8
total                                              151      53
=====================  ========  =======  =======  =======  ========

The top's side holds the zero minimum in every group, at 6.2 ps or more. The
least figures are at FF except the tile's performance group, whose least is
6.2 ps at SS in ``shift``.

Cost of the zero minimum
~~~~~~~~~~~~~~~~~~~~~~~~

With an input allowed to change at the partition's mean clock edge, a port
register sits behind hold buffers, because the path from the pin to its
register is only a wire. Of the 2,003 hold buffers in the tile, 1,220 lie on
input-port paths: 706 ``BUFx2`` and 514 ``BUFx4``, about 104 um2 or 3.3% of
the tile's standard-cell area, and 4,880 cells in the four copies. Of the 563
in the finder, 151 do: 87 ``BUFx2`` and 64 ``BUFx4``, about 13 um2.

If the minimum input delay of each group were the least that the top adds
(table above, per corner) and the hold repair kept its routed margin of
20 ps, about 1,122 of the tile's 1,220 and 53 of the finder's 151 would be
unneeded. This is an estimate from the delays of the buffers on each port's
shortest path at SS and at FF against the port's hold slack, not a rebuilt
layout.

Hold budgets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gives every partition port a minimum
outside delay in place of 0. Each is the least that the top adds on any pin
of the group in release 1.0, taken over two measurements, less a margin of
15 ps and rounded down to 5 ps: the table above (the top on the partitions'
views, every mode, SS and FF) and flat timing of the finished chip at FF
with the early derate and the 8 ps hold uncertainty, in ``func`` and
``shift``. The margin holds 10 ps for the top's own change with the new
outline and 5 ps for hold inside a block reading worse flat than alone. A
group whose least is under 15 ps keeps 0. The delays count from the
partition's mean clock arrival, as the setup budget does. The constraints
set 0 for every port and raise the groups, so a port that no group names
keeps 0.

The flat figures are measured from the first cell inside the partition for
inputs and from the last cell inside for outputs, so they include the short
wire inside. For outputs the two measurements disagree where the top's
capture registers are clocked late against the partition's mean (the tile's
result beats and performance outputs, the finder's lists): flat timing then
reads a negative least, which the top holds with its own buffers.

``gcb_tile``

=====================  =====  ======  ======  ======
group                  dir    views   flat    budget
=====================  =====  ======  ======  ======
drain                  in     108.6   113.9   90
bank read              in     72.1    73.8    55
edge credits           in     79.4    79.0    60
responses              in     66.9    73.6    50
weights                in     68.0    64.4    45
neighbor list          in     52.6    51.7    35
memory test control    in     45.8    47.3    30
feature write          in     42.4    40.1    25
reset                  in     36.0    38.0    20
node count             in     27.9    28.3    10
scan in                in     17.2    15.0    0
bank data              out    74.9    44.6    25
gather done            out    57.3    38.8    20
edges                  out    44.0    30.9    15
memory test result     out    33.9    17.6    0
scan out               out    29.3    11.4    0
result beats           out    20.5    -2.9    0
performance            out    6.2     -11.6   0
=====================  =====  ======  ======  ======

``gcb_finder``

=====================  =====  ======  ======  ======
group                  dir    views   flat    budget
=====================  =====  ======  ======  ======
memory test control    in     39.7    53.2    20
reset                  in     27.3    41.3    10
scan in                in     20.4    33.5    5
hits                   in     11.5    23.3    0
load credit            out    61.2    22.6    5
memory test result     out    47.7    10.1    0
scan out               out    48.4    12.9    0
neighbor list          out    14.0    -26.3   0
=====================  =====  ======  ======  ======

The sign-off configuration of each partition bounds every port by the
largest of these budgets and narrows each group to its own.

Setup shares of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two tile groups on which the top overran its 65% in release 1.0 take a
share of their own in release 1.1, and the tile is closed against the rest:
the feature write 69% outside (662.1 ps against the top's 639.4 ps) and
``beat_valid`` 77% (738.9 ps against 722.1 ps). The tile's side of
``beat_valid`` was 140.3 ps of the 190.7 ps that its 23% leaves after the
uncertainty, and of the feature write 131.1 ps of 267.5 ps.

Loads and drivers
-----------------

The tile's outputs see at most 39.9 fF of the top's wire and pins at SS
(``bank_data``), within their 40 fF. The finder's outputs are budgeted for
4 fF, but 42 of its 125 outputs carry more at the top, up to 10.2 fF on
``mbist_sig``, 9.1 fF on ``mbist_fail`` and 6.9 fF on ``scan_out``. The
finder's own sign-off does not see these loads, and the top's sign-off times
them on the finder's view and meets every limit. Inputs are driven at the top
by cells from ``INVx1`` to ``BUFx16f``, against the ``BUFx2`` of the budget.
The ``INVx1`` drivers (48 pins of the four tiles and 23 of the finder) mostly
invert the output of a top register next to them. The slowest edge at a
partition pin is 278.1 ps, at ``u_tile2/resp_data[119]``, against the
sign-off's limit of 314.9 ps at SS.

Source of the figures
---------------------

The top's figures come from the top's finished layout of route-8 (commit
90db6ea), which signoff-14 signed off, timed on the partitions' Liberty views
and on signoff-14's own extraction of that layout (the same extraction at
every corner), with the top's constraints of each mode, one mode and corner
a session of the router's timer. For every partition pin the session takes
the worst path through it. A partition's mean clock edge is the arrival at
its clock pin, midway between early and late, plus its own mean insertion
delay from its sign-off, given under Budget. At the 1,668 partition input
pins, which signoff-14 reports as endpoints, the session's setup slack lies
within 5.1 ps of signoff-14's (median 0.1 ps) and its hold slack within
0.5 ps. Its worst setup slack of the whole top is 23.1 ps against
signoff-14's 28.5 ps, on the same crossbar path.

The partitions' own figures come from their sign-off runs on the layouts of
commit 3256bc4 (signoff-10 for the tile, signoff-12 for the finder), and the
hold buffers from those layouts' finished netlists. A hold buffer is a cell
whose name the router's hold repair gave (``hold`` and a number), counted on
the shortest path from each input port to its first register in a timer
session on the partition's finished layout with its sign-off extraction, at
SS and at FF. Following the netlist from each port through buffers gives the
same 1,220 in the tile, and 143 of the finder's 151: the other 8 sit behind
the AND gate of the synchronous reset ahead of the port registers of
``hit_valid``, ``mbist_en`` and ``mbist_start``.

No port path passes through an SRAM, so none of these figures rests on the
SRAMs' typical-only views. The estimate of unneeded hold buffers was not
checked by a layout built with the changed budget.
