Partition port budgets
======================

Every port of ``gcb_tile`` and ``gcb_finder`` is registered on the partition
side, and the top drives or takes each one from a register of its own or a
top-level port. The one exception is the tiles' responses, which the
crossbar's multiplexer selects from the tiles' bank data. A path between the
two levels therefore has one register at each end. Each partition is signed
off alone against a budget that gives the top 65% of the clock period and the
partition 35%, with two tile groups on shares of their own and a minimum
outside delay for each group. The top is signed off on the partitions' timing
views, which carry their real inside delays. This page derives the budget
from the constraints and sets the finished top's paths beside it, so that it
shows which side holds each share.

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
the partitions' own sign-off that mean is 173.1 ps at SS and 107.2 ps at FF
in the tile, and 151.1 ps and 85.9 ps in the finder. In the top the tiles'
clock pins are reached at 265.9 to 267.7 ps at SS and the finder's at
308.0 ps (midway between early and late), so the tiles' mean register lies at
439.0 to 440.8 ps, beside the top's own mean of 439.5 ps.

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
the top comes closest to its share, the top's share and side on that pin, the
partition's side on that same pin and that path's slack, then the group's
worst slack at the top, and the group's worst slack in the partition's own
sign-off against its share. The last column says whether each side stays
within its share, or whether the partition's unused time makes up for the
top's overrun. The result beats take two rows, because ``beat_valid`` has a
share of its own. Figures are in ps, at SS in ``func``, and ``mbist`` gives
the same figures in every group.

``gcb_tile``

==========================  =====  ======  =======  ======  ======  =======  =============
group                       share  top     tile on  slack   worst   tile     share held by
                                           the pin          slack   alone
==========================  =====  ======  =======  ======  ======  =======  =============
feature write               662.1  613.5   111.8    204.3   204.3   86.2     each side
node count                  623.7  550.5   141.1    237.9   237.9   138.6    each side
weights                     623.7  650.9   81.8     196.9   196.9   156.3    tile's spare
neighbor list               623.7  607.6   117.9    204.0   204.0   155.2    each side
edge credits                623.7  468.2   104.1    357.3   357.3   198.6    each side
bank read                   623.7  571.2   70.9     287.5   287.5   155.2    each side
responses                   623.7  587.0   83.9     258.7   258.7   180.5    each side
drain                       623.7  477.2   79.9     372.5   372.5   207.3    each side
memory test control         623.7  477.1   74.8     377.7   377.7   181.8    each side
reset                       623.7  358.2   99.1     472.3   472.3   204.5    each side
scan in                     623.7  447.4   239.6    242.6   242.6   79.9     each side
edges                       623.7  364.4   189.3    375.9   375.9   94.4     each side
bank data                   623.7  456.9   214.0    258.7   258.7   67.5     each side
gather done                 623.7  315.3   170.6    443.8   443.8   95.9     each side
result beats, beat_valid    738.9  577.2   124.5    227.9   227.9   76.6     each side
result beats, beat_data     623.7  504.7   179.7    245.2   245.2   72.0     each side
performance                 623.7  363.2   166.3    400.2   400.2   105.3    each side
memory test result          623.7  442.0   177.9    309.7   296.7   85.1     each side
scan out                    623.7  417.7   170.4    341.5   341.5   78.7     each side
==========================  =====  ======  =======  ======  ======  =======  =============

The top overruns its share in one group. The weights reach
``u_tile1/wt_value[5]`` 650.9 ps after the tile's mean clock edge, 27.2 ps
over, and three more pins of ``u_tile1`` and ``u_tile3`` (``wt_index[2]``
among them) are over by less. On the worst pin the tile's side finishes early
(81.8 ps of its 305.9 ps), so the path holds with 196.9 ps. A tile layout that
used its whole share on these pins would miss at the top by as much as the
top's overrun.

The two groups on shares of their own stay within them. The feature write
takes 613.5 ps of its 662.1 ps, and ``beat_valid`` 577.2 ps of its 738.9 ps,
with the tile's side on that pin at 124.5 ps of the 190.7 ps that its 23%
leaves after the uncertainty. In every other group the top keeps 16.1 ps or
more of its share (the neighbor list), and on every pin the tile's side keeps
55.4 ps or more of its own (the scan inputs).

