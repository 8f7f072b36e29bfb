source flow/common.tcl
source flow/timing.tcl
flow_hook eco
read_fast_libraries
load_stage 7_route
add_fast_scenes
read_constraints_after_tree

# an extraction of an earlier pass, which a refused extraction would leave in place
file delete $build_dir/7_eco.spef

# extracted parasitics of the route stage, one set of rules for every corner
if {[file exists $build_dir/7_route.spef]} {
  read_parasitics $build_dir/7_route.spef
  set parasitics extracted
} else {
  puts "eco: the route stage kept no extraction, so parasitics are estimated from the global routes"
  estimate_parasitics -global_routing
  set parasitics global_routing
}

# worst slack at every scene, failing endpoints, and pins over a limit at any scene, as key and value pairs
proc measure {parasitics name} {
  set figures [dict create]
  set paths [open $::report_dir/eco_${name}_paths.txt w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach {side check} {max setup min hold} {
      set slack [worst_slack -$side -scene $scene]
      dict set figures ${scene}_${check}_wns_ps [format %.1f $slack]
      if {$slack < 0} {
        puts $paths [capture report_checks -path_delay $side -scenes $scene -group_path_count 5 \
          -fields {slew capacitance fanout}]
      }
    }
  }
  close $paths
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]

  set limits [open $::report_dir/eco_${name}_limits.txt w]
  with_held_ports_free $parasitics {
    foreach {limit kind} {max_slew slew max_capacitance capacitance max_fanout fanout} {
      set pins [dict create]
      foreach scene [sta::scenes] {
        set text [capture report_check_types -$limit -violators -scenes [$scene name]]
        puts -nonewline $limits $text
        foreach line [regexp -all -inline -line {^\S+(?=\s.*VIOLATED)} $text] {
          dict set pins $line 1
        }
      }
      dict set figures ${kind}_violations [dict size $pins]
    }
  }
  close $limits
  return $figures
}

# hold slack under the floor counts as violated, as sign-off's extraction may read a few ps less than the router's
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]

proc violated {figures} {
  dict for {key value} $figures {
    set floor [expr {[string match *_hold_wns_ps $key] ? $::hold_floor : 0}]
    if {([string match *_wns_ps $key] && $value < $floor) || ([string match *_violations $key] && $value > 0)} {
      return 1
    }
  }
  return 0
}

proc put_figures {channel prefix figures} {
  dict for {key value} $figures {
    puts $channel "$prefix$key $value"
  }
}

set before [measure $parasitics before]
puts "eco: before the repairs"
put_figures stdout before_ $before

set summary_head "# $design after eco, written by flow/eco.tcl"
set block [ord::get_db_block]

