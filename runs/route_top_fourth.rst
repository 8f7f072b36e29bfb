Fourth routing of the top level
===============================

The top's detailed routing leaves its markers where the hub and column
channels cross (runs/route_top_third.rst). Counted by scripts/channel_cuts.py
on the routed DEF of commit c9a2b70, about 500 nets pass the crossing in each
direction, against roughly 760 vertical tracks (M3, M5, M7) and 740
horizontal tracks (M2, M4, M6) in its 11.88 x 12 um:

=============================================  ==========  ==========
nets through the crossing                      vertical    horizontal
                                               (y = 103)   (x = 296)
=============================================  ==========  ==========
tiles' beats to the collector's merge          183         15
crossbar, bank data to response registers      214         120
distributor's feature bus and weights          7           97
neighbor-list bus                              4           47
memory-test signatures and fail flags          12          65
crossbar requests, tags and addresses          not listed  26
collector's merge, queue and result registers  49          31
smaller groups, not listed by the script       30          103
all                                            499         504
=============================================  ==========  ==========

Before the router reached the crossing, the placer had filled it with 483
cells in 143 um2, most of them repair buffers and the crossbar's
multiplexers. The trials below start from the same synthesized netlist and
the routed partitions' views, and each ran the flow from the floorplan to
detailed routing. Overflow is counted in gcell edges after the repair on
the global routes; markers are the detailed router's at its end.

==================================================  ==========  ========
trial                                               overflow    markers
==================================================  ==========  ========
as committed at 23e6b45                             57          2,517
global-routing capacity lowered to 0.6 to 0.7 of    3,015       not run
the tracks within 6 um of the crossing
soft placement keep-out 2 um around the crossing    20          1,750
the same and the lowered capacity                   2,402       not run
keep-out 8 um                                       525         not run
keep-out 16 um                                      798         not run
keep-out 2 um, router spreading off the tracks      20          1,750
keep-out 2 um, detailed routing with a time limit   20          1,041
of 1,500 s, which ended on its own after 920 s
keep-out 2 um, placement's routability target 0.8   47,147 at   not run
                                                    placement
==================================================  ==========  ========

Lowering the capacity at the crossing only moved the overflow to its edges,
because the wires that meet there have no other way between the rows and
the columns: the partitions leave a third of their M6 tracks to the top, and
these are full near the tiles' inner corners. The keep-out works on the
cells instead. With 2 um, the crossing keeps 171 cells that legalization put
back, and the markers move west into the hub channel, 264 to 288 um east,
where the crossbar's multiplexers and 389 repair buffers now stand. Larger
keep-outs push those cells further along the arms of the channels, which
then overflow. The 2 um keep-out is now in the flow (commit 0edd14f).

Detailed routing stops after about seven rounds when its count falls too
slowly. Given a time limit, the router starts again while the starts gain:
on the keep-out's layout it went on to 12 rounds, passed 812 markers and
ended at 1,041, on its own and well before the limit. The route stage now
gives it 1,800 s (commits 479ce22 and 252c9f5).

What is left follows from the wire counts above, not from the placement.
Halving the tiles' beats would free about 90 of the 499 vertical nets, and
the horizontal ones would stay as they are. The count that the design review
took for the centre line (about 915 wires over 1,285 tracks) holds for the
line, but at the crossing both lines meet in one square, where two thirds of
the tracks in each direction are more than the detailed router can fill.

The top's flow then ran from the floorplan to GDS at commit e353dc5, with the
keep-out, the time limit and the new power grid (commit a51e3b2), on views of
the routed partitions whose supply pins are now written in pieces. Its
global route after repair left 10 gcell edges over capacity, and detailed
routing closed: 0 markers after 19 rounds and about 1,100 s.

==========================================  ==============  ============
figure                                      keep-out trial  commit
                                            with the limit  e353dc5
==========================================  ==============  ============
global route after repair, gcell edges      20              10
detailed-routing markers                    1,041           0
setup at SS, func, extracted                not extracted   -68.7 ps
hold at FF, mbist                           not extracted   +5.0 ps
pins over the slew limit at SS              not extracted   162
hold buffers                                2,327 in route  2,520
cells                                       not counted     24,605
==========================================  ==============  ============

The two differ in the power grid, in the partitions' supply pins and in the
placement that followed from them. A separate run of the flow of commit
23e6b45, with neither the keep-out nor the time limit but with the partitions'
supply pins in pieces, M8 and M9 at 7.2 um and one wider M5 pair (0.216 um) in
the column channel, also routed with no marker (33 gcell edges over after
repair). The supply pins and the grid, then, closed most of the last markers,
and the keep-out and the time limit were not needed for it. That run is one
run on an older flow, and its IR check gave 1.55% and 1.74%.

The ECO stage then repaired slew and setup with 165 buffers and 101 resized
cells, and its reroute left 6,820 markers (``eco: cells_added 165,
cells_resized 101, nets_rerouted 40``; ``DRT-9910 6820 violations are left
after 7 rounds``). The stage now drops such a repair and keeps the routed
database (commit e353dc5), so the slew and setup misses stay open.

Not run here: sign-off on the trials, whose layouts have shorts.
