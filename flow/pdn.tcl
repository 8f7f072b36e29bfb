source flow/common.tcl
flow_hook pdn
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# column channel
# The rows between the tile columns are fed over their rails from the M5 pairs in the channel
# alone. Each pair added there goes to the middle of the longest stretch of those rows that
# has no pair.
set channel_centres {}
if {[info exists channel_pairs]} {
  lassign [dict get [tile_block_channels] column] west - east -
  set rows_west [expr {$west + $macro_halo}]
  set rows_east [expr {$east - $macro_halo}]
  set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set channel_options [dict get $pdn_straps M5]
  set pair [expr {[dict get $channel_options -width] + [dict get $channel_options -spacing]}]
  set centres {}
  set centre [expr {$core_west + [dict get $channel_options -offset] + $pair / 2}]
  for {} {$centre < $rows_east} {set centre [expr {$centre + [dict get $channel_options -pitch]}]} {
    if {$centre > $rows_west} {
      lappend centres $centre
    }
  }
  while {[llength $centres] < $channel_pairs} {
    set bounds [concat $rows_west [lsort -real $centres] $rows_east]
    set longest 0
    foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
      if {$high - $low > $longest} {
        set longest [expr {$high - $low}]
        set middle [expr {($low + $high) / 2}]
      }
    }
    lappend centres $middle
    lappend channel_centres $middle
  }
}

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer options} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach centre $channel_centres {
  add_pdn_stripe -grid core -layer M5 {*}[dict remove $channel_options -offset] \
    -offset [format %.3f [expr {$centre - $pair / 2 - $core_west}]] -number_of_straps 1
}
foreach connect $pdn_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# macros and partitions
set masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
# the grid's halo is half the rows' so that straps reach the last rail beside each macro
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
foreach {layer options} $macro_pdn_straps {
  add_pdn_stripe -grid macros -layer $layer {*}$options
}
foreach connect $macro_pdn_connects {
  add_pdn_connect -grid macros -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

pdngen

# every macro supply pin must be on its net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
