Compact outline and hold budgets
================================

Release 1.0 (commit c6817a0) was signed off on a die of 413.856 x 206.82 um
with 12,417 hold buffers over the chip (2,003 in each tile, 563 in the
finder, 3,842 at the top). These runs derived a smaller outline, gave the
partition ports hold budgets and moved the top's hold repair off the global
routes. They ran in a configuration of their own (``CONFIG=1.1``, from
commit ebaca3d), and the clean runs below on the build into which commit
f91c696 folded that configuration.

Where the hold buffers were
---------------------------

A timer session on release 1.0's finished layouts at FF followed each hold
buffer to the path it serves (worst of ``func`` and ``shift``):

==============  ========  ========  ==========  ==========  =========  ============  =====
level           scan SI   register  from input  macro pin   from       other         total
                          to reg.   port                    partition
==============  ========  ========  ==========  ==========  =========  ============  =====
``laredo_gcb``  1,749     869       429         .           457        338           3,842
``gcb_tile``    442       1         1,220       340         .          0             2,003
``gcb_finder``  331       1         151         80          .          0             563
==============  ========  ========  ==========  ==========  =========  ============  =====

The tile's input-port buffers came from a minimum input delay of 0 counted
from the mean clock arrival, with the capture flops 15 to 18 ps later on the
tree, 3 or 4 buffers a bit. At the top, 3,081 of the 3,842 had been added by
hold repair on the global routes; on the extracted layout their paths would
have held 15 to 32 ps without them. In ``shift`` the reg_clk and core trees,
both on ``scan_clk``, sit up to 66 ps apart, which took 650 buffers on the
register port's paths and outputs. The same sessions measured the top's
least arrival at every partition pin, flat (doc/budgets.rst, Hold budgets of
release 1.1).

Outline
-------

The floorplan stage derives each outline from the synthesized areas. With
tiles of 10 steps (86.4 um) it gave::

    floorplan: die 120.096 x 86.400 um, cells 2481.2 um2, macros 2809.0 um2, utilization 52.0%
    floorplan: fakeregfile_128x64 rows at 12.96 49.68000000000001 um
    floorplan: die 379.296 x 189.540 um, cells 2583.7 um2, macros 48861.9 um2, utilization 74.1%

The tile's width was rounded down a step (120.528 um would exceed the
die-area goal of 10,388 um2). A trial with tiles of 9 steps (77.76 um)
placed the tile at 133.488 x 77.76 um (52.0%), and the top's floorplan
stopped::

    Error: floorplan.tcl, 75 floorplan: the west column has no room for the finder

That west column is 51.8 um wide against the finder's 94.608 um. The trial's
settings were not committed.

Tile pins
---------

The first tile of 10 steps kept release 1.0's pin order, with the
distributor's and the finder's buses in the middle of the hub edge (32 to
58 um from the corner). Its global route stopped with 374 gcell edges over
capacity after repair, 368 of them horizontal, 200 in the band below the
macros at x 40 to 70 um and y 0 to 20 um, where about 200 feature and list
wires ran west to the feature and list columns. Release 1.0's tile had 114
there. With those buses at the outer end of the edge, below the columns that
they feed, and the test and performance ports in the middle, the global route
ended with 2 edges over capacity before repair.

First layouts
-------------

==============================  =========  =========  ==========  =========
layout                          tile       finder     top         chip
                                hold bufs  hold bufs  hold bufs   hold bufs
==============================  =========  =========  ==========  =========
release 1.0 (c6817a0)           2,003      563        3,842       12,417
first budgets (70e710f)         651        198        2,743       5,545
reviewed budgets (dd902b4),     781        216        .           .
partitions only
==============================  =========  =========  ==========  =========

