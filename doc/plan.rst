Laredo-GCB specification
========================

Laredo-GCB builds neighbor-weighted node embeddings from the calorimeter hits
of one trigger sector. Each event brings up to 256 hits. The block links every
hit to its eight nearest hits in bin order, scales each neighbor's 16 int8
features by a programmable distance weight, and returns per-node sums and
maxima. A trigger processor carries six copies, one per sector.

The block is implemented in ASAP7 as the top level ``laredo_gcb`` with five
hardened partitions: four copies of the message tile ``gcb_tile``
(``u_tile0`` to ``u_tile3``) and one neighbor finder ``gcb_finder``
(``u_finder``). The core clock ``clk`` runs at 1.042 GHz (959.6 ps), 26 times
the 40.08 MHz bunch clock, and a new event can start every 624 cycles.

This document is the specification. It fixes the function exactly enough for
a bit-exact reference model (``model/``), the cycle behavior at the
partition boundaries, the memories, clocks, resets and modes, the memory
test, scan, and the floorplan. Ports and registers are in the interface
description (Laredo-GCB interface).

Function
--------

Hits and events
~~~~~~~~~~~~~~~

A hit is one transfer on the hit stream. Its 152 bits hold 16 signed 8-bit
features and three unsigned 8-bit coordinates.

====================  ===============================================
bits of ``hit_data``  field
====================  ===============================================
``8*i+7 : 8*i``       feature ``f[i]``, i = 0 to 15, two's complement
``135:128``           ``x``
``143:136``           ``y``
``151:144``           ``z``
====================  ===============================================

An event is the run of hits from the first hit after the previous event up
to and including the hit that carries ``hit_last``, or the 256th hit,
whichever comes first. A 256th hit ends the event whether or not it carries
``hit_last``, and the next hit starts a new event. An event therefore has
N = 1 to 256 hits. Node ``n`` of an event is its ``n``-th hit, counting from
0.

Node placement
~~~~~~~~~~~~~~

Node ``n`` is stored in tile ``tile(n)`` at local index ``local(n)``::

    tile(n)  = (n + (n >> 2) + (n >> 4) + (n >> 6)) mod 4
    local(n) = n >> 2

The four nodes of each group of four (same ``n >> 2``) lie in four different
tiles, so every tile holds local indices 0 to ``count(t) - 1`` without gaps.
The added terms spread a run of hits from one detector region, which arrive
as every fourth hit, over all four tiles (see the design review, second
review case 2). The same function selects the feature bank of a neighbor and
the tile that a result is drained from.

Bins and the stream order
~~~~~~~~~~~~~~~~~~~~~~~~~

Each hit falls into one of 64 bins::

    bin = {z[7:6], y[7:6], x[7:6]}      (z in bits 5:4, x in bits 1:0)

The stream order of an event lists its hits by ascending bin and, within a
bin, by descending node index. This is the order in which the finder walks
its linked lists, since each hit is linked in at the head of its bin. ``S[p]``
is the node at stream position ``p``, p = 0 to N-1.

Candidate windows
~~~~~~~~~~~~~~~~~

``U`` is the number of distance units (``DIST_UNITS``). Each unit holds one
query and tests it against ``C`` candidates, one a cycle::

    C = floor(624 * U / 256)        U = 6: C = 14;  U = 8: C = 19;  U = 9: C = 21
    L = floor((C - U) / 2)          U = 6: L = 4;   U = 8: L = 5;   U = 9: L = 6

Queries are taken in rounds. Round ``r`` (r = 0 to ceil(N/U) - 1) holds the
queries at stream positions ``U*r`` to ``U*r + U - 1`` that are below N. Its
window starts at::

    s(r) = min(max(U*r - L, 0), max(N - C, 0))

and covers positions ``s(r)`` to ``min(s(r) + C - 1, N - 1)``. The window of a
round always contains its queries. Every position in the window other than the
query's own is a candidate of that query. An event of N >= 9 hits therefore
gives every node at least eight candidates, and an event of N <= 8 hits gives
each node N - 1.

Distance, ranking and codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a query ``q`` and candidate ``c``::

    d2   = (xq - xc)^2 + (yq - yc)^2 + (zq - zc)^2       (18 bits, 0 to 195,075)
    code = min(d2 >> 4, 254)

Candidates are ranked by ``d2``, smaller first, and equal ``d2`` by node
index, smaller first. A node's neighbor list holds its eight best candidates
in rank order. A slot without a candidate holds index 0 and code 255. Ranking
uses the full ``d2``, so two neighbors with the same code keep their distance
order.

The list is 128 bits: slot ``s`` (s = 0 to 7, best first) holds the neighbor's
node index in bits ``16*s+7 : 16*s`` and its code in bits ``16*s+15 : 16*s+8``.

Weights
~~~~~~~

The weight table holds 16 signed 8-bit weights ``w[0]`` to ``w[15]``, each a
fraction with 7 fractional bits (value ``w / 128``, from -1 to 127/128). An
edge with code ``k`` (``k`` below 255) takes weight ``w[k >> 4]``. Weight ``j``
therefore covers squared distances from ``256*j`` to ``256*j + 255``, and
``w[15]`` also covers every larger distance.

Edges, products and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot of a node's list with a code below 255 is a valid edge. For each
valid edge from node ``n`` to neighbor ``m`` with weight ``w``, and for each
feature ``i``::

    prod    = f_m[i] * w                         (16-bit signed)
    p[i]    = sat8(prod >>> 7)                   (arithmetic shift; saturate to -128..127)
    sum[i] += p[i]                               (16-bit signed)
    max[i]  = max(max[i], p[i])                  (8-bit signed)

``sum`` starts at 0 and ``max`` at -128, so a node with no valid edge reports
sums of 0 and maxima of -128. Only -128 times -128 saturates. A node has at
most eight edges, so a sum lies between -1,016 and 1,016 and never wraps.
The order in which a node's edges are accumulated does not change the
result.

Results
~~~~~~~

Each node gives one 384-bit record ``R``: ``sum[i]`` in bits
``16*i+15 : 16*i`` and ``max[i]`` in bits ``256+8*i+7 : 256+8*i``. The record
leaves as two beats on ``res_data``, ``R[191:0]`` first and ``R[383:192]``
second. An event's N records leave in node order, 2N beats, and ``res_last``
marks the second beat of node N-1. Events leave in the order in which they
arrived.

Throughput
----------

