set netlist $build_dir/1_synth.v
set modes {func mbist shift}
# registers of the memory-test enable, whose paths each stage reports
set enable_registers {part_mbist_en[*]$*}
set sdc_pattern constraints/%s/%s.sdc

# partitions as hardened blocks, from their own runs
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : [file dirname $build_dir]}]
set tile_master gcb_tile
set finder_master gcb_finder
set macro_lefs [list $partition_dir/gcb_tile/gcb_tile.lef $partition_dir/gcb_finder/gcb_finder.lef]
set macro_libs [list $partition_dir/gcb_tile/gcb_tile_$view_suffix.lib $partition_dir/gcb_finder/gcb_finder_$view_suffix.lib]

# outline
# The tile block is two rows of two tiles with the 12 um hub channel between the rows and a
# channel between the columns; the finder stands west of it, north, with the top's own logic
# below. The height follows from the tiles, the width from the 2:1 ratio, and the west column
# takes what is left.
set aspect 2.0
set step_x 0.432
set step_y 8.64
set die_margin 2.16
set core_margin_x 2.16
set core_margin_y 2.16
set hub_channel 12.0
set tile_channel 11.88
set west_channel 11.664

# A tile flipped about its vertical axis lands on the top's M5 tracks and sites when its x is
# 0.216 um off the 0.432 um grid, and one flipped about its horizontal axis lands on the M6
# tracks when its y is 0.032 um off the 0.064 um pitch. The hub channel of 12.0 um and the
# column channel of 11.88 um follow from these offsets; the finder, unflipped, keeps 11.664 um,
# the widest channel under 12 um on the 0.432 um grid.
set mirror_offset_x 0.216
set mirror_offset_y 0.032
set track_pitch_y 0.064
set macro_halo 1.08
# Cells at the crossing of the channels left 2,517 routing markers there, and a soft keep-out of 2 um
# around it brought them to 1,750. Keep-outs of 8 and 16 um pushed the cells into the arms of the
# channels, whose global routes then overflowed on 525 and 798 gcell edges.
set crossing_keepout 2.0

# pins
# Hits enter the west region, results leave east at the hub, where the collector merges the
# tiles' beats. The register port is south in the west column, the test pins south, and the
# core clock and reset south below the centre of the tile block, where the clock climbs the
# channel to the tiles' clock pins.
set pin_layer_h M6
set pin_layer_v M7
set pin_corner_avoidance 4.0
set west_ports {hit_*}
set east_ports {res_*}
set south_west_ports {reg_*}
set south_ports {scan_* test_mode}
set centre_ports {clk rst_n}
set centre_pin_spacing 1.28
set east_span 40.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# Rails on M1 and M2 and straps on M5 and M6 in the top's own rows, M7 over everything, M8
# and M9 from the bumps. The partitions' M6 pins meet the M7 straps. The cut pitches keep the
# M6-M7 and M8-M9 via arrays within the deck's spacing rules. M8 and M9 are at the layers'
# widest, and six of their pitches make the bump pitch of 43.2 um, so every pad covers two
# M9 straps of its net.
set pdn_pin_layer M9
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0}
  M7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
  M8 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0}
  M9 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078} {M7 M8} {M8 M9 -cut_pitch 0.114}}
# M5 pairs in the column channel, whose rows are fed from them alone
set channel_pairs 2
set macro_pdn_straps {}
set macro_pdn_connects {{M6 M7 -cut_pitch 0.078}}

# M8 and M9 have no values in the platform's RC table, which the grid's drop analysis needs
set layer_rc {
  M8 {-resistance 0.01 -capacitance 0.147}
  M9 {-resistance 0.01 -capacitance 0.147}
}

# scan
# The reg_clk registers take the last chain of the 12 (scan bit 11).
set scan_chains 12
set scan_max_length 420
set scan_own_clocks {reg_clk}
set async_inputs {rst_n reg_rst_n}

# placement
set place_density 0.55
set tap_distance 25

# ports
# Every mode of the flow holds the test mode and the shift enable by case analysis.
set port_buffer BUFx2_ASAP7_75t_R
set held_ports {scan_en test_mode}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_slew 50
set clock_max_skew 25

# timing repair
set fast_macro_libs [list $partition_dir/gcb_tile/gcb_tile_ff.lib $partition_dir/gcb_finder/gcb_finder_ff.lib]
set setup_margin 10
set hold_margin 10
set slew_margin 10
# the ECO stage swaps the drivers of nets within this share of the kit's slew limit to SLVT
set slew_limit 320
set eco_swap_margin 10
# After the swaps, 12 nets of 185 to 268 um between pins 32 to 90 um apart still broke the limit, detoured
# round the crossing of the channels. The ECO routes each net over the limit whose wire is longer than
# 1.5 times its pins' half-perimeter again under a bound of that length, in up to three rounds: the first
# brought the pins over the limit from 14 to 3, the second left 2 markers and was dropped.
set eco_reroute_stretch 1.5
set eco_reroute_rounds 3
# Setup repair on the global routes may buffer the long nets of the channels, and one such run added
# 4,525 buffers there and left 2,700 gcell edges over capacity, so at the top it only sizes cells.
set route_setup_buffering 0
# Hold repair on the global routes added 3,081 of the top's 3,842 hold buffers at a margin of 10 ps,
# on scan links and register paths whose extracted slack without them was 15 to 32 ps. The top
# repairs hold after the clock tree on the placement, and then on the extracted routes in the ECO
# stage. The router's final hold slack at FF was within 1.3 ps of sign-off's at the top, so the
# ECO repairs every slack under 5 ps to 5 ps; repaired to 10 ps, the first layout of the compact
# outline took 1,480 buffers there.
set route_hold_repair 0
set routed_hold_margin 5
set eco_hold_floor 5
# On the global routes, design repair gives every net that runs over a partition a sharper edge
# against its switching neighbours, a crosstalk rule that sign-off does not hold: at the top it
# added 10,053 buffers in the channels, which then overflowed by 4,416 gcell edges. The clock
# tree stage has repaired slew and load on the placement, and timing repair still runs here.
set route_repair_design 0
# The top's first full pass goes on to detailed routing with up to this many gcell edges left
# over after repair, so that every class of violation is seen; the detailed router mends local
# overflow or reports it as markers.
set route_overflow_limit 300

# global route
set route_adjustments {M3 0.15 M4 0.15 M5 0.15}

# antennas
# The kit's technology LEF has no antenna rules and its library no diode.
set antenna_diode {}

# finish
# The partitions' GDS hold the kit's SRAMs as empty cells, which stay black boxes here.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set macro_gds [list $partition_dir/gcb_tile/8_finish.gds $partition_dir/gcb_finder/8_finish.gds]
set gds_allow_empty {fake.*}
