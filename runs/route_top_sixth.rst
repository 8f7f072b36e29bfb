Sixth pass at the top level: detoured nets, and the hub's overflow
==================================================================

After the fifth pass (runs/route_top_fifth.rst) the top met setup and hold
but had 6 pins over the slew limit, its levels check had read the partitions'
reports too early, and the global route after repair was over capacity on 18
gcell edges. This pass ran the top's full sign-off on that layout, cured the
slew by routing detoured nets again in the ECO stage, and traced the overflow
to the power grid's via stacks.

Full sign-off of route-7
------------------------

With both partitions' passing runs in place (signoff-10, signoff-12), the
sign-off command ran in full on the layout of route-7 at commit 3fa2c60
(signoff-13, ``-j 8``)::

    SIGNOFF FAIL laredo_gcb (not signed off): 27 passed; failed: levels;
    open: electrical, record

Levels passed its items for both partitions and failed only on its pending
row (``nothing fails under the pending row laredo_gcb:levels: remove the
row``). Power and drop now count the partitions: 386.1 mW, and a drop of
1.71% on VDD (12 mV at (232.1, 107.7) um, in the hub's rows) and 1.46% on
VSS, against 2%. Setup +28.5 ps and hold +9.9 ps as before. Electrical stayed
open on the 6 pins of the five detoured nets.

Detoured nets
-------------

The five nets over the limit run from SLVT buffers at the crossing of the
channels to AO332 and AO222 gates 77 to 89 um west of them in the hub, and
were routed 198 to 217 um long, with 640 to 680 segments and vias each on
all six signal layers. The flow's own list after the threshold swaps held 14 pins; the nets
behind them whose wire is longer than 1.5 times the half-perimeter of their
pins were 12, of 185 to 268 um between pins 32 to 90 um apart.

The ECO stage now routes such nets again before it changes any cell (commit
f78d6d3, with the router's hook of commit aa39577): each gets a length bound
of 1.5 times its pins' half-perimeter, its wire is removed, its loads are
taken off and put back so that the global router draws it anew, and the
detailed router routes it first. A round that leaves more markers than the
route, or worse figures, is dropped with the database before it; at most
three rounds run.

==========================================  ==============  ==============
figure (flow's own extraction)              route-7         route-8
                                                            (90db6ea)
==========================================  ==============  ==============
stages up to the route                      as built        byte-identical
threshold swaps                             71              71
pins over the slew limit after the swaps    14              14
reroute round 1                             none            12 nets, 0
                                                            markers, kept
pins over the limit after round 1           none            3
reroute round 2                             none            2 nets, 2
                                                            markers, dropped
ECO repair of buffers and sizes             dropped         not run
                                            (worse)
pins over the limit, finished               13              2
setup at SS, finished                       +16.6 ps        +16.6 ps
hold at FF, finished                        +11.2 ps        +11.2 ps
cells                                       24,965          24,965
==========================================  ==============  ==============

The twelve nets came down to 38 to 183 um. The same stage run by hand on a
copy of route-7 before the commit (eco-4) gave the same GDS, and the sign-off
command's slack and electrical checks on it (``--only slack,electrical``,
partial-2, its own folder) found no pin over a limit: electrical failed only
on its pending row, which then went (commit 90db6ea).

Overflow of the hub
-------------------

Fifteen of route-7's 18 gcell edges over capacity after repair lie in two
columns of gcells from x 304.38 to 305.52 um, 2.2 um east of the crossing,
two more at x 271.9 to 273.6 um and one at the crossing's south-west corner.
Those columns hold pairs of the top's M5 supply straps (x 304.8 and 305.0 um,
x 272.4 and 272.6 um), whose via stacks from the M2 rails
up to M5 sit on every rail of the hub's rows. Their M4 landings take
horizontal tracks from the hub's routes where those are densest. Trials left
the stacks out of the hub's rows near the crossing, the rails there being fed
from the straps further out; the trial's ``pdn.tcl`` removed the vias and
pieces between M2 and M5 after the grid was built.

================================================  ==========  =================================
trial (flow of commit f78d6d3)                    overflow    where
                                                  after
                                                  repair
================================================  ==========  =================================
route-7, as committed                             18          15 at x 304.4-305.5, 2 at 272-274,
                                                              1 at x 290 (crossing's corner)
stacks out within 8 um of the crossing            2           both at the strap column x 272.4
(trial-20, 288 vias and pieces)
stacks out within 19 um (trial-21, 576)           4           the crossing's corners, x 273-274
stacks out on every other rail at each strap      7           5 at x 304.4, 1 at x 261, 1 at
column outside the crossing (trial-24, 2,932)                 the crossing's corner
trial-20 with M4's routing adjustment at 0.10     3           all at the strap column x 272.4
against 0.15 (trial-25)
================================================  ==========  =================================

Half the stacks at the column east of the crossing still leave it over
capacity (trial-24), and with the stacks gone within 19 um the overflow moved
to the crossing's corners and to x 273 to 274 um, where no stack is left
(trial-21): the hub's west arm is full there by its routes alone. Five per
cent more M4 capacity everywhere (trial-25) still left 3 edges at the strap
column x 272.4, so the stacks, not the general adjustment, set the limit
there.

The router's own analysis of the grid on trial-20's placement put the worst
drop in the hub's rows near the crossing at 0.43 mV against 0.25 mV before,
with the die's worst unchanged (0.97% VDD). Trial-20 then ran to GDS at the
flow's 8 threads (trial-22): its placement was byte-identical to the run at 6
threads, detailed routing ended with no marker after 16 rounds, but 72 pins
were over the slew limit after the route against 63, the swaps left 35, and
the ECO's first reroute of 28 nets left 798 markers and was dropped, so 34
pins stayed over the limit at finish, with setup +11.3 ps and hold +9.0 ps.
The ECO stage was then run again on trial-22's route with at most 12 nets a
round, those of the worst pins first (trial-23): the first round left 12
markers and was dropped, so the nets round this layout's crossing do not
route shorter without markers either. The change is not committed: it cuts
the overflow from 18 edges to 2 but not to none, and its layout misses the
slew limit where route-8 meets it.

Sign-off of route-8
-------------------

The sign-off command ran in full with ``--record`` on route-8 at commit
90db6ea (signoff-14, ``-j 8``, 85 minutes)::

    SIGNOFF PASS laredo_gcb: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Excerpt of its log, the checks that this pass changed or that take longest::

    PASS  bench        16 of 16 items passed, 728 s
    PASS  power        5 of 5 items passed, 1343 s
    PASS  electrical   19 of 19 items passed, 1454 s
    PASS  slack        54 of 54 items passed, 1460 s
    PASS  lvs          7 of 7 items passed, 1941 s
    PASS  ir           2 of 2 items passed, 2527 s
    PASS  routing      6 of 6 items passed, 2870 s
    PASS  drc          3 of 3 items passed, 5093 s
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
            note: 160867 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s

============================  ==============================  ==============================
check                         signoff-13 (3fa2c60, route-7)   signoff-14 (90db6ea, route-8)
============================  ==============================  ==============================
setup at SS, 3 modes          +28.5 ps                        +28.5 ps
hold, 3 modes                 +9.9 ps                         +9.9 ps
electrical                    open: slew 6 pins on 5 nets,    pass, 19 items
                              worst 429 ps at SS
power                         386.1 mW                        386.1 mW
drop                          1.71% VDD, 1.46% VSS            1.71% VDD, 1.46% VSS
levels                        fail on its stale pending row   pass
routing, lvs                  pass                            pass
drc                           pass (160,428 markers in 16     pass (160,867 markers in 16
                              stock-block rules, 177 of 882   stock-block rules, 177 of 882
                              windows)                        windows)
bench                         pass                            pass, 31.2 s of simulation
record                        open                            17 figures written to
                                                              runs/signoff.csv
============================  ==============================  ==============================

The project's own checks on the build of commit 90db6ea:

===================  ======================================================
own check            result
===================  ======================================================
check-floorplan      pass at every level
scan-sim             pass: all 64 chains shift in two and four states; a
                     broken chain 35 fails as it must
mbist-sim            pass: 15,423 cycles, planted faults found
xcheck               pass: no control output unknown after reset; a run
                     without reset fails as it must
flat-timing          pass: setup +17.6 ps at SS, hold +9.5 ps at FF, the
                     figures of route-7
check-targets        pass (19 checks), on the reports of signoff-10,
                     signoff-12 and signoff-14: drop summed 2.28% with the
                     tile and 2.51% with the finder, 132,273 placed cells
arrival              not run again: the RTL has not changed since commit
                     3256bc4, where it failed with 123 stall cycles at 550
===================  ======================================================