The first top (on the first budgets' partitions) added 1,236 hold buffers in
the tree stage and none on the global routes; its global route ended with no
gcell edge over capacity and detailed routing with no marker. Its ECO stage,
which then repaired every hold slack under 10 ps to 10 ps, added 1,480 more.
In release 1.0 the router's final hold slack at FF was 1.3 ps above
sign-off's at the top (11.2 against 9.9 ps), 3.8 ps below it in the tile and
0.9 ps above it in the finder, so the top's ECO now repairs slack under 5 ps
to 5 ps.

The review of the changed plan (doc/design_review.rst, Review of release
1.1) lowered the budgets to the lesser of the flat and the views'
measurement and gave the feature write and ``beat_valid`` setup shares of
their own. With those constraints the tile's router setup slack fell from
+42.1 to +21.2 ps at SS, and its hold buffers rose from 651 to 781.

First clean run
---------------

A ``make signoff`` from a fresh clone of commit f91c696 with an empty build
folder was stopped after the top's ECO stage. Its tile read the tile's own
port shares in synthesis as well (the folded constraints), so its netlist
and layout differ from the configuration's: 921 hold buffers, router setup
+51.6 ps at SS. The top's global route ended with one gcell edge over
capacity after repair, horizontal, at (261.1, 91.8) um in the hub channel
4 um east of the crossing, where release 1.0 had 18. The top's tree stage
added 1,167 hold buffers, and the ECO stage found 5 ends under its 5 ps floor
and inserted 1,820 buffers::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   4.580 |   0.000 | u_collector.queue\[139\]$_DFFE_PP_/SI
    final |     322 |    1820 |            0 |    +0.3% |   5.132 |   0.000 | reg_rdata[27]

On the route stage's extraction 1,253 of the 1,294 ends that those buffers
serve already held 10 to 35 ps. The router's hold repair keeps slack in hand
at ends that meet the margin, so the ECO now mends only the ends that miss
(the router's own option, given by its hook). On a copy of that routed top
the same ECO then added 12 buffers and ended at +5.3 ps at FF. The chip would
have held 6,908 hold buffers with the 1,820, and about 5,100 with the 12.

Classified as before, the first clean run's hold buffers were:

==============  ========  ========  ==========  ==========  =========  ============  =====
level           scan SI   register  from input  macro pin   from       other         total
                          to reg.   port                    partition
==============  ========  ========  ==========  ==========  =========  ============  =====
``laredo_gcb``  1,231     246       1,107       .           283        141           3,008
``gcb_tile``    87        0         728         106         .          0             921
``gcb_finder``  31        0         108         77          .          0             216
==============  ========  ========  ==========  ==========  =========  ============  =====

The tile's remaining input-port buffers are mostly on the feature and list
ports (344 and 180), whose port registers now sit on late leaves of the
tile's tree, about 21 ps after the register that the budgets count from, so
a budget of 25 ps still leaves the feature ports 8.6 ps short without their
buffers. The tree and route stages' repair also keeps slack in hand there
(35 ps at a path that needed about 13 ps of buffering for its 10 ps margin);
those stages were left as they were, as the partitions' layouts were then
already in sign-off.

Second clean run
----------------

A ``make signoff`` from a fresh clone of commit 0ca82b2 rebuilt the
partitions byte for byte as the first clean run had, and the top's ECO added
12 hold buffers: 921 in each tile, 216 in the finder and 1,200 at the top,
5,100 over the chip. The finder's sign-off passed (28 checks, setup +41.2 ps,
hold +9.3 ps). The tile's failed on one item::

    FAIL  electrical   18 of 19 items passed, 2225 s
            fail port_buffers: 37 ports meet logic with no buffer or pad between: bank_addr[0], bank_addr[1], bank_addr[2], bank_addr[3], bank_addr[4] and 32 more

The tree stage put a port buffer only after inputs that met gates, and the
inputs that go straight to a register had met a hold buffer first. With the
hold budgets the 37 ports of the drain, bank-read, weight, edge-credit and
four response-data bits, whose budgets are largest, needed none, and the
route stage's setup repair had also removed 24 of the tile's 35 port
buffers. Every input now takes a port buffer in the tree stage, kept out of
repair (commit 1a988dc), and the run was stopped as its top's sign-off
began; its top's layout was not signed off.

Third clean run
---------------

A ``make signoff`` from a fresh clone of commit 1a988dc (signoff-16, the
sign-off command at 7 and 14 jobs) built every level with a port buffer after
each input: 615 hold buffers in each tile, 200 in the finder and 1,245 at the
top, 3,905 over the chip. The top's global route ended with no gcell edge
over capacity after repair, and its ECO added 199 cells. Both partitions
passed their sign-off::

    SIGNOFF PASS gcb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcb_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +54.5 and +56.9 ps and hold +6.5 and +8.2 ps. The top's run passed
every check it had finished, timing, power, IR drop, clocks and constraints
among them, but failed LVS::

    FAIL  lvs          1 of 3 items passed, 990 s
            fail gds/cells: 1 cells differ between the GDS and the database: gcb_finder is not drawn as in its library

The tile's and the finder's GDS each held a via cell named
``VIA_VIA56_3_2_66_58``, with M6 shapes of 0.104 x 0.244 and 0.104 x 0.216 um, and the
top's merge read both into one cell, so that both partitions' copies drew the
union. Release 1.0's partitions had no such pair. The GDS writer now names
via cells after their design (commit 7266cd3). Streamed again with that
change, every cell under each partition in the top's GDS held its own GDS's
geometry, and the run was stopped in the top's DRC.

Fourth clean run
----------------

A ``make signoff`` from a fresh clone of commit 7266cd3 (signoff-17, the
sign-off command at 7 and 14 jobs) rebuilt every level's DEF byte for byte as
the third run had; only the GDS's via cell names differ. Both partitions
passed with the third run's figures::

    SIGNOFF PASS gcb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcb_finder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top passed as well, with every check of the release 1.0 run::

    SIGNOFF PASS laredo_gcb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every own check passed but ``arrival``, which fails as before. That run
signs release 1.1 off (runs/make_signoff_1_1.rst).
