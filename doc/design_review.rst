Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Each row gives a case that the plan failed, its severity, the change
now in the specification, and the bench run (``+test=NAME``) or flow run that
must show it. A run named here that has not passed yet is listed as open in
the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A drain stalled by ``res_ready`` for 200 cycles while event k+2 loads
       lets k+2's first edges overwrite undrained records of event k in the
       same accumulator half.
     - high
     - Drained flag per accumulator half. A tile starts no gather into a half
       before it is drained, and the stall carries back to ``hit_ready``.
     - ``stalls``
   * - R2
     - A 5-hit event gives each node four empty slots of weight zero, so a
       maximum over negative products reads 0. In a 1 to 3 hit event some
       tiles get no node and never finish.
     - high
     - Code 255 marks an empty slot and is skipped. A node without an edge
       reports sums 0 and maxima -128. Each tile receives its node count.
     - ``sizes``, ``cases``
   * - R3
     - A memory-test start in mid-traffic drops a result beat, overwrites the
       finder's stores and lets tiles keep reading banks under test.
     - high
     - The start waits for the next event boundary and for the last
       ``res_last``. Every partition is held out for the whole test and reset
       afterwards.
     - ``mbist_traffic``
   * - R4
     - With the queues inside the tiles, the grant loop crosses two partition
       boundaries and gives 0.57 to 0.82 edges a cycle against 0.82.
     - high
     - The 16 queues sit in the crossbar, which grants and pops in one cycle.
       Tiles send each edge once under credits.
     - ``workload`` (``tile_edges_per_cycle``), ``onebank``
   * - R5
     - Choosing between link and next head in its own register costs a third
       cycle per hit, 768 cycles a walk against 624.
     - high
     - One functional 2:1 multiplexer ahead of the test multiplexer on the
       hit store's address, two cycles a hit.
     - ``workload`` (``event_interval_cycles``), ``onebank`` (one bin), timing
       of the address path in every mode
   * - R6
     - Separate drain buses and 136-bit list buses put up to 1,552 wires across
       the centre line against about 1,285 tracks.
     - high
     - Drain beats merged at the centre into one 192-bit stream, lists in two
       64-bit beats, about 915 wires.
     - global route of the top with its congestion map
   * - R7
     - With one query per unit, 7, 10, 11 and 12 units need 629, 624, 624 and
       638 cycles an event.
     - high
     - ``DIST_UNITS`` is 6, 8 or 9 (602, 608, 609 cycles of rounds).
     - ``workload`` at the chosen value
   * - R8
     - An edge of node j two or three cycles after another edge of j reads
       before the first one's write, or meets it at the same address.
     - medium
     - Every result still on its way to the macro is forwarded by node and
       event, the newest on the one-cycle path.
     - tile unit test (spacings 1 to 4), ``onebank``, ``cases``
   * - R9
     - A bin table read and written per hit on one port halves the load rate.
     - medium
     - Bin heads and counts in registers during the load, one bin-table write
       per hit.
     - ``workload``, ``stalls`` (slow arrival)
   * - R10
     - Ten tile macros of 8.36 x 33.6 um do not fit along the outer edges with
       their pins facing the logic, and an 81.5 um tile height falls off the
       row and M6 grid when mirrored.
     - medium
     - Macros upright in columns at the tile's outer end with pin channels.
       Tile height in steps of 8.64 um and width in steps of 0.432 um.
     - tile floorplan and the floorplan check
   * - R11
     - Four register writes take longer than one event, so an event is
       weighted by a half-written table.
     - medium
     - Shadow registers and a commit bit taken at an event boundary.
     - ``weights``
   * - R12
     - A core reset after the acknowledge clears the read data, and
       ``reg_ack`` rises with reset data.
     - medium
     - The read-data hold register is loaded only by a request and is not
       cleared by the core reset.
     - ``resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Eight edges of feature 127 at weight 127 sum to 129,032 in 16 bits and
       the 8-bit maximum of a 16-bit product is undefined.
     - high
     - Weights are fractions with 7 fractional bits. Each product is shifted
       right by 7 and saturated to int8, and that value feeds both sum and
       maximum. Eight of them fit 16 bits.
     - ``cases`` (saturation case), ``sizes``
   * - S2
     - Hits interleaved by detector region (hit n from region n mod 4) put all
       of tile 3's nodes at the end of the find, about 769 cycles an event.
     - high
     - Node n goes to tile ``(n + n/4 + n/16 + n/64) mod 4``, local index
       n/4, for storage, banks and drain.
     - ``workload`` (region-interleaved events), ``cases``
   * - S3
     - A hit accepted in the cycle after the boundary that closes input for
       a memory test is cleared by the reset after the test, so the next event
       loses its first hit.
     - high
     - The input buffer is kept through the test and excluded from the reset
       after it. Its hits are loaded first.
     - ``mbist_traffic``
   * - S4
     - Tiles at different events take a new weight table at different
       boundaries, so one event mixes old and new weights.
     - medium
     - The distributor takes a commit at an event boundary, writes the table
       the event pipeline does not use, and names the table in every event's
       node-count message. Tiles keep both tables.
     - ``weights``
   * - S5
     - A core reset clears the core's acknowledge while ``reg_req`` is still
       high, so the request executes again after the reset.
     - high
     - The core acknowledge is not cleared by the core reset. It is cleared
       only when the synchronized request is low, and a request is taken only
       while it is low.
     - ``resets``
   * - S6
     - The 8-bit distance code and its mapping to 16 weights were undefined,
       and ``min(d2, 254)`` gives nearly every edge the same weight.
     - medium
     - ``code = min(d2 >> 4, 254)`` and weight index ``code[7:4]``, ranked on
       the full ``d2``.
     - ``cases``, ``workload``

