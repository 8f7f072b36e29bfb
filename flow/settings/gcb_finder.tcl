set netlist $build_dir/1_synth.v
set modes {func mbist}
# registers of the memory-test enable, whose paths each stage reports
set enable_registers {mbist_en_q$*}
set sdc_pattern constraints/%s/%s.sdc

set macro_lefs [list $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_64x28.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram7_64x28.lib]

# outline
# The height of nine 8.64 um steps takes a 42 um hit store and both 6 um bin tables above it,
# with routing bands, and leaves the finder narrow enough for the top's west column at the
# first synthesis's area. The width follows from that area. Steps of 0.432 um keep the finder
# on the top's sites and M5 tracks.
set utilization 0.54
set outline_height 77.76
set step_x 0.432
set core_margin_x 0.432
set core_margin_y 0.54

# macros
# All four stand at the west edge in MY, pin edges east: the hit stores side by side with a
# 5.03 um pin channel, the bin tables stacked above them. The hit-store address, which has
# a functional multiplexer ahead of the test one, is the finder's tightest macro path, so
# both hit stores share the channel nearest the walk logic.
set macro_groups {
  {master fakeram7_256x32 orientation MY west 1.08 rows {6.48} columns 2 pitch 13.392 order {}}
  {master fakeram7_64x28 orientation MY west 1.08 rows {54.0 62.64} columns 1 pitch 0 order {}}
}
set macro_halo 1.08

# pins
# All ports face the top's west region and the hub below the finder, on its south edge.
set pin_edge bottom
set pin_layer_h M4
set pin_layer_v M5
set pin_corner_avoidance 2.0

# routing
# One M6 track in three is left free for the top's wires over the finder.
set signal_layers M2-M6
set clock_layers M4-M6
set reserved_layer M6
set reserved_every 3

# power grid
# As in the tile: rails on M1 and M2, straps on M5 and M6, pins on M6. The bin tables are only
# 6 um high and take no M6 strap of their own, so the M6 offset puts a VDD and VSS pair across
# the middle of each.
set pdn_pin_layer M6
set pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 4.284}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_pdn_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3}
}
set macro_pdn_connects {{M4 M5} {M5 M6}}

# scan
set scan_chains 12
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
# the ports' hold budgets take the short paths from the input ports
set routed_hold_margin 10
set route_repair_design 1
# a few gcell edges that the repair's buffers overfill are left to detailed routing
set route_overflow_limit 10

# global route
set route_adjustments {M3 0.2 M4 0.2 M5 0.2}

# antennas
# The kit's technology LEF has no antenna rules and its library no diode.
set antenna_diode {}

# finish
# The kit's SRAMs have no layout, so their cells stay empty in the GDS and are black boxes there.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set macro_gds {}
set gds_allow_empty {fake.*}