The responses and the bank data are one path, from a tile's ``bank_data``
through the crossbar's multiplexer to a tile's ``resp_data``, so the top's
side of the responses holds the sending tile's side of its bank data. Of the
587.0 ps on ``u_tile1/resp_data[125]``, 214.0 ps are the tile's own side of
``bank_data[125]`` and 373.0 ps the crossbar.

``gcb_finder``

=====================  =======  =======  ======  ======  =======  =====================
group                  top      finder   slack   worst   finder   share held by
                       (623.7)  on the           slack   alone
                                pin
=====================  =======  =======  ======  ======  =======  =====================
hits                   217.2    98.4     614.0   576.9   121.8    each side
memory test control    173.9    119.2    636.5   636.5   175.0    each side
reset                  178.8    152.5    598.3   598.3   149.8    each side
scan in                248.6    175.5    505.6   495.6   156.6    each side
load credit            139.9    145.4    644.3   644.3   163.2    each side
neighbor list          179.6    176.4    573.7   573.7   139.2    each side
memory test result     548.9    179.1    201.6   201.6   111.7    each side
scan out               230.8    169.1    529.7   529.7   156.4    each side
=====================  =======  =======  ======  ======  =======  =====================

The top keeps 74.8 ps or more of its share in the finder (the memory test
result), and the finder's side 89.1 ps or more of its own on every pin.

In ``shift`` every group holds with a wide margin. The top takes at most
648.4 ps of its 6,500 ps on the tile's functional groups (the weights) and
4,343.9 ps on its scan inputs, of which the top's own scan port budget takes
4,000 ps. The worst slack at the top on a partition pin is 5,389.0 ps in the
tile and 5,642.0 ps in the finder, both on scan inputs.

Hold
----

The partitions assume that the top's side adds at least the group's minimum
outside delay (Hold budgets of release 1.1), so that an input may change that
long after the partition's mean clock edge and an output need hold only until
that long before it. The top's side adds a register's clock-to-output delay
and a wire. The tables give each group's budget, then the least time that the
top's side adds beyond it on any pin of the group, in any mode, at SS or FF,
which is negative where the top adds less than the budget. They then give the
group's worst hold slack at the top at FF, the group's worst hold slack in
the partition's own sign-off at FF, and, for inputs, the hold buffers on the
group's paths inside the partition. Figures are in ps.

``gcb_tile``

=====================  ======  ========  =======  =======  =======
group                  budget  top adds  top      tile     hold
                               beyond    slack    alone    buffers
=====================  ======  ========  =======  =======  =======
feature write          25      15.6      62.8     13.5     230
node count             10      30.4      71.2     14.9     14
weights                45      33.8      100.0    32.6     0
neighbor list          35      2.0       56.7     22.6     141
edge credits           60      37.0      118.9    43.7     0
bank read              55      55.0      128.4    47.7     0
responses              50      8.8       70.1     26.9     0
drain                  90      28.8      136.6    70.5     0
memory test control    30      2.6       44.8     21.0     1
reset                  20      15.3      48.9     10.8     0
scan in                0       11.9      37.0     14.0     30
edges                  15      -10.4     47.2     80.3
bank data              25      12.4      70.1     97.8
gather done            20      42.9      95.1     83.4
result beats           0       11.2      27.5     46.4
performance            0       42.1      68.2     60.3
memory test result     0       34.7      50.5     64.1
scan out               0       34.5      55.8     65.6
total                                                      416
=====================  ======  ========  =======  =======  =======

``gcb_finder``

=====================  ======  ========  =======  =======  =======
group                  budget  top adds  top      finder   hold
                               beyond    slack    alone    buffers
=====================  ======  ========  =======  =======  =======
hits                   0       19.0      69.6     8.2      59
memory test control    20      11.5      64.2     15.5     1
reset                  10      26.2      87.0     25.1     2
scan in                5       8.1       29.8     11.0     24
load credit            5       39.9      58.0     52.4
neighbor list          0       -0.6      16.1     44.3
memory test result     0       57.7      72.5     43.0
scan out               0       58.1      68.3     40.6
total                                                      86
=====================  ======  ========  =======  =======  =======