The block sustains one event per 624 cycles when ``res_ready`` is held high
and hits are offered every cycle, for hits placed as in the workload run (608
cycles there). Data whose neighbors crowd one tile or one bank takes longer,
with backpressure. A feature half is busy from the first hit of its event
until every tile has gathered it: the arrival time, 642 cycles from the last
hit to the last list (48 until the first list reaches a tile, as the first
round waits for the walk of its candidates, and 594 of rounds), the gather
tail of the slowest tile after its last list, and 14 cycles from its last bank
read until the distributor takes the next hit. With hits over 550 cycles that
leaves about 36 cycles for the tail, which ran 30 to 113 cycles in the
``arrival`` run with the bench's default seed. Two halves therefore hold the
interval at 624 cycles without backpressure only while an event's hits arrive
within a shorter window. Over seeds 1 to 1000 of the ``arrival`` run, each
with its own weights, hits and features, every window tried from 260 to 320
cycles held on every seed (windows in steps of 10). At 330 cycles one seed
holds off a hit, 340 holds again, and from 350 cycles up at least one seed
does. Over 550 cycles, the window that the architecture sets (Laredo-GCB
architecture, Top-level ports), ``hit_ready`` holds off an offered hit on 1000
of the 1000 seeds, in up to 576 cycles of eight events. That run fails and is
a listed miss (runs/arrival_window.rst, runs/release_1_2.rst). Slower arrival
or a stalled result stream is accepted with backpressure, which carries back
to ``hit_ready``.

Event pipeline
~~~~~~~~~~~~~~

Events overlap in five stages. Every double-buffered memory holds two events,
and event ``k`` uses half ``k mod 2`` (the event bit) in every partition.

======  ==========================================  ================
stage   work                                        cycles, 256 hits
======  ==========================================  ================
load    one hit a cycle into the feature banks and  256 to 515
        the finder's hit store
find    walk at two cycles a hit, ``ceil(N/U)``     608 (U = 8)
        rounds of ``C`` cycles
gather  one edge a cycle per tile, through the      about 624
        crossbar, at 0.82 edges a cycle
drain   two beats a node                            512
======  ==========================================  ================

The find of event ``k`` starts when its load has ended and the find of event
``k-1`` has ended. The load of event ``k`` starts when the finder's half for
``k`` is free (the find of ``k-2`` has ended) and every tile has finished the
gather of ``k-2``, whose neighbors are read from the feature half that ``k``
overwrites. A tile starts the gather of event ``k`` only after it has finished
``k-1`` and its accumulator half for ``k`` has been drained of event ``k-2``.

Performance figures
~~~~~~~~~~~~~~~~~~~

These figures are measured by the testbench, at the ports or from the
performance registers.

``event_interval_cycles``
  In the sustained workload (256-hit events, hits offered every cycle,
  ``res_ready`` high), the mean number of cycles between consecutive
  ``res_last`` beats over every event after the second, rounded up. Limit 624.

``tile_edges_per_cycle``
  For each tile, edges sent divided by busy cycles (``PERF_EDGES`` over
  ``PERF_BUSY``), lowest of the four tiles, over the sustained workload. A
  tile is busy in a cycle when it holds a node whose list has arrived and not
  all of whose valid edges have been sent. Limit at least 0.82.

``gather_latency_cycles``
  The largest ``PERF_LATENCY`` field, each read after an event of two hits
  (one edge per node and no contention). A tile measures an edge sent while
  it has no other edge outstanding, as the count of clock edges from the
  loading of its edge register to the loading of its response register, and
  drops the measurement if it sends another edge before the response arrives.
  Nominal 6, limit 11.

``mbist_cycles``
  ``MBIST_CYCLES`` after a full memory test (all five groups). Limit under
  40,000.

Units
-----

Data flow
~~~~~~~~~

1. ``gcb_distributor`` accepts one hit a cycle. It writes the 128 feature bits
   into the owning tile's feature bank over one broadcast bus with a tile
   select, and passes the coordinates to the finder. At the end of an event
   it sends each tile its node count and the weight table of the event, and
   the collector the event's size.

2. ``gcb_finder`` links each hit into its bin as it arrives. During a load,
   the bin heads and counts are kept in registers, so each hit costs one write
   to the hit store (coordinates and link) and one write to the bin table
   (head and count), and the load runs at one hit a cycle.

3. Once an event is loaded and the previous find has ended, the finder walks
   the bins of the event's half in ascending order and writes the stream into
   a window buffer of registers. The next hit-store address is the link just
   read or the prefetched head of the next non-empty bin, so this one address
   has a functional 2:1 multiplexer ahead of the test multiplexer, and the
   walk takes two cycles a hit. Each distance unit holds one query of the
   current round. In each cycle of a round one candidate is read from the
   window buffer and broadcast to every unit, and each unit inserts it into
   its sorted list of eight. A round stalls while its next candidate has not
   yet been walked. At the end of a round the lists are copied to an output
   buffer and leave as two 64-bit beats each, in query order, to the owning
   tile.

4. A tile writes each list into its neighbor-list memory. When a list is
   complete, the node is ready. The tile gathers the ready nodes of the current
   event, lowest local index first, reads each list and sends each valid edge
   once, one a cycle, to ``gcb_xbar``. The crossbar holds one queue for each
   tile and bank (16 queues) and returns a credit for each pop. Each cycle it
   grants each bank to at most one tile and each tile at most one bank, and
   pops the granted queues in the same cycle. Of the one-to-one grant sets it
   picks the one whose queues hold the most edges together, and breaks ties by
   a turn that rotates every cycle. A plain rotating priority reached only
   0.81 edges a cycle in the workload run. The bank's
   tile reads the 128 feature bits, and the crossbar passes them back with the
   requester's tag to the requester's response input register.

5. The tile looks up the edge's weight, forms the 16 products and
   accumulates them into the node's record by a read-modify-write of its
   accumulator memory. The loop closes in one cycle: a 16-bit add, an 8-bit
   max and the bypass select. Every result still on its way to the memory is
   forwarded with its node index and event bit, the newest one on the
   one-cycle path, so edges of one node at any spacing are accumulated exactly
   once. The first valid edge of a node writes without using the old
   contents, by a per-node flag.

6. When every tile has accumulated the last valid edge of an event,
   ``gcb_collector`` reads the records in node order (node ``n`` from tile
   ``tile(n)``) and sends two beats a node. Drain reads share the
   accumulator's read port with the gather, ahead of it, so each record comes
   back at a fixed latency. The beats of the four tiles are merged at the
   centre of the tile block into one register, so one 192-bit stream runs
   east. When the event's last beat has left on ``res_data``, the collector
   tells every tile that the half is drained, and a tile starts no later
   gather in that half before then.

Tile
~~~~