# Threshold swaps come first: the driver of a net over its slew limit takes the fastest threshold of
# its own size, which keeps its footprint and every wire. The swaps stand only if they break no hold
# check, and the placement-changing repairs below then start from them. Where the settings give a
# swap margin, nets that come within it of the limit are taken too, because sign-off's extraction
# reads some slews higher than the router's.
proc slew_drivers {target} {
  if {$target ne ""} {
    foreach mode $::modes {
      set_mode $mode
      set_max_transition $target [current_design]
    }
  }
  set drivers [dict create]
  foreach scene [sta::scenes] {
    set text [capture report_check_types -max_slew -violators -scenes [$scene name]]
    foreach name [regexp -all -inline -line {^\S+(?=\s.*VIOLATED)} $text] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  if {$target ne ""} {
    foreach mode $::modes {
      set_mode $mode
      set_max_transition 1e6 [current_design]
    }
    set_mode [lindex $::modes 0]
  }
  return [dict keys $drivers]
}

proc fastest_threshold {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

set swapped {}
set swap_target ""
if {[info exists eco_swap_margin]} {
  set swap_target [expr {$slew_limit * (1 - $eco_swap_margin / 100.0)}]
}
if {[dict get $before slew_violations] || $swap_target ne ""} {
  set hold_before [sta::endpoint_violation_count min]
  with_held_ports_free $parasitics {
    foreach name [slew_drivers $swap_target] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [$inst getMaster]
      set faster [fastest_threshold [$master getName]]
      if {$faster ne ""} {
        lappend swapped [list $inst $master]
        $inst swapMaster $faster
      }
    }
  }
  if {[llength $swapped] && [sta::endpoint_violation_count min] > $hold_before} {
    puts "eco: threshold swaps on [llength $swapped] drivers broke hold checks and are taken back"
    foreach pair $swapped {
      lassign $pair inst master
      $inst swapMaster $master
    }
    set swapped {}
  }
  if {[llength $swapped]} {
    puts "eco: [llength $swapped] slew drivers swapped to the fastest threshold"
    set before_swaps $before
    set before [measure $parasitics swapped]
    put_figures stdout swapped_ $before
  }
}

# The database that a dropped step falls back to, with the extraction that goes with it
set fallback [expr {[llength $swapped] ? "7_swap" : "7_route"}]
set fallback_spef $build_dir/7_route.spef
if {$fallback eq "7_swap"} {
  save_stage 7_swap
}

# A reroute or repair that leaves more pins over a limit, more failing endpoints or a worse slack than
# it started from is dropped. On the top, 53 buffers and 36 resized cells routed clean but raised
# the slew violations from 14 to 87, as the rerouted nets detoured.
proc worse {before after} {
  dict for {key value} $after {
    if {![dict exists $before $key]} {
      continue
    }
    set old [dict get $before $key]
    if {([string match *_violations $key] || [string match *_endpoints $key]) && $value > $old} {
      return $key
    }
    if {[string match *_wns_ps $key] && $value < 0 && $value < $old - 1.0} {
      return $key
    }
  }
  return ""
}

# Nets that stay over the slew limit after the swaps are, at the top, ones that the router drew two to
# three times as long as their pins lie apart, round the crowded crossing of the channels: five nets
# of 198 to 217 um between pins 77 to 89 um apart (flow of commit dbca21d). Where the settings give a
# stretch, each such net whose wire is longer than that many times the half-perimeter of its pins is
# routed again, first, under a length bound of that many times the half-perimeter, which the router's
# hook sets. Its cells and every other net's pins stay as they are.
proc detoured_nets {parasitics stretch} {
  set found [dict create]
  with_held_ports_free $parasitics {
    foreach scene [sta::scenes] {
      set text [capture report_check_types -max_slew -violators -scenes [$scene name]]
      foreach name [regexp -all -inline -line {^\S+(?=\s.*VIOLATED)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || [dict exists $found [$dbnet getName]]} {
          continue
        }
        set wire [$dbnet getWire]
        if {$wire eq "NULL"} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm [$dbnet getITerms] {
          lassign [$iterm getAvgXY] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$dbnet getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        set length [$wire getLength]
        if {$spread > 0 && $length > $stretch * $spread} {
          dict set found [$dbnet getName] [list $dbnet $spread $length]
        }
      }
    }
  }
  return $found
}

# figures of the database before the stage, after its swaps and after its kept reroutes
proc put_steps {summary} {
  upvar #0 before before before_swaps before_swaps before_reroute before_reroute reroute_figures reroute_figures
  set last_unchanged [expr {[info exists before_reroute] ? $before_reroute : $before}]
  if {[info exists before_swaps]} {
    put_figures $summary before_ $before_swaps
    put_figures $summary swapped_ $last_unchanged
  } else {
    put_figures $summary before_ $last_unchanged
  }
  if {[info exists before_reroute]} {
    put_figures $summary rerouted_ $before
  }
  put_figures $summary "" $reroute_figures
}

set reroute_figures [dict create reroute_rounds 0 nets_rerouted 0]
if {[info exists eco_reroute_stretch]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rounds [expr {[info exists eco_reroute_rounds] ? $eco_reroute_rounds : 1}]
  for {set round 1} {$round <= $rounds && [dict get $before slew_violations]} {incr round} {
    unset -nocomplain rerouted
    set detoured [detoured_nets $parasitics $eco_reroute_stretch]
    if {![dict size $detoured]} {
      break
    }
    # net names and bounds in um, for the router's hook
    set reroute_bounds {}
    dict for {name entry} $detoured {
      lassign $entry net spread length
      lappend reroute_bounds $name [format %.1f [expr {$eco_reroute_stretch * $spread / $dbu}]]
      puts [format "eco: reroute %d: %s runs %.1f um between pins %.1f um apart" $round $name \
        [expr {$length / $dbu}] [expr {$spread / $dbu}]]
    }
    flow_hook eco_reroute
    # a load taken off its net and put back makes the global router draw the net anew
    global_route -start_incremental
    dict for {name entry} $detoured {
      set net [lindex $entry 0]
      odb::dbWire_destroy [$net getWire]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_reroute_drc.rpt -verbose 1
    set file [open $report_dir/eco_reroute_drc.rpt]
    set reroute_markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set file [open $report_dir/route_drc.rpt]
    set route_markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set kept 0
    if {$reroute_markers > $route_markers} {
      puts "eco: reroute $round left $reroute_markers markers against the route's $route_markers"
    } elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
      puts "eco: no extraction after reroute $round: $message"
    } else {
      write_spef $build_dir/7_reroute_try.spef
      read_parasitics $build_dir/7_reroute_try.spef
      set rerouted [measure extracted rerouted]
      put_figures stdout "rerouted_${round}_" $rerouted
      set worse_key [worse $before $rerouted]
      if {$worse_key ne ""} {
        puts "eco: reroute $round left $worse_key at [dict get $rerouted $worse_key] against [dict get $before $worse_key]"
      } elseif {[dict get $rerouted slew_violations] < [dict get $before slew_violations]} {
        set kept 1
      } else {
        puts "eco: reroute $round left as many pins over the slew limit"
      }
    }
    if {!$kept} {
      # the database of the step before, as the repairs below would leave it when dropped
      puts "eco: reroute $round is dropped and the database $fallback is kept"
      foreach suffix {odb def v} {
        file copy -force $build_dir/$fallback.$suffix $build_dir/7_eco.$suffix
      }
      file copy -force $fallback_spef $build_dir/7_eco.spef
      set summary [open $report_dir/eco_summary.txt w]
      puts $summary $summary_head
      puts $summary "parasitics_before $parasitics"
      put_steps $summary
      puts $summary "threshold_swaps [llength $swapped]"
      puts $summary "reroute_dropped_nets [dict size $detoured]"
      puts $summary "reroute_dropped_drc_markers $reroute_markers"
      if {[info exists rerouted]} {
        put_figures $summary reroute_dropped_after_ $rerouted
      }
      puts $summary "repaired 0"
      close $summary
      exit
    }
    puts "eco: reroute $round routed [dict size $detoured] detoured nets again"
    file rename -force $build_dir/7_reroute_try.spef $build_dir/7_reroute.spef
    dict incr reroute_figures reroute_rounds
    dict incr reroute_figures nets_rerouted [dict size $detoured]
    if {![info exists before_reroute]} {
      set before_reroute $before
    }
    set before $rerouted
    save_stage 7_reroute
    set fallback 7_reroute
    set fallback_spef $build_dir/7_reroute.spef
  }
}

set keep [expr {![violated $before]}]
if {$keep} {
  puts "eco: nothing is violated, so the routed database is kept, with any threshold swaps"
} else {
  # An ECO reroutes its changed nets among the others. On the top's database with 2,300 markers
  # left, 140 buffers and 2,204 resized cells raised them to 12,078, so a layout that does not
  # route clean keeps its routed database and waits for a clean route.
  set file [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    puts "eco: the route left $markers markers, so the routed database is kept with its violations"
    set keep 1
  }
}
if {$keep} {
  save_stage 7_eco
  if {$parasitics eq "extracted"} {
    file copy -force $fallback_spef $build_dir/7_eco.spef
  }
  set summary [open $report_dir/eco_summary.txt w]
  puts $summary $summary_head
  puts $summary "parasitics_before $parasitics"
  put_steps $summary
  puts $summary "threshold_swaps [llength $swapped]"
  if {[info exists markers]} {
    puts $summary "route_markers $markers"
  }
  puts $summary "repaired 0"
  close $summary
  exit
}


# fillers of an earlier pass
if {[info exists filler_cells]} {
  set fillers [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $filler_cells ? $inst : [continue]}
  }]]
  if {$fillers} {
    remove_fillers
    puts "eco: $fillers fillers removed"
  }
}

