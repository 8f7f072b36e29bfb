Hit arrival window
==================

The specification holds one event per 624 cycles when each event's hits
arrive within 550 cycles. The bench's ``arrival`` run (eight 256-hit events,
first hits 624 cycles apart) stalls ``hit_ready`` in 123 cycles at a window
of 550 cycles on the RTL of commit 3256bc4, unchanged up to commit af46706.
Every figure below comes from that run, with the bench's default seed, on
variants of that RTL built in a scratch copy. The variants were not
committed.

Where the cycles go
-------------------

Event ``k+2`` loads into the feature-bank half of event ``k``, so its first
hit must wait until every tile has gathered event ``k``. With hits over 550
cycles that leaves 698 cycles from the last hit of event ``k``. Signals traced
in the RTL simulation of the run give this split (cycles after the
distributor took the last hit):

===============================================  ============  ==========
step                                             cycles        budget
===============================================  ============  ==========
finder's bin read and walk of the first six      22
hits, before its first round starts
first round, fed by the walk at two cycles a     16
hit up to candidate 13
first list at a tile                             48
last list at a tile                              642           608 (find)
last edge sent, slowest tile                     +30 to +113   about 90
                                                 after the
                                                 last list
last bank read to the feature half freed at      12, then 2
the distributor, then the first hit taken
===============================================  ============  ==========

The find runs 642 cycles to its last list against the 608 of the plan's
budget (Throughput and latency budget), because the first round must wait for
the walk of its 14 candidates. That leaves about 36 cycles for the gather's
tail and the path back. The tail is the backlog of a tile at the last list.
Each round of six queries sends a tile 0 to 6 lists of eight edges, 12 edges
on average, and a tile takes at most one edge a cycle, so its backlog follows
a random walk with little drift. At 550 cycles, events 3 to 7 freed their half
16 to 34 cycles late.

Attempts
--------

=============================================  =============  =============  ===============
variant                                        stall cycles   largest        tile edges a
                                               at 550         window with    cycle, workload
                                                              no stall       run alone
=============================================  =============  =============  ===============
as built                                       123            511            0.8663
crossbar queues of 6, not 4                    144            505            0.8803
tile edge pool of 26 entries, not 18           112            516            0.8706
both                                           116            515            0.8883
drain reads take no response slot (bound)      94                            0.8990
feature half freed at the last bank read       27             525            0.8663
(bound)
that, with the edge pool of 26                 18             520            0.8706
that, with every change above                  21
feature half freed when the last edge is sent  38
(not legal, reads still due)
every bound above, the illegal one included    0
=============================================  =============  =============  ===============

The first three rows are the levers of the crossbar's matching and the tile's
buffering. The crossbar already grants the matching of the largest total queue
length over all 24 pairings, so deeper queues and a larger pool raise the
sustained rate by 1 to 3% and move the stalls by little. The bounds that
follow were built to measure a lever before designing it, and no design of
that kind can do better. Drain reads free of the response slots stand for a
response queue in the tile with the crossbar masking grants only when it is
full. Freeing the feature half at the last bank read, three cycles after the
crossbar queues hold no edge of the event and every tile has sent its last
one, stands for a new done signal from the crossbar to the distributor,
passed there with no register stage. That bound gave wrong results in the
``workload`` run, so it is optimistic as well.

The three levers together still stall at 550 cycles, and each design would
cost registers at the crossing of the channels (the crossbar's queues) or new
wires to the distributor. The target is left open with the largest window that
holds with the default seed, 511 cycles (over seeds 1 to 1000 it is 320
cycles, runs/release_1_2.rst), and the lowest tile edge rate of the sign-off
bench, 0.8424 edges a cycle, both unchanged. What limits it is the finder's
first round and the tiles' single edge a cycle against bursts of lists. A walk
at one hit a cycle would bring the first round about 12 cycles earlier, since
later rounds are bound by their 14 tests and not by the walk, and still leave
the slowest tails (66 to 113 cycles) over the time they would have. A fix
needs both a shorter find and a gather tail that does not grow with the
bursts, which is a change to the plan (Data flow and units), not to one unit.

Stall counts do not fall steadily with the window (the edge pool of 26 passes
at 516 cycles and stalls in 2 at 518), so a largest window is the largest
tried that passes, with every smaller one tried passing too.