The gather engine keeps a ready flag and an accumulated flag per node and
event half, and a count of the nodes picked. It picks the lowest ready local
index of the current gather event and reads its list from both neighbor-list
macros in one access. An edge carries the bank ``tile(m)``, the bank address
``{event, local(m)}`` and an 11-bit tag ``{event, local(n), k[7:4]}``, where
``k`` is the edge's code. The tile holds a credit counter per bank for its
queue in the crossbar (depth 4). The order of the edges is free, within a node
and across the nodes of an event, so the tile keeps the valid edges of the
lists it has read in a pool of 18 entries, oldest first, and sends at most one
a cycle. Of the pooled edges whose bank has a credit, it sends the oldest one
whose bank has at least three credits, or else the oldest. A list enters the
pool when eight entries are free, so the edges of several nodes are
interleaved. A bank without credit therefore stalls only the edges bound for
it, and the tile stalls only when no pooled edge has a credit. Every edge of
an event is sent before any edge of the next event.

The accumulator pipeline takes one request a cycle: a drain read, else a
response. The drain and response paths reach the accumulator's read port at
the same number of cycles from the tile's ports. A response that meets a drain
read waits in a single hold register. The top guarantees that this register
never overflows: for a drain read at a tile's port in cycle ``c`` the crossbar
delivers no response to that tile in cycle ``c + 5``, and drain reads to one
tile are at least 6 cycles apart. A response looks up its weight in the table
chosen for its event, multiplies, and reaches the read-modify-write stage. A
drain read passes the same stages and returns the forwarded record, or the
empty record (sums 0, maxima -128) if the node's accumulated flag is clear.

The tile holds two weight tables. The node-count message of each event names
the table that the event uses. Weight writes go only to the table that no
event in flight uses (see Weight updates).

A tile reports ``gather_done`` for an event once it has its node count, every
list of the event has arrived, and the last valid edge has been written to
the accumulator. A tile with no node in an event reports it as soon as the
count arrives. On the collector's drained message for a half, the tile clears
that half's accumulated flags and marks it drained. Ready flags are cleared
when a node is picked, so lists of event ``k+2`` that arrive while event ``k``
drains are kept.

Finder
~~~~~~

During a load the finder keeps, for the loading half, each bin's head in
registers and a touched bit per bin. Hit ``n`` is written to hit-store address
``n`` as ``{link, z, y, x}``, where the link is the bin's previous head, or
``n`` itself for the first hit of its bin. The bin table entry of its bin is
written with the new head in bits 7:0 (bits 27:8 are written 0). At the end of
the load the finder knows N and the touched bins. The walk reads the bin table
entries of the touched bins, in ascending order, one ahead, and follows each
list until it reads a hit whose link is its own index. The self-link replaces
a count per bin, which saves 512 flip-flops, at the price of an 8-bit compare
on the read-data register ahead of the select of the address multiplexer.

Each distance unit keeps eight (d2, node index) pairs in rank order. It takes
the absolute differences in one stage and the sum of squares in a second, then
inserts one candidate a cycle in one compare stage and one shift stage. An
empty slot holds d2 0x3FFFF and node 0xFF inside the unit and leaves as index 0
and code 255. The walk of event ``k+1`` starts once its load and the walk of
``k`` have ended, so it fills the window buffer while the last rounds of ``k``
run. Rounds and lists stay in event order, and lists leave in stream order.
The finder sends a load credit to the distributor in the cycle of an event's
last list beat, when its half becomes free (at reset, two credits are
implied).

Rounds take ``ceil(N / U) * C`` cycles (602, 608 and 609 for a full event at
6, 8 and 9 units), which lies inside the 624-cycle interval only for U = 6, 8
and 9. Back to back, full events leave the finder every 608 cycles at 8
units. An event on its own takes 658 cycles from the end of its load to its
last list beat, because the first round needs stream positions up to ``C - 1``
and the walk delivers one every two cycles. ``DIST_UNITS`` is 6, the value that brings the
first synthesis's total nearest the planned 113,000 cells (runs/ records the
counts).

Weight updates
~~~~~~~~~~~~~~

Weights are written into four shadow registers. Setting the commit bit asks
for the shadow table to take effect. Each hit is marked, as the input
register accepts it, with whether the commit bit was set at that moment. The
distributor takes a commit at an event boundary, before it loads the next
event, when that event's first hit carries the mark or has not arrived yet. A
table is in use from the load of its first event until every tile has
finished gathering its last one, and the distributor waits, with hits held
off, until no event uses the tiles' other table. It then writes the 16
weights into that table over the narrow weight bus (16 cycles, one weight a
cycle), switches the table named in later node-count messages, and clears the
commit bit.

An event therefore uses the new table exactly when its first hit was accepted
at the port after the commit bit was set, and the old table when its first
hit was accepted before. The commit bit is set in the core cycle in which the
register write is performed, which lies between the rise of ``reg_req`` and
the rise of ``reg_ack``.

The core reset and the reset after a memory test clear both tables in every
tile to 0 and select table 0. The shadow registers keep their values through
a memory test, so setting the commit bit again restores the table.

Memory test
-----------

Memory test follows the structured design-for-testability and built-in
self-test methods of Reliable Computer Systems: Design and Evaluation
(appendix "Design for Testability: A Survey"). Each partition has its own
collar that generates March C- addresses and data for its macros, drives them
through a multiplexer on every macro input, compares the read data after its
first register, and keeps a sticky fail flag per macro and a 32-bit signature.
Only the done, fail and signature bits cross to the top.

Groups and macro indices
~~~~~~~~~~~~~~~~~~~~~~~~

======  =========  ===========================================  =========
group   partition  macros, in index order                       index
======  =========  ===========================================  =========
0       u_finder   hit store half 0, hit store half 1,          0 to 3
                   bin table half 0, bin table half 1
1 to 4  u_tile0-3  feature bank bits 63:0, 127:64;              4 + 10*t
                   neighbor list bits 63:0, 127:64;             to
                   accumulator bits 64*j+63 : 64*j, j = 0 to 5  13 + 10*t
======  =========  ===========================================  =========

Sequence
~~~~~~~~

1. Writing 1 to ``CONTROL.MBIST_START`` asks for a test. ``STATUS.MBIST_BUSY``
   is set and ``STATUS.MBIST_DONE`` cleared.
2. Each hit is marked, as the input register accepts it, with whether a test
   had been asked for. The distributor closes ``hit_ready`` ahead of the first
   event whose first hit carries the mark, so every event whose first hit was
   accepted before the start runs before the test. Up to two marked hits
   that the input registers had already accepted stay in the input buffer
   through the test (second review case 3).
