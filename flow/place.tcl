source flow/common.tcl
flow_hook place
load_stage 4_scan

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair already here, as the top's result stream runs from the hub to the east edge
# and res_ready enables all 192 output bits, which miss by up to 140 ps on placement alone
repair_timing -setup
detailed_placement

optimize_mirroring
check_placement
flow_hook place_end

# supplies: the cells that repair added join the grid, and every supply pin and grid shape is connected
global_connect
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "place: [llength $open_supplies] supply pins are not connected, such as [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: the $net grid is not connected"
  }
}

# Every endpoint is constrained in every mode. The check also lists endpoints whose hold check the
# constraints cut on purpose (a synchronizer's first stage), so only those without a late slack count.
foreach mode $modes {
  set_mode $mode
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listed [sta::redirect_string_end]
  puts -nonewline $listed
  set unconstrained {}
  foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $listed] {
    set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    if {[get_property $object slack_max] eq "INF"} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    error "place: $mode has [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}
set_mode [lindex $modes 0]

# timing reports
estimate_parasitics -placement
foreach mode $modes {
  set scene ${mode}_$corner
  set slack($mode) [worst_slack -max -scene $scene]
  set negative($mode) [total_negative_slack -max -scene $scene]
  report_checks -path_delay max -group_path_count 5 -scenes $scene -fields {slew capacitance fanout} \
    -format full_clock_expanded > $report_dir/place_${mode}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene \
    > $report_dir/place_${mode}_electrical.txt
}

save_stage 5_place

# Global routing estimates the overflow, the database having been saved without its routes. At the top
# the hub channel between the tile rows and the column channel cross at the centre of the tile block,
# where most wires meet.
set congestion $report_dir/place_congestion_routes.rpt
file delete $congestion
set_route_adjustments
global_route -allow_congestion -congestion_report_file $congestion
set dbu [$block getDbUnitsPerMicron]
set regions [dict create total {}]
if {[info exists tile_master]} {
  dict for {name box} [tile_block_channels] {
    dict set regions [expr {$name eq "crossing" ? $name : "${name}_channel"}] [lmap edge $box { expr {$edge * $dbu} }]
  }
}
set overflow [dict map {name box} $regions { expr 0 }]
if {[file exists $congestion]} {
  set file [open $congestion]
  set text [read $file]
  close $file
  foreach marker [regexp -all -inline {comment:[^\n]*\n\s*bbox = \([^)]*\) - \([^)]*\)} $text] {
    set tracks 0
    regexp {(?:congestion|overflow):\s*(\d+)} $marker -> tracks
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker -> x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    dict for {name box} $regions {
      if {$box eq {} || ([lindex $box 0] <= $x && $x <= [lindex $box 2] && [lindex $box 1] <= $y && $y <= [lindex $box 3])} {
        dict incr overflow $name $tracks
      }
    }
  }
}

# summary
set summary [open $report_dir/place_summary.txt w]
puts $summary "# $design after placement, written by flow/place.tcl"
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells 0
set flops 0
set slvt 0
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set file [open $report_dir/scan_chains.txt]
set chains [lmap line [split [string trim [read $file]] \n] {
  expr {[string match #* $line] ? [continue] : [lindex $line 1]}
}]
close $file
puts $summary [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "chains [llength $chains]"
puts $summary "longest_chain [tcl::mathfunc::max 0 {*}$chains]"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach mode $modes {
  puts $summary [format "%s_wns_ps %.1f" $mode $slack($mode)]
  puts $summary [format "%s_tns_ps %.1f" $mode $negative($mode)]
}
dict for {name tracks} $overflow {
  puts $summary "overflow_$name $tracks"
}
close $summary
