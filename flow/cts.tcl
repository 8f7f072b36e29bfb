source flow/common.tcl
source flow/timing.tcl
flow_hook cts
read_fast_libraries
load_stage 5_place
add_fast_scenes

# a buffer of its own ahead of each output port whose net feeds logic too, as at the ends of the scan
# chains, or that a partition drives directly, as the last chain of a tile
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set from_block [expr {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]}]
  if {[llength $iterms] > 1 || $from_block} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
  }
}

# a buffer of its own after each input port, so that no port meets a gate or a register directly
# Each is kept out of repair: the tree stage's setup repair removed reg_rst_n's buffer, which no timing
# needs, and with the ports' hold budgets the tile's port registers lost the hold buffers that stood
# between 37 ports and their registers.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getName] in $held_ports} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins -of_objects [get_nets [$net getName]]] \
    -buffer_name port_buffer -net_name port_net
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# register tree, with the SRAMs on its leaves
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
detailed_placement

read_constraints_after_tree
with_held_ports_free placement {
  repair_design -slew_margin $slew_margin
}

# setup, then hold, at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage cts placement
save_stage 6_cts