3. The test starts when every event accepted before the boundary has sent
   its ``res_last``, and no load, find, gather or drain is in progress.
4. ``gcb_mbist_ctrl`` raises ``mbist_en`` on every partition for the whole
   test and runs the groups enabled in ``MBIST_GROUPS`` in ascending order, one
   at a time, by a start pulse, until the partition reports done.
5. At the end, the controller loads the status registers, holds the reset of
   every partition and of the distributor, crossbar and collector (but not the
   input buffer and the register block) for 8 cycles, drops ``mbist_en`` and
   reopens ``hit_ready``. The held hits are then loaded first.

Algorithm
~~~~~~~~~

Within a group every macro runs March C- at once over its own address range,
one operation a cycle, for two backgrounds. Background 0 uses data ``D0`` all
zeros; background 1 uses ``D0`` = 0x5555... (bit ``i`` set for even ``i``). ``D1``
is the complement of ``D0``::

    up (w D0); up (r D0, w D1); up (r D1, w D0);
    down (r D0, w D1); down (r D1, w D0); up (r D0)

That is 10 operations per address and background, so a group takes
``20 * W`` cycles plus a short start and flush, where ``W`` is its deepest
macro (256 for the finder, 128 for a tile): about 5,120 cycles for group 0
and 2,560 for each tile, 15,360 in all. A macro with fewer words idles once it
has finished an element. The two-port macros take each read and write on
their own ports, one operation a cycle, and never read and write one address
in the same cycle.

A read whose registered data differs from the expected word sets the macro's
fail flag. The signature starts at 0xFFFFFFFF when the group starts and takes
one step for every cycle in which at least one macro's read data is
registered::

    fold = XOR over those macros of (data[31:0] ^ data[63:32])   (narrower words zero-extended)
    sig  = {sig[30:0], 1'b0} ^ (sig[31] ? 32'h00400007 : 0) ^ fold

With fault-free macros every fold is zero, because the two halves of a
tile word and the paired finder macros carry equal data, so the signature
then counts only the steps (group 0: 0x11762F11, groups 1 to 4: 0x9983F49E).
A fault shows in the fail flags whether or not it changes the signature.

``STATUS.MBIST_PASS`` is set when no enabled macro failed, and
``STATUS.MBIST_FAIL`` holds the lowest failing macro index (63 when none
failed). ``MBIST_FAIL_LO`` and ``MBIST_FAIL_HI`` hold all 44 flags.
``MBIST_CYCLES`` counts ``clk`` cycles from step 4 to the end of step 5, in
16 bits.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============  =========  ===========================================
clock         period     registers
============  =========  ===========================================
``clk``       0.9596 ns  everything but the register port's own side
``reg_clk``   20 ns      the register port's input, acknowledge
                         synchronizer and output registers
``scan_clk``  10 ns      every register, in scan shift
============  =========  ===========================================

``reg_clk`` and ``scan_clk`` are asynchronous to ``clk``. In ``shift``,
``test_mode`` selects ``scan_clk`` at a clock multiplexer at the root of each
tree.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port runs a four-phase request and acknowledge handshake. The
requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the
rise of ``reg_req`` until ``reg_ack`` rises, and keeps ``reg_req`` high until
then. The port registers its inputs on ``reg_clk``. The core synchronizes the
registered request through two flip-flops, and a request is taken when the
synchronized request is high, the core acknowledge is low and the core is out
of reset. The core then captures the address and data (stable for at least
two ``clk`` cycles), performs the access, loads the read-data hold register
on a read, and sets its acknowledge. The acknowledge returns through two
``reg_clk`` flip-flops. ``reg_ack`` and ``reg_rdata`` are loaded from the
synchronized acknowledge and the hold register in the same ``reg_clk`` cycle,
so ``reg_rdata`` is valid whenever ``reg_ack`` is high. When the requester
drops ``reg_req``, the core clears its acknowledge and ``reg_ack`` falls.

