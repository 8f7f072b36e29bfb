set netlist $build_dir/1_synth.v
set modes {func mbist}
# registers of the memory-test enable, whose paths each stage reports
set enable_registers {mbist_en_q$*}
set sdc_pattern constraints/%s/%s.sdc

set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]

# outline
# The tile is placed in R0, MY, MX and R180, so its height is a whole number of 8.64 um steps
# (32 rows, 135 M6 tracks) and its width of 0.432 um steps (8 sites, 9 M5 tracks), and every
# copy stays on the rows and tracks of the top. Ten steps still hold two 33.6 um macros stacked,
# and with the tile's area at 52% they give the smallest die in which four tiles, the finder and
# the channels fit a 2:1 outline. The width follows from the area.
set utilization 0.52
set outline_height 86.4
set step_x 0.432
set core_margin_x 0.432
set core_margin_y 0.54

# macros
# Five columns of two at the west end, all in MY so that the pin edge faces east. The column
# pitch of 31 steps leaves a 5.03 um channel east of each column for the macro's port
# registers, test multiplexers and hold buffers. The accumulator slices, whose read-modify-write
# loop closes in one cycle, take the columns nearest the logic. The rows are stacked down from
# the north edge, so the band below them takes the wires of the south pins and none is left
# empty above.
set macro_groups {
  {master fakeregfile_128x64 orientation MY west 1.08 rows {stacked 2 3.12} columns 5 pitch 13.392
   order {*acc* *list* *feat*}}
}
set macro_halo 1.08

# pins
# The ports lie on the two edges of the hub corner (south-east in R0), in groups by the top-level
# unit at the other end, each span counted from that corner. Every crossbar bit is exchanged
# between the tile rows and between the tile columns, 512 wires across each centre line. The low
# half of the bank and response data faces the other column across the column channel and climbs
# it to the other row, and the high half faces the other row across the hub channel and runs
# along it to the other column, so that neither channel carries the whole crossbar lengthwise.
# The beats face the other column, as the collector merges the tiles of a row first. The hub edge
# holds the narrow crossbar and collector ports, the clock and the reset at the corner, then the
# high crossbar half, the test and performance ports, and at its outer end the distributor's and
# the finder's buses, below the feature and list columns that they feed: in the middle of the
# edge, their 200 wires ran west along the band below the macros, which overflowed at its east
# end. Pins on M6 sit on the tile's own tracks, and M3 and M4 carry none, because no offset puts
# a mirrored copy on their tracks and on those of M5 and M6 at once.
set pin_edge bottom
set pin_layer_h M6
set pin_layer_v M5
set pin_corner_avoidance 2.0
set pin_groups {
  right  {2 end}  {{bank_data 0 63} {resp_data 0 63} beat_*}
  bottom {2 10}   {bank_addr* bank_valid resp_tag* resp_valid edge_* drain_* drained_* gather_done done_event clk rst_n}
  bottom {12 30}  {{bank_data 64 127} {resp_data 64 127}}
  bottom {32 58}  {mbist_* scan_* perf_*}
  bottom {60 end} {feat_* list_* cnt_* wt_*}
}

# routing
# One M6 track in three is left free for the top's wires over the tile.
set signal_layers M2-M6
set clock_layers M4-M6
set reserved_layer M6
set reserved_every 3

# power grid
# Rails on M1 and M2, straps on M5 and M6, the M6 straps being the pins that the top's M7 lands
# on. The macros' M4 rails take M5 straps of their own at half the pitch.
set pdn_pin_layer M6
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
}
set macro_pdn_connects {{M4 M5} {M5 M6}}

# scan
set scan_chains 10
set scan_max_length 420
set scan_own_clocks {}
set async_inputs {}

# placement
set place_density 0.62
set tap_distance 25

# ports
# Every mode holds the shift enable by case analysis.
set port_buffer BUFx2_ASAP7_75t_R
set held_ports {scan_en}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_slew 50
set clock_max_skew 25

# timing repair
# The macros' Liberty is typical only and serves the fast corner too.
set fast_macro_libs $macro_libs
set setup_margin 10
set hold_margin 10
# Sign-off's extraction put one net of the tile 17% above the slew the router's extraction gave
# (336 ps against a limit of 320), so repair aims 20% below the limit.
set slew_margin 20
# As sign-off's extraction reads slew up to 17% above the router's, the ECO stage swaps the drivers
# of nets within this share of the kit's limit to SLVT.
set slew_limit 320
set eco_swap_margin 20
# The ports' hold budgets take the short paths from the input ports, which read about 10 ps worse
# once extracted, and the repair on global routes aims at the flow's margin.
set routed_hold_margin 10
set route_repair_design 1
# a few gcell edges that the repair's buffers overfill are left to detailed routing
set route_overflow_limit 10

# global route
# Judged at global route with no adjustment, usage stays under a quarter on every layer and the
# tightest gcells lie in the macros' pin channels, where M2 carries the pin access. A fifth of
# M3 to M5 is held back to spread the routes, and M2 is left whole, since holding half of it back
# overflowed there. M6 already lacks the top's tracks.
set route_adjustments {M3 0.2 M4 0.2 M5 0.2}

# antennas
# The kit's technology LEF has no antenna rules and its library no diode.
set antenna_diode {}

# finish
# The kit's SRAMs have no layout, so their cells stay empty in the GDS and are black boxes there.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set macro_gds {}
set gds_allow_empty {fake.*}
