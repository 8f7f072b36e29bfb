Fifth routing of the top level: setup behind res_ready and slew at the hub
==========================================================================

The top's second sign-off run (runs/signoff_top_second.rst) left two misses:
setup of -26.3 ps at SS from ``res_ready`` into the collector, and 70 pins
over the slew limit of 320 ps at SS. Both were worked from the reports of
that run and of the flow.

Setup behind res_ready
----------------------

The failing paths ran from ``res_ready`` through three buffers, an OR gate,
two more buffers and two or three gates into the queue's count, read pointer
and the 192 result registers. The queue count stood 240 um west of the port,
where the queue's other logic had pulled it. The collector now has a skid
register between its output queue and the port, which takes the head of the
queue whenever it is empty (commit e18e7a1). The queue's count and pointers
follow registers alone, and ``res_ready`` only selects the port registers'
next values. The skid's 193 flip-flops made the top's 11 core scan chains 428
flip-flops long, over the limit of 420, so the queue now holds three beats
(commit 5ce05f2): the queue and the skid hold four beats, as the queue did.
With ``res_ready`` high the port behaves cycle for cycle as before, and the
bench's figures did not move.

Slew at the hub
---------------

The nets over the limit had 20 to 100 um between their pins and were routed
100 to 265 um long. Their global routes already held the detours: the
horizontal tracks of the hub channel are full near the crossing of the
channels, so the wires climb to M7 over a tile, run on the third of the M6
tracks that the tiles leave to the top, and come back, with 200 to 280 vias
on one net. Half of the 35 nets were driven by the tiles' own outputs, with
INVx1 and BUFx2 cells sized for the 4 fF that their constraints gave, and
half by the top's repair buffers.

==========================================================  ==========  ========  ============
trial (from the tree stage of commit 9b0973a)               overflow    markers   slew pins
                                                            after                 in the
                                                            repair                flow
==========================================================  ==========  ========  ============
as committed (route-5)                                      10          0         162
design repair on the global routes, crosstalk cures off,    126         13,369    not extracted
incremental reroute (trial-17)                              
the same, every net routed again after the repairs          18          0         192
(trial-18)
signal routing up to M8 (trial-19)                          1,737       not run   not run
threshold swaps only, on trial-18's route (eco-3)           18          0         76
==========================================================  ==========  ========  ============

Design repair on the global routes cured the nets it saw, but the buffers
that it placed in the hub either overfilled it (trial-17) or, with all nets
routed again, pushed other nets onto detours (trial-18). The changes kept:

- The tiles' outputs are budgeted for 40 fF of the top's wire (commit
  4bbcf20). The tile's repair then sizes their drivers to INVx3 and BUFx3.
- The ECO stage first swaps the drivers of nets over the limit, or within a
  margin of it (20% in the tile, 10% at the top), to the SLVT cell of their
  own size (commits 0fe06f0, 9c91a46). A swap keeps the footprint and every
  wire, so no reroute follows. In the tile the case of the memory-test enable
  register is lifted while the drivers are picked, because the router's timer
  gives its fanout no slew while sign-off read 36 of its pins at up to 343 ps
  (commit c3afaa0). The tile's Liberty views did not change.
- A repair after the swaps that routes clean but leaves the figures worse is
  dropped (commit dbca21d). On the top, 53 buffers and 36 resized cells routed
  with no marker, but the flow's count of slew violations rose from 14 to 87.
- The route stage repairs setup on the global routes by sizing alone where
  the settings bar buffering (commits b7f24b0, 098fb8b). At 9c91a46 the
  repair's buffering pass had added 517 buffers in spite of
  ``-skip_buffering``; the global route then overflowed on 188 gcell edges and
  detailed routing hovered near 900 markers, so that run was stopped.
- An output port that a partition drives directly gets a port buffer
  (commit bcef92e), as ``scan_out[43]`` needed.

Route of the top
----------------

The top's flow then ran from the floorplan to GDS on the tile of commit
c3afaa0 (its Liberty views equal to those of commit 9c91a46), with the flow of
commit dbca21d (route-7 in runs/runs.csv). The top's earlier routes are
compared below, in the flow's own figures.

==========================================  ============  ============  ============
figure                                      route-5       route-6       route-7
                                            (e353dc5)     (5ce05f2)     (dbca21d)