The core acknowledge and the read-data hold register are not cleared by the
core reset. The core acknowledge is cleared only when the synchronized request
is low. A request that the core acknowledged just before a core reset
therefore completes with the value that was read and is not executed again
(second review case 5, design review R12).

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are active low and asynchronous to their clocks
at the pins. Each is synchronized in its own domain by two flip-flops, and
every register resets synchronously. The core reset reaches each partition
and each top-level unit through the same depth of pipeline (two stages after
the synchronizer, and a third inside each partition or unit, where it is the
partition's input register), so every unit enters and leaves reset in the
same cycle.
``test_mode`` forces both resets inactive.

=============  ================  ==========================================
reset          minimum length    clears
=============  ================  ==========================================
``rst_n``      8 ``clk`` cycles  every core register except the read-data
                                 hold register and the core acknowledge:
                                 events in flight, weights (to 0), control,
                                 status, counters, group mask (to 0x1F)
``reg_rst_n``  4 ``reg_clk``     the register port's ``reg_clk`` registers:
               cycles and 5      ``reg_ack`` and ``reg_rdata`` low
               ``clk`` cycles
=============  ================  ==========================================

A core reset takes effect 4 cycles after ``rst_n`` falls. From then until 4
cycles after it rises, ``hit_ready`` and ``res_valid`` are low, and the core
takes no register request. Hits accepted in the cycles before the reset takes
effect are lost with the rest of the events in flight. A register request
pending at the end of a core reset is taken afterwards. ``hit_ready`` rises
at most 8 cycles after ``rst_n`` rises.

A reset of the register port alone leaves the core running. ``reg_ack`` and
``reg_rdata`` are low from the third ``reg_clk`` edge after ``reg_rst_n``
falls until the handshake starts again. A request that the core had already taken
completes in the core (a write takes effect), and its acknowledge is
discarded. The core clears its acknowledge once the request, cleared by the
reset, has reached it. A request held high across the end of ``reg_rst_n``
is taken as a new request.

Modes
~~~~~

=========  ====================  ==============================================
mode       clocks                case analysis
=========  ====================  ==============================================
``func``   ``clk``, ``reg_clk``  ``test_mode`` 0, ``scan_en`` 0
``mbist``  ``clk``, ``reg_clk``  as ``func``
``shift``  ``scan_clk``          ``test_mode`` 1, ``scan_en`` 1
=========  ====================  ==============================================

The memory test runs in functional operation, so ``mbist`` has the ``func``
constraints, and ``mbist_en`` is timed as it switches. The path from
``part_mbist_en`` at the top to ``mbist_en_q`` in each partition is a
one-cycle path. The fanout of ``mbist_en_q`` is a multicycle path of two
cycles for setup and one for hold, as ``mbist_en_q`` rises with the partition
idle and one cycle ahead of ``mbist_start_q``, which the collar takes a cycle
later, and falls while the partition is held in reset. ``make mbist-mcp``
runs the memory test with the fanout seeing each change of ``mbist_en_q``
one cycle late and checks that nothing else changes.

Scan
----

There are 64 chains of at most 420 flip-flops, and no chain leaves its
partition. The first synthesis set the split: 10 chains in each tile, 12 in
the finder and 12 at the top, one of which holds the ``reg_clk`` registers.
That bounds a tile to 4,200 flip-flops, the finder to 5,040 and the top's
``clk`` registers to 4,620. The top's ``scan_in`` and ``scan_out`` bits are
allotted as follows.

========  ============================================================
bits      chains
========  ============================================================
0 to 11   top level (11 holds the ``reg_clk`` registers)
12 to 51  ``u_tile0`` to ``u_tile3``, ten each, from bit ``12 + 10*t``
52 to 63  ``u_finder``
========  ============================================================

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after the first global placement. No chain ends on the first stage of
a synchronizer. Each partition declares ``scan_en``, ``scan_in`` and
``scan_out`` in its RTL, with ``scan_out`` tied low until the chains are
stitched.

Partitions
----------

Every partition port is registered on the partition side: an input goes
straight to a flip-flop and an output comes from one. A partition's port
budget gives the outside 65% of the clock period and the inside 35%.

Partition interfaces
~~~~~~~~~~~~~~~~~~~~

Messages between units are single-cycle valid pulses with no ready, sized so
that the receiver always has room (by credits or by the event pipeline).

``gcb_tile``

==================  ===  ====  ==============================================
port                dir  bits  meaning
==================  ===  ====  ==============================================
``clk``, ``rst_n``  in   1     core clock, partition reset (synchronous, low)
``feat_valid``      in   1     write one node's features
``feat_event``      in   1     event half
``feat_index``      in   6     local index
``feat_data``       in   128   features 0 to 15
``cnt_valid``       in   1     node-count message, once per event
``cnt_event``       in   1     event half
``cnt_nodes``       in   7     nodes of the event in this tile, 0 to 64
``cnt_table``       in   1     weight table of the event
``wt_valid``        in   1     write one weight
``wt_table``        in   1     table written
``wt_index``        in   4     weight index
``wt_value``        in   8     weight
``list_valid``      in   1     one beat of a neighbor list
``list_beat``       in   1     0: slots 0 to 3, 1: slots 4 to 7
``list_event``      in   1     event half
``list_index``      in   6     local index of the query node
``list_data``       in   64    beat
``edge_valid``      out  1     one edge to the crossbar
``edge_bank``       out  2     ``tile(m)``
``edge_addr``       out  7     ``{event, local(m)}``
``edge_tag``        out  11    ``{event, local(n), k[7:4]}``
``edge_credit``     in   4     one bit per bank: a credit returned
``bank_valid``      in   1     crossbar reads this tile's feature bank
``bank_addr``       in   7     ``{event, local}``
``bank_data``       out  128   features read, 3 cycles after ``bank_addr``
``resp_valid``      in   1     features of a neighbor arrive
``resp_tag``        in   11    tag of the edge
``resp_data``       in   128   features
``gather_done``     out  1     event's last edge accumulated
``done_event``      out  1     its event half
``drain_valid``     in   1     drain read of one record
``drain_addr``      in   7     ``{event, local}``
``drained_valid``   in   1     an event's records have all left the block
``drained_event``   in   1     its event half
``beat_valid``      out  1     one result beat
``beat_data``       out  192   beat; two beats a record, in order
``perf_edge``       out  1     an edge was sent
``perf_busy``       out  1     the tile was busy (see Performance figures)
``perf_lat_valid``  out  1     a latency measurement ended
``perf_lat``        out  5     the measured latency
``mbist_en``        in   1     hold out of function, macros to the collar
``mbist_start``     in   1     start the group's test
``mbist_done``      out  1     test ended, held until ``mbist_en`` falls
``mbist_fail``      out  10    fail flags in macro index order
``mbist_sig``       out  32    signature
``scan_en``         in   1     scan shift enable
``scan_in``         in   10    chain inputs
``scan_out``        out  10    chain outputs
==================  ===  ====  ==============================================

A drain read's two beats leave on ``beat_valid`` a fixed number of cycles
after ``drain_valid`` is at the tile's port (``DRAIN_LATENCY`` in the package
``gcb_pkg``) and one cycle later. The collector sends at most one drain read
every two cycles to all tiles together, so the merged beats never collide, and
at most one every 6 cycles to one tile. A tile accepts any number of drain
reads of a record until the drained message for its half.

The collector keeps an output queue of three beats ahead of ``res_data``, and
a skid register of one beat between them, which takes the head of the queue
whenever it is empty, so that ``res_ready`` only selects the port registers'
next values and the queue follows registers alone. A
record whose first beat returns while the queue has fewer than two free
entries is dropped, with every read still on its way, and the collector reads
again from that record once the queue has room. So a ``res_ready`` stall
costs one round trip of drain reads and no storage for them. The drain of an
event starts once the previous event's last record has been taken, so a
replay never crosses an event boundary. A 256-node event drains in about 555
cycles with ``res_ready`` high. The collector sends the drained message for
every event to every tile, including tiles that held no node of it.

``gcb_finder``

==================  ===  ====  =====================================
port                dir  bits  meaning
==================  ===  ====  =====================================
``clk``, ``rst_n``  in   1     core clock, partition reset
``hit_valid``       in   1     one hit's coordinates
``hit_last``        in   1     last hit of the event
``hit_coord``       in   24    ``{z, y, x}``
``load_credit``     out  1     a half is free for a new event's load
``list_valid``      out  1     one beat of a neighbor list
``list_tile``       out  2     owning tile ``tile(n)``
``list_beat``       out  1     0: slots 0 to 3, 1: slots 4 to 7
``list_event``      out  1     event half
``list_index``      out  6     ``local(n)``
``list_data``       out  64    beat
``mbist_en``        in   1     as in the tile
``mbist_start``     in   1
``mbist_done``      out  1
``mbist_fail``      out  4     fail flags in macro index order
``mbist_sig``       out  32
``scan_en``         in   1
``scan_in``         in   12
``scan_out``        out  12
==================  ===  ====  =====================================

The two beats of a list leave in consecutive cycles. The hits of one event
arrive one a cycle at most, and the finder accepts every hit it is sent: the
distributor starts an event's load only when it holds a load credit.

