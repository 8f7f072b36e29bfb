source flow/common.tcl
source flow/timing.tcl
# options of the router's own, which its hook gives
set detailed_route_options {}
flow_hook route
read_fast_libraries
load_stage 6_cts
add_fast_scenes
read_constraints_after_tree

# Global route. An overflow of the first route is left to the repair's reroute, and detailed
# routing starts only if none is left after it.
set_route_adjustments
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes, rerouting only what changed
global_route -start_incremental
if {$route_repair_design} {
  with_held_ports_free global_routing {
    repair_design -slew_margin $slew_margin
  }
}
estimate_parasitics -global_routing
# Where the settings bar buffering here, the router's hook may name its own options for a repair by
# sizing alone, since some of its repair's passes add buffers even with -skip_buffering.
set buffering {}
if {[info exists route_setup_buffering] && !$route_setup_buffering} {
  set buffering [expr {[info exists sizing_only_options] ? $sizing_only_options : "-skip_buffering"}]
}
repair_timing -setup -setup_margin $setup_margin {*}$buffering
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin $routed_hold_margin
}
detailed_placement
file delete $report_dir/route_congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
global_connect
set overflow 0
if {[file exists $report_dir/route_congestion_repaired.rpt]} {
  set file [open $report_dir/route_congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$overflow > $route_overflow_limit} {
  error "route: $overflow gcell edges still overflow after repair, listed in $report_dir/route_congestion_repaired.rpt"
}

# antennas
if {$antenna_diode ne ""} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_placement
  global_connect
}

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$detailed_route_options
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]

# the database and DEF before extraction, which drops the router's patches
save_stage 7_route

# Every signal wire on the reserved layer must lie on a track of the partition's own grid, because the
# tracks left out of it are the top's.
if {[info exists reserved_layer]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    for {set k 0} {$k < $count} {incr k} {
      dict set tracks [expr {$origin + $k * $step}] 1
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set off_track {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getDX] < [$shape getDY]} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {![dict exists $tracks $y] && [$net getName] ni $off_track} {
        lappend off_track [$net getName]
      }
    }
  }
  if {[llength $off_track]} {
    error "route: [llength $off_track] nets use $reserved_layer tracks left to the top, such as [lrange $off_track 0 4]"
  }
}

# Extraction refuses a layout with shorts. The stage is then kept without a report, so that the
# finish stage still writes the GDS and its checks list every violation.
file delete $build_dir/7_route.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction: $message"
  set summary [open $report_dir/route_summary.txt w]
  puts $summary "# $design after route, written by flow/route.tcl"
  puts $summary "extraction_refused 1"
} else {
  write_spef $build_dir/7_route.spef
  read_parasitics $build_dir/7_route.spef
  report_stage route extracted
  set summary [open $report_dir/route_summary.txt a]
}
puts $summary "antenna_violations $antennas"
close $summary