The top's side holds the budget in every group but two. On
``u_tile0/edge_tag[3]`` the top adds 4.6 ps at SS in ``shift`` and 7.1 ps in
``func`` against the edges' 15 ps, so it falls 10.4 ps short, and two more
edge pins of ``u_tile0`` fall short by up to 1.4 ps in ``shift``. At FF the
group holds its budget with 1.0 ps. On the finder's ``list_data[10]`` the top
adds -0.6 ps at FF in ``shift`` against 0, and three more list pins fall short
by less than 0.5 ps. The top's own hold slack on these two pins is 88.2 ps and
21.1 ps, so the finished chip holds, but a partition layout that used its
whole hold budget there would miss at the top by as much as the shortfall.
Every other group holds its budget with 2.0 ps or more (the tile's neighbor
list). The least figures are at FF except the tile's edges and result beats,
whose least is at SS in ``shift``.

Hold buffers saved by the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the zero minimum of release 1.0 (commit c6817a0), an input was allowed to
change at the partition's mean clock edge, so the port registers sat behind
hold buffers, because the path from the pin to its register is only a wire.
The budgets of release 1.1 let most of them go.

==============================  ===========  ===========
item                            release 1.0  release 1.1
==============================  ===========  ===========
hold buffers in the tile        2,003        615
on the tile's input paths       1,220        416
their area                      104 um2      37.7 um2
hold buffers in the finder      563          200
on the finder's input paths     151          86
their area                      13 um2       8.0 um2
==============================  ===========  ===========

In the tile the weights, edge credits, bank read, responses, drain and reset
lost every hold buffer on their input paths, 621 in release 1.0. The feature
write keeps 230 of its 243, the neighbor list 141 of 267 and the scan inputs,
whose budget stays 0, 30 of 42. The node count keeps 14 of 40 and the memory
test control 1 of 7. In the four copies the input paths carry 1,664 hold
buffers against release 1.0's 4,880. In the finder the hits, whose budget
stays 0, keep 59 of 93 and the scan inputs 24 of 49.

The hold buffers away from the ports fell as well, from 783 to 199 in the
tile and from 412 to 114 in the finder. The budgets do not account for these,
because release 1.1 also repairs the partitions for hold to 10 ps on the
global routes.

Hold budgets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 gives every partition port a minimum outside delay in place of
0. Each is the least that the top adds on any pin of the group in release 1.0
(commit c6817a0), taken over two measurements, less a margin of 15 ps and
rounded down to 5 ps: the top on the partitions' views (every mode, SS and
FF, as in the Hold tables) and flat timing of the finished chip at FF with
the early derate and the 8 ps hold uncertainty, in ``func`` and ``shift``.
The margin holds 10 ps for the top's own change with the new outline and 5 ps
for hold inside a block reading worse flat than alone. A group whose least is
under 15 ps keeps 0. The delays count from the partition's mean clock
arrival, as the setup budget does. The constraints set 0 for every port and
raise the groups, so a port that no group names keeps 0.

The flat figures are measured from the first cell inside the partition for
inputs and from the last cell inside for outputs, so they include the short
wire inside. In release 1.0 the two measurements disagree for outputs where
the top's capture registers are clocked late against the partition's mean
(the tile's result beats and performance outputs, the finder's lists), and
flat timing then reads a negative least, which the top holds with its own
buffers. The last column gives the least that the top adds in release 1.1,
measured on the views as in the Hold tables.

``gcb_tile``

=====================  =====  ======  ======  ======  ======
group                  dir    1.0     1.0     budget  1.1
                              views   flat
=====================  =====  ======  ======  ======  ======
drain                  in     108.6   113.9   90      118.8
bank read              in     72.1    73.8    55      110.0
edge credits           in     79.4    79.0    60      97.0
responses              in     66.9    73.6    50      58.8
weights                in     68.0    64.4    45      78.8
neighbor list          in     52.6    51.7    35      37.0
memory test control    in     45.8    47.3    30      32.6
feature write          in     42.4    40.1    25      40.6
reset                  in     36.0    38.0    20      35.3
node count             in     27.9    28.3    10      40.4
scan in                in     17.2    15.0    0       11.9
bank data              out    74.9    44.6    25      37.4
gather done            out    57.3    38.8    20      62.9
edges                  out    44.0    30.9    15      4.6
memory test result     out    33.9    17.6    0       34.7
scan out               out    29.3    11.4    0       34.5
result beats           out    20.5    -2.9    0       11.2
performance            out    6.2     -11.6   0       42.1
=====================  =====  ======  ======  ======  ======

``gcb_finder``