Memories
--------

All 44 macros are clocked by ``clk``. Every macro input is driven from a
register in its own partition through at most the memory-test multiplexer,
with the one exception of the hit store's address, and every read data bit
goes straight to a register in the same partition.

=========  ====================================  ======================  =====
partition  use                                   macro                   count
=========  ====================================  ======================  =====
each tile  feature bank, 2 x 64 nodes x 128 bit  ``fakeregfile_128x64``  2
each tile  neighbor list, 2 x 64 x 128 bit       ``fakeregfile_128x64``  2
each tile  accumulator, 2 x 64 x 384 bit         ``fakeregfile_128x64``  6
finder     hit store, per half 256 x 32 bit      ``fakeram7_256x32``     2
finder     bin table, per half 64 x 28 bit       ``fakeram7_64x28``      2
=========  ====================================  ======================  =====

The address of a two-port macro is ``{event, local}``. A read and a write of
one two-port address in the same cycle return undefined data, which the design
never uses. The macros' Liberty is typical only, so timing through them is an
estimate and carries a 10% derate. The kit has no usable behavioral model of
these macros, so ``rtl/macros/`` holds the project's own, with the LEFs' pins:
a read returns the word at the clock edge, one cycle after the address.

Size
----

The requirements estimate 20,000 cells for each tile, 20,000 for the finder
and 13,000 for the top's own logic, about 113,000 placed cells with four
tiles. At 6 distance units the design synthesizes to 103,107 cells and is
placed as 125,206, 11% over the estimate. The figures are those of the clean
``make signoff`` runs of release 1.1 recorded in runs/ (signoff-16 and
signoff-17, whose builds are the same); ``make counts`` and ``make
placed-counts`` give them.

==============  ========  ===========  =======  ==========  =====  ======  =======  ====  =====
level           estimate  synthesized  placed   clock tree  hold   repair  port     ties  other
                                                                           buffers
==============  ========  ===========  =======  ==========  =====  ======  =======  ====  =====
``gcb_tile``    20,000    16,929       20,311   96          615    1,775   409      639   -152
``gcb_finder``  20,000    19,573       21,099   124         200    1,081   161      0     -40
top's own       13,000    15,818       22,863   166         1,245  5,300   280      0     54
chip, 4 tiles   113,000   103,107      125,206
==============  ========  ===========  =======  ==========  =====  ======  =======  ====  =====

Placement adds 21% to the synthesized count, almost all of it buffers. Hold
repair adds 615 cells in each tile, 200 in the finder and 1,245 at the top,
3,905 over the chip against 12,417 in release 1.0 (commit c6817a0), where a
minimum outside delay of 0 at the partition ports took 1,220 of each tile's
2,003 and hold repair on the top's global routes 3,081 of its 3,842
(runs/compact_outline.rst). Every input port takes a port buffer. Repair of
setup, slew and fan-out adds 1,775 cells in each tile and 5,300 at the top,
where the wires between the partitions run up to 250 um. The tile's ties
drive the write masks of its macros, one tie a bit, and other is what
remains after the cells that repair removed or remapped. Distance units move
size most, and 6 units keep the finder under the estimate made for 8. The
first synthesis, of earlier RTL, gave 24,373 cells for the tile and 24,810
for the finder (runs/synthesis.rst).

Floorplan
---------

The floorplan follows the data flow. Hits enter on the west edge into the top's
west region, which holds the input buffer, the distributor, the register port,
the memory-test controller and the reset synchronizers, south of the finder.
The tile block takes the east part of the die: two rows of two tiles with the
hub channel between the rows and a column channel between the columns. The
crossbar and the collector's merge sit where the two channels cross, at the
centre of the tile block, and the result stream runs east along the hub
channel to the east edge.

==============  ==================  ==================  ==================================
level           die (um)            core (um)           derivation
==============  ==================  ==================  ==================================
``gcb_tile``    120.096 x 86.4      119.232 x 85.32     10 steps of 8.64 um hold two
                                                        33.6 um macros stacked with a
                                                        routing band below; width from
                                                        the synthesized area at 52%, in
                                                        0.432 um steps (Compact outline)
``gcb_finder``  94.608 x 77.76      93.744 x 76.68      9 steps of 8.64 um hold a 42 um
                                                        hit store and both 6 um bin
                                                        tables; width from the area at
                                                        54%
``laredo_gcb``  379.296 x 189.54    374.976 x 185.22    height from the tile block
                                                        (2 x 86.4 + 12 um hub channel +
                                                        margins), width for 2:1
==============  ==================  ==================  ==================================

The RTL is frozen at commit 08f95ea, and the outline with it: the floorplan
stage derives it from the synthesized areas of that RTL (52.0% in the tile and
53.8% in the finder at the floorplan). A later RTL change needs a reason from
a report, a review or a failing test, and the outline is derived again only
if the synthesized area moves it by a step. Release 1.0 (commit c6817a0) had
tiles of 11 steps (109.296 x 95.04 um) in a die of 413.856 x 206.82 um; release
1.1 derived the compact outline below from the same RTL.

Changes after the freeze:

=========================  ==================================================
change                     reason
=========================  ==================================================
``res_data`` loads         the top's sign-off run missed setup by 41 ps at 35
whenever the result port   endpoints from ``res_ready`` through the load enable
may advance, and           of the 192 output registers, which also waited on
``res_valid`` marks an     the queue's count. ``res_ready`` now enables them
empty queue                alone.
A skid register between    the top's second sign-off run (commit 2650616)
the queue and the result   missed setup by 26.3 ps at 46 endpoints from
port, which the queue      ``res_ready``: the queue's count and read pointer
feeds whenever it is       still waited on it, three gates behind the port,
empty                      and ``res_ready`` reached the count 240 um away.
                           The queue now follows registers alone, and
                           ``res_ready`` only selects the port registers'
                           next values.
The output queue holds     with the skid register, the top's 11 core scan
three beats, not four      chains grew to 428 flip-flops, over the limit of
                           420. The queue and the skid hold four beats as the
                           queue did before, and the chains return to 410.
=========================  ==================================================

Figures are those of the placement recorded in runs/ (Placement of all three
levels) and follow the synthesized areas. Channels are 12.0 um (hub), 11.88 um
(between the tile columns) and 11.664 um (finder to tile block). A tile
flipped about its vertical axis lands on the top's M5 tracks and sites when
its x is 0.216 um off the 0.432 um grid, and one flipped about its horizontal
axis lands on the M6 tracks when its y is 0.032 um off the 0.064 um pitch,
which sets the channel widths.

