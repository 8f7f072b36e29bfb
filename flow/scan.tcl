source flow/common.tcl
flow_hook scan
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# swap every flip-flop for its scan twin: the database swaps masters only between cells with
# the same pins, so the twin is a new instance with the old one's name and nets, and its SE
# pin joins scan_en
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set old_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $old_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

# first placement, without timing, gives the flops the places that the chains follow
global_placement -density $place_density

# flops by domain: those of the named clocks get chains of their own
set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set groups [dict create main {}]
foreach clock $scan_own_clocks {
  dict set groups $clock {}
}
foreach inst $flops {
  set clock [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : ""}]
  dict lappend groups [expr {$clock in $scan_own_clocks ? $clock : "main"}] $inst
}

# a synchronizer's first stage takes its data from a register of another clock, or from an
# asynchronous port, through at most a few gates (its reset)
proc sync_first {inst} {
  global clock_of async_inputs
  set own [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : ""}]
  set front [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $async_inputs} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $clock_of [$driver getName]]} {
          if {[dict get $clock_of [$driver getName]] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

# chains by location: the group is cut into strips of equal count from west to east, and each
# chain runs north up the west half of its strip and back south down the east half, so that
# both of its ends lie near the south edge, where the scan pins are
set chains {}
set main_count [expr {$scan_chains - [llength $scan_own_clocks]}]
dict for {group members} $groups {
  set count [expr {$group eq "main" ? $main_count : 1}]
  set total [llength $members]
  if {$total == 0} {
    continue
  }
  # chains over the limit are still stitched, so that placement and timing go on, and the
  # floorplan check fails on them
  if {$total > $count * $scan_max_length} {
    puts "scan: over the limit: $total flops of $group in $count chains of at most $scan_max_length"
  }
  set members [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $members]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set by_y {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}}
    set chain [concat [lsort -command $by_y [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command $by_y [lrange $strip $half end]]]

    # No chain ends on a synchronizer's first stage, nor on a flop whose output the constraints
    # hold constant, which would leave the chain's scan_out without a timing arc in the views.
    # The last flop that is neither takes the end.
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && [sync_first [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} {
      error "scan: no flop of a $group chain may end it"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    lappend chains $chain
  }
}

# the track of the south edge nearest x that lies two tracks or more from every other pin
proc free_slot {bterm x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::pin_layer_v]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq $::pin_layer_v} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set low [[$block getCoreArea] xMin]
  set high [[$block getCoreArea] xMax]
  set track [expr {round(double($x - $origin) / $step)}]
  for {set distance 0} {$distance < $count} {incr distance} {
    foreach candidate [list [expr {$track - $distance}] [expr {$track + $distance}]] {
      set position [expr {$origin + $candidate * $step}]
      if {$position < $low || $position > $high} {
        continue
      }
      set free 1
      foreach other $taken {
        if {abs($other - $position) < 2 * $step} {
          set free 0
          break
        }
      }
      if {$free} {
        return $position
      }
    }
  }
  error "scan: no free place on the south edge for [$bterm getName]"
}

# stitch: scan_in, SI of each flop from the QN of the one before, scan_out from the last QN
set map [open $report_dir/scan_chains.txt w]
puts $map "# scan chains of $design, written by flow/scan.tcl: chain, length, flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out [$block findBTerm scan_out\[$index\]]
  set tie [$out getNet]
  $out connect $previous

  # the tie cell that held the output low goes once it drives nothing
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }

  # the chain's pins move onto the south edge next to its ends
  foreach {pin inst} [list scan_in\[$index\] [lindex $chain 0] scan_out\[$index\] [lindex $chain end]] {
    set x [free_slot [$block findBTerm $pin] [lindex [$inst getLocation] 0]]
    place_pin -pin_name $pin -layer $pin_layer_v -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  }

  puts $map "$index [llength $chain] [lmap inst $chain { $inst getName }]"
  puts "scan: chain $index, [llength $chain] flops"
  incr index
}
close $map

save_stage 4_scan