# cells and the pins of each routed net before the repairs
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# repairs on the routed database, each only for a check that fails
flow_hook eco_repair
global_route -start_incremental
if {[dict get $before slew_violations] || [dict get $before capacitance_violations]
    || [dict get $before fanout_violations]} {
  with_held_ports_free $parasitics {
    repair_design -slew_margin $slew_margin
  }
}

proc misses {side} {
  set floor [expr {$side eq "min" ? $::hold_floor : 0}]
  foreach scene [sta::scenes] {
    if {[worst_slack -$side -scene [$scene name]] < $floor} {
      return 1
    }
  }
  return 0
}
if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
}
# No cell is sized down for area here, since each one that is moves the pins of a path that met and
# its nets must be routed again.
if {[misses max]} {
  repair_timing -setup -setup_margin $setup_margin -skip_size_down
}
if {[misses min]} {
  set margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
}

# Cells that the repairs left as they were are locked while the new and resized ones are legalized,
# so that no neighbour moves and loses its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changes by cell
set changes [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $cells $name]} {
    dict incr changes cells_added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    dict incr changes cells_resized
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    dict incr changes cells_moved
  }
}
dict set changes cells_removed [llength [lmap name [dict keys $cells] {
  expr {[dict exists $names $name] ? [continue] : $name}
}]]