Every wire between the tile rows and the tile columns passes the square where
the hub and column channels cross, about 500 nets in each direction
(runs/route_top_fourth.rst). Global placement keeps its cells 2 um clear of
that square, by a soft blockage that legalization may still use, so that its
tracks are left to the wires.

Each tile is one hardened block placed in R0 (``u_tile0``, north-west), MY
(``u_tile1``, north-east), MX (``u_tile2``, south-west) and R180 (``u_tile3``,
south-east), so that its hub-facing edge and corner face the centre. Its ten
macros stand upright in MY, pins east, in five columns of two at the tile's
outer end, with 5.03 um pin channels between the columns for the port
registers and test multiplexers. The accumulator slices take the columns
nearest the logic, then the neighbor lists, then the feature banks. The
finder's macros stand in MY along its west edge, the two hit stores side by
side and the bin tables above them.

Partitions route M2 to M6 and leave every third M6 track free for the top.
A tile's pins lie on the two edges of its hub corner, grouped by the top-level
unit at the other end and counted from the corner. Every bit of the crossbar
is exchanged between the tile rows and between the tile columns, four wires a
bit across each centre line. The low half of the bank and response data
(bits 0 to 63) and the result beats are on M6 along the column-channel edge
(2 um to the far corner less 2 um), where the tiles of a row face each other and the collector
merges their beats first. The high half (bits 64 to 127) is on M5 along the
hub edge (12 to 30 um), where the tiles of a column face each other across
the hub channel. Neither channel then carries the whole crossbar lengthwise.
The narrow crossbar and collector ports, the clock and the reset are on M5
at the corner of the hub edge (2 to 10 um), the test, scan and performance
ports next (32 to 58 um), and the distributor's and the finder's buses at the
outer end (60 um to the far corner less 2 um), below the feature and list
columns that they feed. The finder's pins are on M5 along its south edge, facing the west region. The partitions' abstracts
block each of their own M6 tracks as one minimum-width wire, so the top's
third track stays usable, and block M1 to M5 whole but for a gap at each pin.
The gap opens the pin's track for two pitches beyond the pin and keeps the
tracks beside it blocked as minimum-width strips, because the whole-layer
blockage is wide metal and needs 0.072 um of spacing. The partitions' own
signal wires are left out of the abstracts. The top routes M2 to M7, and its pins are on M6 on
the west and east edges and on M7 on the south edge.

Compact outline
~~~~~~~~~~~~~~~

Release 1.1 recovers area with the RTL unchanged: the
outline of release 1.0 left the west region and the band above the tiles'
macros nearly empty, and release 1.1 aims at a die of at most 72,000 um2. It
keeps the arrangement above, and the finder's outline, and derives a smaller
outline from the same rules. The die-area goals of the sign-off limits still
bind each level. The die's height is set by the tile block,
so the tile's height decides the die, and its width then follows from the 2:1
ratio. A tile's height is a whole number of 8.64 um steps, so that all four
mirrored copies stay on the top's rows and M6 tracks.

==============  ==================  ===========  ================================
level           die (um)            area (um2)   derivation
==============  ==================  ===========  ================================
``gcb_tile``    120.096 x 86.4      10,376       10 steps hold the two 33.6 um
                                                 macro rows with 1.5 um of rows
                                                 above them and a 12.4 um band
                                                 below; width from the area at
                                                 52.0%, rounded down a step to
                                                 stay within the die-area goal
                                                 of 10,388 um2
``gcb_finder``  94.608 x 77.76      7,357        unchanged
``laredo_gcb``  379.296 x 189.54    71,892       2 x 86.4 + 12 um hub channel +
                                                 margins, width for 2:1
==============  ==================  ===========  ================================

With 10 steps the tile's width grows from 109.296 to 120.096 um. The die-area
goal of each level still binds, and a narrower, taller tile of the same
utilization has a longer edge margin, so the width is rounded down to the
step that keeps it within 10,388 um2 (52.00% of the core, 120.528 um would be
10,414 um2). The macro rows are derived from the outline, stacked down from
the core's north edge at the halo, on 2.16 um steps that keep the macros on
the row pairs and their M4 pins on the tracks. They land at 12.96 and
49.68 um as before, and the empty band above them in release 1.0 (11.8 um)
is gone. The column-channel group now ends at the north corner less the
corner margin (2 to 84.4 um): 321 pins on M6 in 82.4 um, against about 425
positions at the two-track spacing on the two thirds of the tracks that the
tile keeps. On the hub edge, the distributor's and the finder's buses
(feature write, node count, weights and neighbor lists, 233 pins) take the
outer end (60 um from the corner to the far corner), below the feature and
list columns that they feed and nearer the west region, and the test and
performance ports take 32 to 58 um. With those buses in the middle of the
edge, as in release 1.0, their wires ran west along the band below the
macros to the feature and list columns, and the tile's global route
overflowed on 374 gcell edges at the band's east end.

The top's tile block is then 252.1 um wide, and the west column, west of the
finder channel, 113.2 um. The finder (94.608 um) stands in it at the north
edge as before, and the top's own west logic has 113.2 x 95.8 um south of it.
The area that the partitions leave to the top, channels and margins included,
is 23,030 um2, and the top's own cells of release 1.0 (3,914 um2 placed)
fill 17% of it. Those cells sit mainly in the west region and in the two
channels, whose widths and crossing are unchanged, and the wires between the
tiles are shorter by the 8.64 um that each tile lost in height.

A tile of 9 steps (77.76 um) is 133.488 um wide at 52% and would give a die
of 344.736 x 172.26 um, but its west column is only 51.8 um wide and the
finder (94.608 um) does not fit it: the floorplan stage stops there. Grown to
take the finder, that die would be about 75,800 um2. With the finder's outline
of release 1.0, 10 steps are therefore the smallest. A finder of the same
area reshaped to 65.664 x 112.32 um would let a 9-step tile give about
65,000 um2 at 2:1, with about 4,200 um2 below the finder for the top's west
logic. That outline was not tried, because it needs a new floorplan of the
finder, whose two hit stores then stack.

At the bump pitch of 43.2 um, 9 x 5 bumps fit the new die, 45 against 50,
about 32 mA a bump over the tiles. The pitch becomes 36.0 um, five of a net's
M9 strap pitches, which gives 11 x 5 bumps centred on the die, 28 VDD and 27
VSS, about 27 mA a bump over the tiles at release 1.0's 386 mW. The drop budget stays 1% inside a partition
and 2% at the top.

Clocks
~~~~~~