Review of release 1.1
---------------------

The compact outline, the partitions' new aspect and the hold budgets were
reviewed against the requirements before their layouts were taken further,
in the same way. Each row gives the case, worked with numbers, and what
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The changed plan had no derivation of the new outline in its Floorplan
       section, no stated reason for changing the outline after the freeze,
       and no source for the 72,000 um2 ceiling against the top's die-area
       goal of 85,594 um2.
     - high
     - The Compact outline subsection derives every level's outline and
       states that release 1.1 changes it to recover area with the RTL
       unchanged. The die-area goals stay as they are and bind each level,
       and the floorplan stage keeps a partition within its goal.
     - ``check-floorplan``, die area in the sign-off of each level
   * - T2
     - The 10 x 5 bump array at 43.2 um does not fit the new die: it needs
       404.8 um of the 379.296 um width. At 43.2 um, 9 x 5 bumps fit, 45
       against release 1.0's 50, about 32 mA a bump over the tiles.
     - high
     - The pitch becomes 36.0 um (five of a net's M9 strap pitches): 11 x 5
       bumps, 28 VDD and 27 VSS, about 27 mA a bump over the tiles.
     - IR drop in the top's sign-off
   * - T3
     - The tile's column-channel pin span of 2 to 92 um is longer than the
       new 86.4 um edge.
     - medium
     - The span runs to the far corner less the corner margin (2 to 84.4 um),
       derived from the outline.
     - ``check-floorplan``, the tile's placement
   * - T4
     - With the routed hold margin cut from 20 to 10 ps, input paths that
       keep hold buffers (budgets of 0 to 5 ps) may read about 0 ps once
       extracted.
     - high
     - No change to the margin. The partitions' ECO stage repairs every hold
       miss on the route stage's extraction, and the partitions' sign-off
       judges hold at SS and FF in every mode.
     - hold in the partitions' sign-off
   * - T5
     - The finder's budgets kept only 2.3 to 6.5 ps of the stated 15 ps
       margin, because they came from flat timing alone while timing on the
       views gave 12 to 14 ps less; the tile's responses kept 11.9 ps.
     - medium
     - Every budget is taken from the lower of both measurements over the
       modes and corners, less 15 ps (finder hits 0, reset 10, scan in 5,
       memory-test control 20; tile responses 50, drain 90, bank read 55).
     - hold at the partition pins in the top's sign-off and in flat timing
   * - T6
     - The 10 ps allowed for the top's change is below the clock tree's skew
       at FF (about 15 ps).
     - low
     - No change. A budget that the new top misses shows as a hold miss at
       the partition pin in the top's own timing, which the top repairs, so
       it costs buffers and never a miss at sign-off.
     - hold at the partition pins in the top's sign-off
   * - T7
     - An ECO that repairs only hold slack under 5 ps leaves paths between 5
       and 10 ps, which sign-off's extraction may read below 0.
     - medium
     - The ECO repairs every hold slack under the 10 ps margin.
     - hold in the top's sign-off at SS and FF
   * - T8
     - The 6,000 hold-buffer target rests on the placement-stage repair not
       adding back the 3,081 buffers that the global routes added.
     - medium
     - Measured: in the layout of commit 1a988dc the top's tree stage adds
       1,238 hold buffers, the route stage 4 and the ECO 3, 1,245 in all, and
       the chip holds 3,905. The ECO's repair, which kept slack in hand at
       ends that already met its margin, had first added 1,820
       (runs/compact_outline.rst).
     - placed cells by origin (``make placed-counts``)
   * - T9
     - The top overruns its 65% on the feature write (639.4 ps) and on
       ``beat_valid`` (722.1 ps), and a tile closed against 305.9 ps on those
       pins would miss at the top by up to 98.4 ps.
     - medium
     - The tile's constraints and sign-off give the feature write 69% outside
       and ``beat_valid`` 77%, and the tile closes against the rest.
     - setup in the tile's sign-off, port budgets in the top's
   * - T10
     - Hold budgets above 0 on registered outputs remove no buffer and only
       add a promise for the top.
     - low
     - Kept at the measured least less 15 ps, as every budget is, so that the
       budget states what the top gives. The top's own timing checks it.
     - hold at the partition pins in the top's sign-off
   * - T11
     - A default of the largest budget with smaller ones by group fails
       unsafe for a port that no group names.
     - low
     - The constraints default every port to 0 and raise the groups. The
       sign-off configuration's first entry is only an upper bound that the
       constraints must stay under, and its groups narrow it.
     - the constraints as read by each partition's sign-off
   * - T12
     - 10 steps is the smallest tile only with the finder of release 1.0: a
       9-step tile with a finder reshaped to 65.664 x 112.32 um gives 360.72
       x 180.36 um (65,059 um2).
     - low
     - The finder's outline is a fixed input to the derivation, stated as
       such. The reshaped finder was not tried; it needs a new finder
       floorplan and leaves about 4,200 um2 for the top's west logic.
     - open
   * - T13
     - Only inner bumps have four neighbours of the other rail.
     - low
     - The bump map says so.
     - none needed
