Second full sign-off of the top level
=====================================

The top's flow of commit e353dc5 routed with no marker
(runs/route_top_fourth.rst). The partitions were rebuilt byte for byte by the
same flow, so their sign-off runs of this build (runs/runs.csv, signoff-7,
SIGNOFF PASS) stand, and the top's run read them for its check of the levels.
The steps of ``make signoff`` were run by hand in this order, because the
partitions' runs were already done: the bump map from the finished DEF
(``scripts/bump_map.py``), the sign-off command on the top with ``-j 10``,
then ``make check-targets`` and ``make flat-timing``. The simulations of the
assembled netlist and the floorplan check ran beside it on the same netlists.

A first attempt at this run was stopped. A make of the top's placement
picture, started without ``VIEW_STAGE``, rewrote the routed partitions' views
from their placement while the run was reading them, and its timing then saw
a tile clock pin of 2.3 pF (``slew/func/SS: u_tile0/clk 11.66 ns``). The
views are now written from the routed partition whenever it exists (commit
4fd931b), the top's placement was rebuilt identically (the tree stage's input
hash matched), and the run was started again on fresh views.

==============================  ==============================  ==============================
check                           first full run (c9a2b70)        this run (2650616)
==============================  ==============================  ==============================
routing                         2,738 violations                pass
lvs                             241 shorts                      pass
drc                             487 markers in 177 windows      pass (159,590 markers in 17 rules that stock blocks also break, not judged)
ir, VDD and VSS                 13.86% and 17.88%               1.39% and 1.46%
setup at SS, func and mbist     -32 ps at 5 endpoints           -26.3 ps at 46 endpoints
hold                            met (+10.4 ps)                  met
slew at SS                      45 pins, worst 602 ps           70 pins, worst 613 ps
port buffers                    reg_rst_n, scan_out[43]         scan_out[43]
==============================  ==============================  ==============================

The setup misses run from ``res_ready`` (input delay 528 ps) to the
collector's queue count and result registers, as before. The slew misses lie
on the long nets between the tiles' request outputs (``edge_addr``,
``edge_bank``) and the crossbar's queues in the west region, and on repair
buffers in the hub channel. Both would be the ECO stage's work, but on this
layout its repair (165 buffers, 101 resized cells) left 6,820 routing markers
and was dropped. ``scan_out[43]`` still meets logic without a port buffer.

The run ended ``SIGNOFF OPEN laredo_gcb (not signed off): 27 passed; open:
slack, electrical, record``, every failing check being listed in
``signoff/pending``. Power was 381.3 mW and hold slack +8.6 ps. The deck ran
on 177 of the die's 882 windows.

===================  ======================================================
own check            result
===================  ======================================================
check-floorplan      pass (24 checks)
scan-sim             pass, all 64 chains, and fails on a broken chain
mbist-sim            pass, and a planted macro fault shows in the flags
xcheck               pass, no unknown control output after reset
check-targets        pass (19 checks); summed drop 2.05% with the tile and
                     2.31% with the finder on VSS, against 3%
flat-timing          fail: setup -51.7 ps at SS from res_ready, hold +8.0 ps
                     at FF
arrival              fail: 138 stall cycles at a 550-cycle window
===================  ======================================================

Not run here: the partitions' sign-off again (their GDS are unchanged since
signoff-7), a run with ``--record``, and CI on the final commit.
