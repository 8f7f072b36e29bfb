run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
placement-1,2026-12-25,0379c2d,gcb_tile,5_place,139.3,0.0,,0,,,16851,RTL of the working tree before d697a7b; func and mbist alike; hold not timed
placement-1,2026-12-25,0379c2d,gcb_finder,5_place,40.8,0.0,,0,,,20675,RTL of the working tree before d697a7b; func and mbist alike; hold not timed
placement-1,2026-12-25,0379c2d,laredo_gcb,5_place,-1282.0,-2437.4,,43813,,,23531,scan bit 12 still constrained as the reg_clk chain; views of placed partitions; not routable
placement-2,2026-12-25,d697a7b,gcb_tile,5_place,60.8,0.0,,0,,2726.9,17624,uncommitted rtl/gcb_tile_gather.sv (sha256 ff85298177cd); mbist +80.7 ps; hold not timed
placement-2,2026-12-25,d697a7b,gcb_finder,5_place,40.8,0.0,,0,,3445.6,20675,func and mbist alike; hold not timed
placement-2,2026-12-25,d697a7b,laredo_gcb,5_place,60.8,0.0,,41955,,3583.6,22752,views of placed partitions; hub channel 11233 of the overflow; not routable; hold not timed
top-congestion-0,2026-12-25,214625b,gcb_tile,5_place,65.3,0.0,,0,,,19051,flow of efbaca0 run in build/hub; pins along the whole hub edge; func and mbist alike; hold not timed
top-congestion-0,2026-12-25,214625b,laredo_gcb,5_place,57.3,0.0,,43443,,3636.3,23402,flow of efbaca0 run in build/hub; hub channel 13189; M6 runs in the abstracts close the free tracks; hold not timed
top-congestion-1,2026-12-25,214625b,gcb_tile,5_place,95.8,0.0,,0,,2922.7,19124,uncommitted flow: pins grouped on the hub corner's two edges; abstract per M6 track; func and mbist alike; hold not timed
top-congestion-1,2026-12-25,214625b,gcb_finder,5_place,40.8,0.0,,0,,3445.6,20675,uncommitted flow: abstract per M6 track; func and mbist alike; hold not timed
top-congestion-1,2026-12-25,214625b,laredo_gcb,5_place,50.4,0.0,,6,,3642.2,23524,uncommitted flow; hub channel 0; 6 tracks at the column-channel edge of u_tile2; detailed-routing forecast 86159 violations; hold not timed
route-1,2026-12-25,7739f4f,gcb_tile,8_finish,41.1,0.0,14.0,0,0,,21318,RTL of 214625b; setup at SS, hold worst at FF; func and mbist alike; flow's own extraction; 1822 hold buffers
route-1,2026-12-25,7739f4f,gcb_finder,8_finish,37.3,0.0,16.5,0,0,,21437,RTL of 214625b; setup at SS, hold worst at FF; func and mbist alike; flow's own extraction; 579 hold buffers
route-1,2026-12-25,e2a8179,laredo_gcb,6_cts,36.2,0.0,30.2,1667,,,,views of the routed partitions; hold at SS only; global route of the route stage stopped on overflow (M3 to M5 in the channels)
signoff-1,2026-12-25,7739f4f,gcb_tile,signoff,52.1,0.0,8.0,0,0,3114.4,17060,sign-off command; 20 checks pass; electrical slew 18 pins over (worst 0.3365 ns); bench-built checks could not build
signoff-2,2026-12-25,3794ccf,gcb_tile,signoff,,,,,,,,bench coverage mutants power ir pass (IR 0.58%); gatesim fails (assertions at a random start; fault macro name)
top-congestion-2,2026-12-25,c0192b4,laredo_gcb,6_cts,,,,1667,,,,top netlist of route-1; GR trials on the tree database of route-1: tile pins as before; 1667 to 4738 tracks at adjustments 0.2 and 1 to 134 at 0 (runs/route_top_second.rst)
top-congestion-3,2026-12-25,c0192b4,laredo_gcb,6_cts,,,,14125,,,,top netlist of route-1; scratch flow: beats on the tile's hub edge; 878 at adjustment 0; not kept
top-congestion-4,2026-12-25,c0192b4,laredo_gcb,5_place,14.8,0.0,,35782,,3745.4,24454,top netlist of route-1; scratch flow: tile's wide buses as M6 pins inside the tile near the hub corner; not kept
top-congestion-5,2026-12-25,c0192b4,laredo_gcb,6_cts,19.1,0.0,10.2,95,,,22581,top netlist of route-1; scratch flow: crossbar low half on the column edge and high half on the hub edge; placement overflow 1; 32 at adjustments 0.15; kept in 8d29213
top-congestion-6,2026-12-25,c0192b4,laredo_gcb,7_route,,,,85,3694,,,top netlist of route-1; scratch flow of 8d29213 (top M5 straps at 10.8 um); route repair without design repair; 3727 hold buffers; detailed route stopped at 3694 violations; extraction refused on shorts
route-2,2026-12-25,f296a52,gcb_tile,8_finish,45.8,0.0,15.2,0,0,,21295,RTL of 08f95ea; setup at SS and hold at FF by the flow's extraction; 1787 hold buffers; views with propagated clock
route-2,2026-12-25,f296a52,gcb_finder,8_finish,36.6,0.0,18.3,0,0,,21424,RTL of 08f95ea; setup at SS and hold at FF by the flow's extraction; 563 hold buffers; views with propagated clock
top-congestion-7,2026-12-25,caf8f46,laredo_gcb,7_route,,,,2057,,,22117,scratch flow: the tile's distributor pins at the outer end of the hub edge and test pins nearer the corner; placement overflow 0; 4058 hold buffers on the global routes and 2057 gcell edges over after repair; not kept
route-3,2026-12-25,baeabd9,laredo_gcb,8_finish,-110.0,-2730.3,-28.2,13,1749,3520.5,24180,views of route-2; WNS TNS hold from the repair on the global routes (extraction refused on 405 shorts); 2228 hold buffers; detailed route stopped at 1771; area at placement
signoff-3,2026-12-25,baeabd9,gcb_tile,signoff,52.9,0.0,15.1,0,0,3108.8,21295,sign-off command with --record; 27 checks pass; record failed only on a stale pending row
signoff-4,2026-12-25,baeabd9,gcb_tile,signoff,52.9,0.0,15.1,0,0,3108.8,21295,sign-off command on the same layout; SIGNOFF PASS (28 checks, record included)
signoff-3,2026-12-25,baeabd9,gcb_finder,signoff,41.2,0.0,17.4,0,0,3511.1,21424,sign-off command with --record; SIGNOFF PASS; IR 0.85%
signoff-3,2026-12-25,baeabd9,laredo_gcb,signoff,-41.2,-309.8,,,1749,,24180,sign-off command; lvs routing parasitics electrical slack fail on the route's markers (150 shorts one open) slew at 43 pins and res_ready setup; hold met; bench gatesim coverage mutants power ir pass
trial-1,2026-12-25,806f30d,laredo_gcb,5_place,,,,,,,,collector's queue and result registers held to a region in the east hub channel (not kept); placement wire 701919 um against 406696 and an estimate of 127194 gcell edges short; stopped before the tree
trial-2,2026-12-25,d7c39c1,laredo_gcb,7_route,-103.0,-8827.8,,2700,,,,no region; new abstracts; setup repair on the global routes inserted 4525 buffers; stage stopped on overflow after repair
trial-3,2026-12-25,cd0c1f9,laredo_gcb,7_route,-43.3,-131.4,,98,2300,,,as trial-2 with setup repair sizing only; 1995 hold buffers; 9 router markers against the partitions; extraction refused on shorts
trial-4,2026-12-25,cd0c1f9,laredo_gcb,5_place,,,,,,,,one site of padding on each side of 99 complex-gate masters (not kept); placement estimate of 56148 detailed-routing violations against 28984 without; stopped
trial-5,2026-12-25,cd0c1f9,laredo_gcb,7_route,-90.6,-3328.5,10.4,,15581,,,trial-3's tree database with design repair on the global routes and the router's crosstalk cures off: 344 buffers for slew; setup repair still added 819 buffers and hold repair 2184; detailed routing at 15581 after six rounds; stopped
eco-1,2026-12-25,85f3100,laredo_gcb,7_eco,-65.6,,9.7,,12078,,,make signoff; ECO on the route of 2300 markers (estimates): 140 buffers and 2204 resized cells cleared 71 slew pins; markers rose to 12078; setup from -70.9; not kept (c9a2b70)
route-4,2026-12-25,c9a2b70,laredo_gcb,8_finish,-70.9,,10.2,98,2258,,25293,make signoff; new abstracts; views of route-2's partitions rebuilt unchanged; setup and hold on the global routes (extraction refused); 1995 hold buffers; 2300 markers after detailed routing; ECO kept the routed database
signoff-5,2026-12-25,c9a2b70,gcb_tile,signoff,52.9,0.0,15.1,0,0,3108.8,21295,make signoff; SIGNOFF PASS (28 checks); IR 0.57% and 0.58%
signoff-5,2026-12-25,c9a2b70,gcb_finder,signoff,41.2,0.0,17.4,0,0,3511.1,21424,make signoff; SIGNOFF PASS (28 checks); IR 0.80% and 0.85%
signoff-5,2026-12-25,c9a2b70,laredo_gcb,signoff,-32.0,-68.7,10.4,98,487,4015.5,25293,make signoff; SIGNOFF FAIL: 22 pass; ir 13.86% and 17.88% with the bump map and a stale parasitics row fail; routing 2738 drc 487 in 177 windows lvs 241 shorts slack electrical open; 382 mW
signoff-6,2026-12-25,add7441,laredo_gcb,signoff,,,,,,,,--only parasitics ir on the build of signoff-5 with signoff/pending brought up to date: parasitics pass; ir open at 13.86% and 17.89%
trial-6,2026-12-25,23e6b45,laredo_gcb,7_route,,,,57,2517,,,flow as committed on the routed partitions' views; baseline of the crossing trials (runs/route_top_fourth.rst)
trial-7,2026-12-25,23e6b45,laredo_gcb,7_route,,,,3015,,,,global-routing capacity 0.6 to 0.7 within 6 um of the crossing; stopped on overflow after repair (not kept)
trial-8,2026-12-25,23e6b45,laredo_gcb,7_route,,,,20,1750,,,soft placement keep-out 2 um around the crossing (kept in 0edd14f)
trial-9,2026-12-25,23e6b45,laredo_gcb,7_route,,,,2402,,,,keep-out 2 um and the lowered capacity of trial-7; stopped on overflow (not kept)
trial-10,2026-12-25,23e6b45,laredo_gcb,7_route,,,,525,,,,keep-out 8 um; stopped on overflow (not kept)
trial-11,2026-12-25,23e6b45,laredo_gcb,7_route,,,,798,,,,keep-out 16 um; stopped on overflow (not kept)
trial-12,2026-12-25,23e6b45,laredo_gcb,7_route,,,,20,1750,,,trial-8 with the router spreading wires off the tracks; no change (not kept)
trial-13,2026-12-25,23e6b45,laredo_gcb,7_route,,,,20,1041,,,trial-8 with a detailed-routing time limit of 1500 s; ended on its own after 920 s (kept in 479ce22)
trial-14,2026-12-25,23e6b45,laredo_gcb,5_place,-96.0,-6304.5,,47147,,,26018,trial-8 with the placement's routability target at 0.8; stopped after placement (not kept)
route-5,2026-12-25,e353dc5,laredo_gcb,8_finish,-68.7,-4023.6,5.0,10,0,,24605,keep-out time limit and new power grid; detailed routing closed after 19 rounds; 2520 hold buffers; slew over at 162 pins; ECO of 165 buffers and 101 resized cells left 6820 markers and was dropped
eco-2,2026-12-25,e353dc5,laredo_gcb,7_eco,-58.5,,10.2,,6820,,,ECO on route-5 (estimates after the reroute): slew pins 163 to 7; setup -68.7 to -58.5; markers 0 to 6820; dropped; the same with a time limit of 1800 s also left 6820
signoff-7,2026-12-25,0edd14f,gcb_tile,signoff,52.9,0.0,15.1,0,0,3108.8,21295,sign-off command on the GDS streamed without time stamps (DEF identical to signoff-5); SIGNOFF PASS (28 checks); later flow changes rebuilt it byte for byte
signoff-7,2026-12-25,0edd14f,gcb_finder,signoff,41.2,0.0,17.4,0,0,3511.1,21424,sign-off command on the GDS streamed without time stamps (DEF identical to signoff-5); SIGNOFF PASS (28 checks); later flow changes rebuilt it byte for byte
trial-15,2026-12-25,e353dc5,laredo_gcb,7_route,,,,74,5138,,,route stage with design repair on the global routes and the crosstalk cures off: 353 buffers for slew then 1325 from setup repair and 5817 hold buffers; not judged: it read views rewritten from the placed partitions by mistake (see 4fd931b)
signoff-8,2026-12-25,2650616,laredo_gcb,signoff,-26.3,-541.8,8.6,10,0,3948.9,24605,sign-off command on the route of e353dc5 (runs/signoff_top_second.rst); SIGNOFF OPEN: 27 pass; routing drc lvs ir (1.39% and 1.46%) pass; slack (46 endpoints behind res_ready) electrical (slew 70 pins; scan_out[43]) record open; 381.3 mW
trial-16,2026-12-25,23e6b45,laredo_gcb,7_route,-151.0,,,33,0,,,flow of 23e6b45 with partition supply pins in pieces and M8 M9 at 7.2 um and one 0.216 um M5 pair in the column channel; no keep-out or time limit; routed with 0 markers; its ECO left 10109 markers and was dropped; IR 1.55% and 1.74%
trial-17,2026-12-25,9b0973a,laredo_gcb,7_route,,,,126,,,,design repair on the global routes without the crosstalk cures (208 slew violations; 279 buffers) then the incremental reroute; detailed routing at 13369 after 8 rounds against 663 after 5 without; stopped (not kept)
trial-18,2026-12-25,9b0973a,laredo_gcb,7_route,-100.7,-1469.9,5.3,18,0,,24979,trial-17 with every net routed again after the repairs; routed clean but 192 pins over the slew limit against 162 without the repair (other nets detoured instead); not kept
trial-19,2026-12-25,9b0973a,laredo_gcb,7_route,,,,1737,,,,signal routing up to M8; global route overflowed on 1737 gcell edges after repair; stopped (not kept)
eco-3,2026-12-25,9b0973a,laredo_gcb,7_eco,,,,,,,,threshold swaps only on the route of trial-18: 92 drivers to SLVT; the flow's slew violations 193 to 76 (kept in 0fe06f0)
route-6,2026-12-25,5ce05f2,laredo_gcb,8_finish,41.5,0.0,10.6,5,0,,23319,skid register and queue of three; tile outputs at 40 fF; 0 markers after 12 rounds; slew violations 57 at route; ECO swapped 32 drivers (18 left) and its repair of 65 buffers and 53 resized cells left 1025 markers and was dropped for the swapped database; superseded by tile swaps at 9c91a46
signoff-9,2026-12-26,9c91a46,gcb_tile,signoff,45.9,0.0,13.2,0,0,3137.8,21471,tile with outputs at 40 fF and 2 swaps; SIGNOFF FAIL: slew 36 pins at SS up to 343 ps on the memory-test enable's fanout (held by case analysis in the flow) and record (wire length 185348 against 173009 recorded)
route-7,2026-12-26,dbca21d,laredo_gcb,8_finish,16.6,0.0,11.2,18,0,,24965,tile of c3afaa0; setup repair on the global routes by sizing; 0 markers after 11 rounds; slew 63 after route; ECO swapped 71 drivers (14 left) and dropped its repair of 53 buffers and 36 resized cells that raised them to 87; 3842 hold buffers
signoff-10,2026-12-26,3256bc4,gcb_tile,signoff,45.9,0.0,13.2,0,0,3137.8,21471,sign-off with --record on the tile of c3afaa0 (4 swaps on the memory-test enable's fanout; views as at 9c91a46); SIGNOFF PASS (27 checks); bench 29.8 s
signoff-11,2026-12-26,3256bc4,laredo_gcb,signoff,28.5,0.0,9.9,18,0,3913.7,24965,sign-off command on route-7 (runs/route_top_fifth.rst); SIGNOFF FAIL: 26 pass incl. routing drc lvs bench (35.6 s) and setup/hold; slack fails only on its stale pending row; electrical open (slew 6 pins on 5 nets at SS worst 429 ps); levels fail (tile run ended after the top read it; finder run stale after the RTL change) so power (45.8 mW) and drop (0.99% 0.85%) leave out the partitions and are not valid; record open
signoff-12,2026-12-26,3256bc4,gcb_finder,signoff,41.2,0.0,17.4,0,0,3511.1,21424,sign-off with --record on the finder's unchanged layout after the bench's RTL changed; SIGNOFF PASS (27 checks)
partial-1,2026-12-26,3256bc4,laredo_gcb,signoff,,,,,,,,sign-off command with --only levels,ir on the layout of signoff-11 after signoff-10 and signoff-12: levels pass for both partitions; drop 1.71% VDD and 1.46% VSS; no sign-off
signoff-13,2026-12-26,3fa2c60,laredo_gcb,signoff,28.5,0.0,9.9,18,0,3913.7,24965,full sign-off of route-7 after signoff-10 and signoff-12 (runs/route_top_sixth.rst); SIGNOFF FAIL: 27 pass incl. power (386.1 mW) and ir (1.71% VDD 1.46% VSS); levels passed its items and failed only on its stale pending row; electrical open (6 pins on 5 nets at SS worst 429 ps); record open
eco-4,2026-12-26,3fa2c60,laredo_gcb,7_eco,16.6,0.0,11.2,18,0,,24965,ECO reroute on the route of route-7 with the stage as then uncommitted (committed in f78d6d3 with its hook in aa39577): 71 swaps then 12 detoured nets of 185-268 um routed again under 1.5 x their pins' half-perimeter (38-183 um) with 0 markers; the flow's slew pins 14 to 3 after the ECO and 2 at finish
partial-2,2026-12-26,3fa2c60,laredo_gcb,signoff,28.5,0.0,9.9,,,,,sign-off command with --only slack,electrical on the finished layout of eco-4: slack pass; electrical has no pin over a limit and failed only on its pending row; no sign-off
trial-20,2026-12-26,f78d6d3,laredo_gcb,7_route,,,,2,,,,global route only: M2-M5 via stacks left out of the hub's rows within 8 um of the crossing (288 vias and pieces); overflow after repair 2 edges (column of the strap pair at x 272.4) against 18; not committed
trial-21,2026-12-26,f78d6d3,laredo_gcb,7_route,,,,4,,,,global route only: the same within 19 um (576 vias and pieces); overflow after repair 4 edges at the crossing's corners and west arm; not committed
trial-22,2026-12-26,f78d6d3,laredo_gcb,8_finish,11.3,0.0,9.0,2,0,,25229,trial-20 to GDS at 8 threads: 0 markers after 16 rounds; slew 72 pins after route; 60 swaps left 35; the reroute of 28 nets left 798 markers and was dropped; 34 slew pins at finish; not adopted
route-8,2026-12-26,90db6ea,laredo_gcb,8_finish,16.6,0.0,11.2,18,0,,24965,make finish at the committed ECO reroute: stages to route byte-identical to route-7; 71 swaps; reroute 1 of 12 nets kept (0 markers); reroute 2 of 2 nets left 2 markers and was dropped; the flow's slew pins 2 at finish; GDS identical to eco-4
trial-23,2026-12-26,90db6ea,laredo_gcb,7_eco,,,,2,,,,ECO on the route of trial-22 with at most 12 nets a reroute round (the worst pins' nets first): round 1 left 12 markers and was dropped; not committed
signoff-14,2026-12-26,90db6ea,laredo_gcb,signoff,28.5,0.0,9.9,18,0,3913.7,24965,sign-off with --record on route-8 (runs/route_top_sixth.rst); SIGNOFF PASS (29 checks): electrical pass; power 386.1 mW; drop 1.71% VDD 1.46% VSS; levels pass; bench 31.2 s; drc 160867 markers in 16 stock-block rules in 177 windows not judged
trial-24,2026-12-26,2c5dc8f,laredo_gcb,7_route,,,,7,,,,global route only: the M2-M5 stacks of every other rail of the hub's rows left out at each strap column outside the crossing (2932 vias and pieces); overflow after repair 7 edges (5 at the strap column x 304.4); not committed
trial-25,2026-12-26,236c704,laredo_gcb,7_route,,,,3,,,,global route only: trial-20 with the global router's M4 adjustment at 0.10 against 0.15; overflow after repair 3 edges, all at the strap column x 272.4; not committed
make-1,2026-12-26,af46706,laredo_gcb,1_synth,,,,,,,15986,first clean make signoff: the top was synthesized before its partitions' views existed (bare black boxes) and its layout differed from route-8; stopped after the top's build (runs/make_signoff_clean.rst)
signoff-15,2026-12-26,e59cacb,gcb_tile,signoff,45.9,0.0,13.2,,0,3137.8,21471,clean make signoff from a fresh clone with an empty build; layout byte-identical to signoff-10's; SIGNOFF PASS (28 checks); mutants 29 of 30 and 17 of 20; bench 32.0 s
signoff-15,2026-12-26,e59cacb,gcb_finder,signoff,41.2,0.0,17.4,,0,3511.1,21424,clean make signoff; layout byte-identical to signoff-12's; SIGNOFF PASS (28 checks); mutants 29 of 30 and 19 of 20; bench 27.6 s
signoff-15,2026-12-26,e59cacb,laredo_gcb,signoff,28.5,0.0,9.9,18,0,3913.7,24965,clean make signoff; layout byte-identical to route-8; SIGNOFF PASS (29 checks); power 386.1 mW; drop 1.71% VDD 1.46% VSS; own checks pass but arrival (123 stall cycles); make exits 2 on arrival alone
release-1,2026-12-26,3aad4b9,gcb_tile,signoff,45.9,0.0,13.2,,0,3137.8,21471,signoff run --release on the build of signoff-15 (no stage input changed): SIGNOFF PASS (29 checks); mutants 30 of 30 and 17 of 20; bench 11.0 s (runs/release_1_0.rst)
release-1,2026-12-26,3aad4b9,gcb_finder,signoff,41.2,0.0,17.4,,0,3511.1,21424,signoff run --release on the build of signoff-15: SIGNOFF PASS (29 checks); mutants 29 of 30 and 19 of 20; bench 12.9 s
release-1,2026-12-26,c6817a0,laredo_gcb,signoff,28.5,0.0,9.9,18,0,3913.7,24965,signoff run --release on the build of signoff-15: SIGNOFF PASS (30 checks); mutants 30 of 30 and 19 of 20; bench 10.8 s; power 386.1 mW; drop 1.71%
compact-1,2026-12-26,70e710f,gcb_tile,8_finish,42.1,0.0,9.9,2,,,19859,CONFIG=1.1 first budgets; router figures; 651 hold buffers (runs/compact_outline.rst)
compact-1,2026-12-26,70e710f,gcb_finder,8_finish,37.3,0.0,10.0,,,,21059,CONFIG=1.1 first budgets; router figures; 198 hold buffers
compact-1,2026-12-26,dd902b4,laredo_gcb,8_finish,25.2,0.0,15.2,0,0,,24019,CONFIG=1.1 on the first budgets' partitions; router figures; 2743 hold buffers of which the ECO added 1480
clean-a,2026-12-26,f91c696,laredo_gcb,7_eco,24.9,0.0,2.6,1,,,24496,folded candidate from a fresh clone; stopped after the ECO added 1820 hold buffers for 5 ends under 5 ps; tile 921 and finder 216 hold buffers
clean-b,2026-12-26,0ca82b2,gcb_tile,signoff,62.1,0.0,9.5,,0,3038.6,20219,folded candidate from a fresh clone; SIGNOFF FAIL on port_buffers (37 ports meet a register directly); stopped
clean-b,2026-12-26,0ca82b2,gcb_finder,signoff,41.2,0.0,9.3,,0,3486.0,21077,folded candidate from a fresh clone; SIGNOFF PASS (28 checks)
signoff-16,2026-12-26,1a988dc,gcb_tile,signoff,54.5,0.0,6.5,,0,3042.4,20311,folded candidate from a fresh clone; SIGNOFF PASS (28 checks); 615 hold buffers; power 84.8 mW; drop 0.58%
signoff-16,2026-12-26,1a988dc,gcb_finder,signoff,56.9,0.0,8.2,,0,3485.1,21099,folded candidate from a fresh clone; SIGNOFF PASS (28 checks); 200 hold buffers; power 30.5 mW
signoff-16,2026-12-26,1a988dc,laredo_gcb,signoff,22.7,0.0,,0,,,22863,folded candidate; LVS FAIL (gds/cells: the partitions' VIA_VIA56_3_2_66_58 differed and the merge drew their union); stopped in DRC; 1245 hold buffers; chip 3905
signoff-17,2026-12-26,7266cd3,gcb_tile,signoff,54.5,0.0,6.5,,0,3042.4,20311,folded candidate from a fresh clone; DEF byte for byte that of signoff-16; SIGNOFF PASS (28 checks)
signoff-17,2026-12-26,7266cd3,gcb_finder,signoff,56.9,0.0,8.2,,0,3485.1,21099,folded candidate from a fresh clone; DEF byte for byte that of signoff-16; SIGNOFF PASS (28 checks)
signoff-17,2026-12-26,7266cd3,laredo_gcb,signoff,22.7,0.0,7.9,0,0,,22863,clean make signoff of release 1.1; SIGNOFF PASS (29 checks); power 384.6 mW; drop 1.58%; chip hold buffers 3905; own checks pass but arrival
signoff-18,2026-12-27,0206f77,gcb_tile,signoff,54.0,0.0,9.0,,0,3021.4,20171,mbist_en timed; fresh worktree with an empty build; run without --record; SIGNOFF FAIL on record alone (28 checks pass); 545 hold buffers; power 84.6 mW
signoff-18,2026-12-27,0206f77,gcb_finder,signoff,38.2,0.0,10.2,,0,3463.2,21359,mbist_en timed; fresh worktree with an empty build; run without --record; SIGNOFF FAIL on record alone (28 checks pass); 244 hold buffers; power 30.6 mW
signoff-18,2026-12-27,0206f77,laredo_gcb,signoff,12.0,0.0,8.0,2,0,,22425,mbist_en timed; run without --record; SIGNOFF FAIL on record and levels alone (28 checks pass); power 383.8 mW; drop 1.40%; 1155 hold buffers; chip 3579; flat +1.9 / +5.0
signoff-19,2026-12-27,3dfe66a,gcb_tile,signoff,54.0,0.0,9.0,,0,3021.4,20171,clean make signoff of release 1.2 from a fresh clone; DEF byte for byte that of signoff-18; SIGNOFF PASS (28 checks); power 84.6 mW; drop 0.61%
signoff-19,2026-12-27,3dfe66a,gcb_finder,signoff,38.2,0.0,10.2,,0,3463.2,21359,clean make signoff of release 1.2 from a fresh clone; DEF byte for byte that of signoff-18; SIGNOFF PASS (28 checks); power 30.6 mW; drop 0.85%
signoff-19,2026-12-27,3dfe66a,laredo_gcb,signoff,12.0,0.0,8.0,2,0,,22425,clean make signoff of release 1.2; SIGNOFF PASS (29 checks); power 383.8 mW; drop 1.40%; chip hold buffers 3579; flat +1.9 / +5.0; own checks pass but arrival
function-1,2026-12-27,08f08f7,laredo_gcb,function,,,,,,,,lock design bench coverage mutants faults of the top pass; both project faults caught by make commit-carry; mutants 30/30 and 19/20; lines 99.934% branches 99.302% with the second bench
signoff-20,2026-12-27,08f08f7,gcb_tile,signoff,54.0,0.0,9.0,,0,,20171,clean make signoff from a fresh clone without --record; release 1.2's RTL and layout inputs; SIGNOFF PASS (29 checks) with the record check within 2%; power 84.6 mW; drop 0.61%
signoff-20,2026-12-27,08f08f7,gcb_finder,signoff,38.2,0.0,10.2,,0,,21359,clean make signoff from a fresh clone without --record; SIGNOFF PASS (29 checks) with the record check within 2%; power 30.6 mW; drop 0.85%
signoff-20,2026-12-27,08f08f7,laredo_gcb,signoff,12.0,0.0,8.0,,0,,22425,clean make signoff without --record; SIGNOFF PASS (31 checks with faults and record); power 383.8 mW; drop 1.40%; flat +1.9 / +5.0; own checks with commit-carry pass but arrival