=====================  =====  ======  ======  ======  ======
group                  dir    1.0     1.0     budget  1.1
                              views   flat
=====================  =====  ======  ======  ======  ======
memory test control    in     39.7    53.2    20      31.5
reset                  in     27.3    41.3    10      36.2
scan in                in     20.4    33.5    5       13.1
hits                   in     11.5    23.3    0       19.0
load credit            out    61.2    22.6    5       44.9
memory test result     out    47.7    10.1    0       57.7
scan out               out    48.4    12.9    0       58.1
neighbor list          out    14.0    -26.3   0       -0.6
=====================  =====  ======  ======  ======  ======

The sign-off configuration of each partition bounds every port by the
largest of these budgets and narrows each group to its own.

Setup shares of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two tile groups on which the top overran its 65% in release 1.0 (commit
c6817a0) take a share of their own in release 1.1, and the tile is closed
against the rest: the feature write 69% outside (662.1 ps against the top's
639.4 ps in release 1.0) and ``beat_valid`` 77% (738.9 ps against 722.1 ps).
That leaves the tile 267.5 ps on the feature write and 190.7 ps on
``beat_valid`` after the uncertainty, where release 1.0's tile took 131.1 ps
and 140.3 ps. In release 1.1 the top takes 613.5 ps and 577.2 ps of these
shares and the tile 111.8 ps and 124.5 ps on the same pins (Setup).

Loads and drivers
-----------------

The tile's outputs see at most 36.4 fF of the top's wire and pins at SS
(``u_tile3/edge_bank[1]``), within their 40 fF. The finder's outputs are
budgeted for 4 fF, but 34 of its 125 outputs carry more at the top, up to
10.9 fF on ``mbist_sig``, 7.8 fF on ``scan_out``, 6.7 fF on ``mbist_done``
and 5.1 fF on ``mbist_fail``. The finder's own sign-off does not see these
loads, and the top's sign-off times them on the finder's view and meets
every slew and capacitance limit. Inputs are driven at the top by cells from
``INVx1`` to ``BUFx16f``, and 310 of the tiles' ``resp_data`` pins by the
crossbar's ``AO221`` multiplexers, against the ``BUFx2`` of the budget. The
``INVx1`` drivers take 11 pins of the four tiles and 24 of the finder. The
slowest edge at a partition pin is 266.1 ps, at ``u_tile0/resp_data[108]``,
against the view's limit of 318.1 ps on that pin at SS, and the least spare
is 47.6 ps, at ``u_tile0/bank_addr[0]`` (257.1 ps against 304.7 ps).

Source of the figures
---------------------

The figures come from the clean sign-off run signoff-16 at commit 1a988dc,
whose layouts signoff-17 at commit 7266cd3 rebuilt with the same DEF files.
The top's figures come from the top's finished layout of that run, timed on
the partitions' Liberty views of the same run and on signoff-16's own
extraction of the top (``SS.spef`` at SS and ``FF.spef`` at FF, which hold
the same extraction), with the top's constraints of each mode, one mode and
corner a session of the router's timer. For every partition pin the session
takes the worst path through it. A partition's mean clock edge is the arrival
at its clock pin, midway between early and late, plus its own mean insertion
delay from its sign-off, given under Budget. At the 1,668 partition input
pins, which signoff-16 reports as endpoints, the session's setup slack lies
within 3.2 ps of signoff-16's (median 0.1 ps) and its hold slack within
2.3 ps, and within 8.1 ps at SS in ``shift``. Its worst setup slack of the
whole top is 22.4 ps against signoff-16's 22.7 ps, and its worst hold slack
at FF 5.6 ps against 7.9 ps.

The partitions' own figures come from their sign-off in the same run, and
the hold buffers from their finished layouts. A hold buffer is a cell whose
name the router's hold repair gave (``hold`` and a number), counted on the
shortest path from each input port to its first register in a timer session
on the partition's finished layout with its sign-off extraction, at SS and at
FF, which give the same counts. Following the netlist from each port through
buffers gives the same 416 in the tile, and 83 of the finder's 86: the other
3 sit behind the AND gate of the synchronous reset ahead of the port
registers of ``hit_valid`` and ``mbist_en``. Release 1.0's counts were taken
in the same way.

No port path passes through an SRAM, so none of these figures rests on the
SRAMs' typical-only views.