# wires of every net whose pins changed or moved, so that the router draws them anew
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" && [dict exists $routed_nets $name]
      && [dict get $routed_nets $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
dict set changes nets_rerouted $rerouted
puts "eco: [join [lmap {key value} $changes { list $key $value }] {, }]"

global_route -end_incremental
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set file [open $report_dir/eco_drc.rpt]
dict set changes drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
dict set changes antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]

# A repair whose wires leave more markers than the route did is dropped, and the routed database
# goes on as it was. On the top's clean route, 165 buffers and 101 resized cells left 6,820.
set file [open $report_dir/route_drc.rpt]
set route_markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {[dict get $changes drc_markers] > $route_markers} {
  puts "eco: the repairs left [dict get $changes drc_markers] markers against the route's $route_markers, so the database $fallback is kept"
  foreach suffix {odb def v spef} {
    file delete $build_dir/7_eco.$suffix
    set source $build_dir/$fallback.$suffix
    if {$suffix eq "spef"} {
      set source $fallback_spef
    }
    if {[file exists $source]} {
      file copy $source $build_dir/7_eco.$suffix
    }
  }
  set summary [open $report_dir/eco_summary.txt w]
  puts $summary $summary_head
  puts $summary "parasitics_before $parasitics"
  put_steps $summary
  puts $summary "threshold_swaps [llength $swapped]"
  puts $summary "route_markers $route_markers"
  put_figures $summary dropped_ $changes
  puts $summary "repaired 0"
  close $summary
  exit
}

# the database and DEF before extraction, which drops the router's patches
save_stage 7_eco

# Extraction refuses a layout with shorts. The figures after the repairs then come from the global
# routes, as they did before them.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction: $message"
  estimate_parasitics -global_routing
  set after [measure global_routing after]
  set summary [open $report_dir/eco_summary.txt w]
  puts $summary $summary_head
  puts $summary "extraction_refused 1"
} else {
  write_spef $build_dir/7_eco.spef
  read_parasitics $build_dir/7_eco.spef
  report_stage eco extracted
  set after [measure extracted after]
  set summary [open $report_dir/eco_summary.txt a]
}

set worse_key [worse $before $after]
if {$worse_key ne ""} {
  close $summary
  puts "eco: the repairs left $worse_key at [dict get $after $worse_key] against [dict get $before $worse_key], so the database $fallback is kept"
  foreach suffix {odb def v spef} {
    file delete $build_dir/7_eco.$suffix
    set source [expr {$suffix eq "spef" ? $fallback_spef : "$build_dir/$fallback.$suffix"}]
    if {[file exists $source]} {
      file copy $source $build_dir/7_eco.$suffix
    }
  }
  set summary [open $report_dir/eco_summary.txt w]
  puts $summary $summary_head
  puts $summary "parasitics_before $parasitics"
  put_steps $summary
  puts $summary "threshold_swaps [llength $swapped]"
  put_figures $summary dropped_ $changes
  put_figures $summary dropped_after_ $after
  puts $summary "repaired 0"
  close $summary
  exit
}

puts $summary "parasitics_before $parasitics"
put_steps $summary
puts $summary "threshold_swaps [llength $swapped]"
put_figures $summary after_ $after
puts $summary "repaired 1"
put_figures $summary "" $changes
close $summary
puts "eco: after the repairs"
put_figures stdout after_ $after