``clk`` enters on the south edge below the centre of the tile block and
climbs the column channel to the centre, where the four tiles' clock pins
face each other, then runs west along the hub channel to the finder and the
west region. In ``shift``, ``test_mode`` selects ``scan_clk`` at the clock
multiplexer at the root. ``reg_clk`` clocks only the register port's
``reg_clk`` registers in the west region. Each partition builds its own tree
from its clock pin, with the SRAM clock pins on the register tree. Trees use
LVT BUFx12f and BUFx16f cells routed on M5 and above, aiming at 50 ps of slew
and 25 ps of skew. A partition's timing views are written with its clock
propagated, so that they hold its insertion delay (140 to 200 ps at SS), and
the top's tree balances its own registers against it. The flow repairs hold in
``shift`` as well, where ``scan_clk`` clocks the ``reg_clk`` and ``clk``
trees together and the register port's paths into the core are timed on one
clock.

Power
~~~~~

Rails are on M1 and M2. Each partition has straps on M5 and M6, and its M6
straps are its power pins. The top adds M7 over everything and M8 and M9 fed
from the bump array above the block. The SRAMs' M4 rails take M5 straps at
half the pitch in the tile and at a quarter of it in the finder, whose bin
tables are only 6 um high. The top's M5 straps are at 10.8 um, twice the
partitions' pitch, because every strap crossing a rail takes a via stack that
closes M3 and M4 tracks in the channels. The column channel's rows are fed
from the M5 straps inside it alone, so it takes a second pair, placed in the
middle of the widest stretch without one. M8 and M9 are 2.0 um wide, the
layers' maximum, at 7.2 um for each net. The IR-drop budget of 3% per rail is
shared as 1% inside a partition and 2% at the top, with 1.5 mW for each
two-port and 2.0 mW for each single-port macro.

Routing and repair
~~~~~~~~~~~~~~~~~~

Each level is repaired for slew, capacitance, fanout, setup and hold after
placement and after the clock tree. On the global routes the partitions are
repaired again in full, hold to a margin of 10 ps, as their ports' hold
budgets take the short paths from the input ports. The top only sizes cells
there for setup, because buffers on the global routes fill its channels
(runs/route_top_third.rst), and it adds no hold buffers there: in release 1.0
hold repair on the global routes added 3,081 of its 3,842 hold buffers, on
paths whose extracted slack without them was 15 to 32 ps. Detailed routing
follows. Where it does not close,
it starts again while the starts gain, within 30 minutes.

The ECO stage then works on the routed database with the route stage's
extraction, or with estimates from the global routes where extraction was
refused. It repairs only the checks that fail, locks every cell it leaves
alone while the new ones are legalized, and routes again only the nets whose
pins changed. A level with nothing violated keeps its routed database. Before
any cell changes, the drivers of nets over or near the slew limit take the
SLVT cell of their own size, and at the top the nets still over the limit
whose wire runs more than 1.5 times their pins' half-perimeter are routed
again ahead of the others, bounded to that length. A step that leaves more
markers or worse figures is dropped with its database. At the top the ECO
stage repairs every hold slack under 5 ps to 5 ps, because the router's final
hold slack at FF was within 1.3 ps of sign-off's in release 1.0. Repaired to
10 ps, the first layout of the compact outline took 1,480 buffers there.

Bump map
~~~~~~~~

The top's M9 straps are fed from a regular array of 55 bumps above the block,
11 columns by 5 rows at a pitch of 36.0 um in both directions, centred on the
die. VDD and VSS alternate along every row and every column, and the bump in
the south-west corner is VDD, so each inner bump has four neighbours of the
other rail. A pad connects only to the M9 straps of its own net that lie wholly under
it, along the full height of the pad.

==============  ======================================================
item            value
==============  ======================================================
pitch           36.0 um in x and y (five pitches of a net's M9 straps)
pad             16 um square
bumps           11 x 5, 28 VDD and 27 VSS
first bump      VDD at (9.648, 22.770) um
feed            points one strap width apart along each strap of the
                bump's net under its pad
==============  ======================================================

The block draws about 380 mW at the typical corner (14.2 mW in the top's own
cells, 84 mW in each tile and 30 mW in the finder at their own sign-off runs),
which is 545 mA a rail at 0.7 V, nearly nine tenths of it in the tiles. A net's
M9 straps repeat every 7.2 um and a bump feeds only its own net, so the pitch
is a multiple of 7.2 um. Release 1.0 used 43.2 um, 10 x 5 bumps on its larger
die; on the compact die 9 x 5 of them fit, about 32 mA for each bump over the
tiles, so the pitch is 36.0 um, which leaves about 27 mA for each of the 35
bumps over the tiles.

The sign-off takes the feed points as the power sources of VDD and VSS from an
included file, generated from the top's finished DEF by
``scripts/bump_map.py build/laredo_gcb/8_finish.def
signoff/laredo_gcb.bumps.toml``. The script stops with an error when a bump
has no strap of its net under its pad or when the DEF has no M9 straps, and it
must be run again after any change to the M9 straps.

The first grid, with M8 and M9 straps of 1.6 um at 21.6 um, dropped far more
than the top's share of 2%. The sign-off's solver places a hardened block's
current at the centre of each rectangle of its supply pins, so a tile's 120 mA
entered the top's grid at the middle of its thin M6 straps, the M8 and M9
straps could not spread 35 mA from a bump, and the column channel held one M5
pair, east of which its cells were fed over the rails alone. On copies of one
finished layout, with grids edited outside the flow and not checked for DRC,
the sign-off's IR check gave:

=================================  =======  =======  ==========================
grid and partition pins            VDD      VSS      worst place (um)
=================================  =======  =======  ==========================
first grid: M8 and M9 1.6 um at    13.86%   17.88%   tile centres, (235.7, 154.4)
21.6 um, pins whole                                  and (235.7, 52.5)
the same, pins in 5.4 um pieces    4.45%    7.73%    column channel (300.2, 148.0)
M8 and M9 2.0 um at 10.8 um        2.79%    2.81%    column channel (300.2, 148.0)
M8 and M9 2.0 um at 7.2 um         1.99%    2.43%    column channel (300.2, 148.0)
the same, two M5 pairs in the      1.48%    1.76%    hub channel (246.8, 101.8)
column channel                                       and (247.4, 98.8)
=================================  =======  =======  ==========================

The flow builds the last row: the abstracts write each M6 supply pin in
pieces of 5.4 um, the M8 and M9 straps are 2.0 um wide at 7.2 um for each
net, and the column channel takes a second M5 pair. On the top's layout of
commit e353dc5 the sign-off's IR check gave 1.39% on VDD and 1.46% on VSS
(runs/signoff_top_second.rst).