==========================================  ============  ============  ============
longest core scan chain                     410           410           410
global route after repair, gcell edges      10            5             18
detailed-routing markers (rounds)           0 (19)        0 (12)        0 (11)
setup at SS after route                     -68.7 ps      +41.5 ps      -6.3 ps
pins over the slew limit after route        162           57            63
threshold swaps in the ECO stage            none          32            71
pins over the slew limit after the swaps    162           18            14
ECO repair                                  dropped       dropped       dropped (worse)
setup at SS, finished                       -68.7 ps      +41.5 ps      +16.6 ps
hold at FF, finished                        +5.0 ps       +10.6 ps      +11.2 ps
hold buffers                                2,520         2,572         3,842
cells                                       24,605        23,319        24,965
==========================================  ============  ============  ============

Route-6 ran on the tile of commit 4bbcf20, whose sign-off then failed its
slew check. The two later tiles differ from it only by threshold swaps inside
the tile, and that was enough to move the top's placement: the route stage's
setup repair of route-6 sized cells only, while the same repair on the tile of
commit 9c91a46 added 517 buffers, which led to the sizing-only repair. Small
changes in the partitions' views move the top's result this far, and the
global route of route-7 is over capacity on 18 gcell edges, 16 of them in one
column of gcells 2 to 3 um east of the crossing, just outside the keep-out,
against 10 for route-5 and 5 for route-6.

Sign-off
--------

The tile's sign-off at commit 4bbcf20 was stopped once it failed its slew
check, and the run at commit 9c91a46 (signoff-9) failed it the same way: 36
pins at up to 343 ps on the fanout of the memory-test enable register, which
the flow's timer leaves without slew because case analysis holds it. With the
swaps of commit c3afaa0 the tile passed in full at commit 3256bc4 with
``--record`` (signoff-10, ``SIGNOFF PASS gcb_tile: 27 passed``), setup +45.9
ps and hold +13.2 ps. The finder's layout is unchanged since signoff-7.

The top's run at commit 3256bc4 (signoff-11, ``-j 8``) ended::

    SIGNOFF FAIL laredo_gcb (not signed off): 26 passed; failed: slack, levels;
    open: electrical, record

==============================  ==============================  ==============================
check                           signoff-8 (2650616)             signoff-11 (3256bc4)
==============================  ==============================  ==============================
setup at SS, func and mbist     -26.3 ps at 46 endpoints        +28.5 ps
hold                            +8.6 ps                         +9.9 ps
slew at SS                      70 pins, worst 613 ps           6 pins on 5 nets, worst 429 ps
port buffers                    scan_out[43]                    pass
routing, lvs, drc               pass                            pass (160,428 markers in 16
                                                                stock-block rules, 177 windows)
bench                           43.2 s                          35.6 s in this run
levels                          pass                            fail (see below)
==============================  ==============================  ==============================

Slack fails only on its pending row, which no longer has a miss under it
(``nothing fails under the pending row laredo_gcb:slack: remove the row``);
the row is removed. The slew misses are the five nets of ``load_slew6310``,
``6328``, ``6356``, ``6359`` and ``6175``, SLVT buffers at the crossing of the
channels whose nets of 198 to 217 um the router detoured around it.

The levels check failed for both partitions. The tile's passing run ended
half an hour after the top's run had started and read the reports
(``gcb_tile: no run of its own has judged this GDS``), and the finder's run of
signoff-7 no longer counts because the bench's RTL, which its run also
simulates, has changed (``changed since: rtl/gcb_collector.sv``). With no
passing run of its own, the partitions' power did not enter the top's power
and drop: the run reports 45.8 mW against 381.3 mW in signoff-8, and its drop
of 0.99% on VDD and 0.85% on VSS is therefore not a valid figure. A new run
of the finder at the same commit then passed with ``--record`` (signoff-12,
``SIGNOFF PASS gcb_finder: 27 passed``, setup +41.2 ps, hold +17.4 ps). A new
run of the top is needed for the levels, power and drop figures. A partial
run of the levels and drop checks on the same layout (``--only levels,ir``,
into its own folder) then passed: both partitions' runs say PASS, and the
drop is 1.71% on VDD and 1.46% on VSS, 2.29% and 2.56% summed with the tile
and the finder, against 2% and 3%. It is no sign-off.

===================  ======================================================
own check            result at commit 3256bc4
===================  ======================================================
check-floorplan      pass
scan-sim             pass
mbist-sim            pass
xcheck               pass
flat-timing          pass: setup +17.6 ps at SS, hold +9.5 ps at FF
                     (doc/integration.rst, Flat timing)
check-targets        fail: it ran before the top's sign-off report was
                     written, so the top's drop figure was missing, and
                     that figure is not valid in signoff-11; the other 16
                     checks pass (132,273 placed cells, longest chain 410)
arrival              fail: 123 stall cycles at a 550-cycle window
===================  ======================================================

CI passed on a fresh clone of commit 3256bc4 with an empty home folder (9 of
9 steps).
