set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set part $::env(HANDOFF_CHECK)
set top laredo_gcb
set partitions {gcb_tile gcb_finder}
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}
set modes {func mbist shift}
set view_corners {ss tt ff}
set platform $::env(FLOW_HOME)/platforms/asap7
set report $handoff_dir/readback.txt
# what the netlist session hands to the views session: the top's ports
set ports_file $work_dir/readback_ports.txt
file mkdir $work_dir

set lines {}
proc check {passed text} {
  lappend ::lines "[expr {$passed ? "pass" : "FAIL"}] $text"
}

# a step that cannot run counts as failed
proc step {name body} {
  if {[catch {uplevel #0 $body} message]} {
    check 0 "$name: could not run: $message"
  }
}

proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# differences between two dicts of pin name and direction, the first taken as expected
proc pin_differences {expected found} {
  set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  set text {}
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} {
      lappend text "[llength $names] $label ([join [lrange [lsort -dictionary $names] 0 4] {, }])"
    }
  }
  return [join $text {, }]
}

if {$part eq "netlist"} {
  file delete $report $ports_file
  lappend lines "# read-back of the hand-off views of $top in $handoff_dir, written by flow/handoff_check.tcl"

  set levels [concat $top $partitions]
  set views [list $top.gds $top.lef {*}[lmap corner $view_corners { string cat ${top}_$corner.lib }] \
    {*}[lmap level $levels { string cat $level.v }] {*}[lmap level $levels { string cat $level.spef }] \
    {*}[lmap mode $modes { string cat ${top}_$mode.sdc }]]
  set missing [lmap view $views {
    expr {[file exists $handoff_dir/$view] && [file size $handoff_dir/$view] > 0 ? [continue] : $view}
  }]
  check [expr {![llength $missing]}] "views: [expr {[llength $views] - [llength $missing]}] of [llength $views]\
    present[expr {[llength $missing] ? ", [join $missing {, }] missing or empty" : ""}]"

  # the kit's cells and macros at the slow corner, and no view of the partitions, so that they link to their netlists
  set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  set libraries {}
  foreach vt {R L SL} {
    dict for {group date} $library_dates {
      lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib*]
    }
  }
  foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }

  step netlist {
    foreach lib $libraries {
      read_liberty $lib
    }
    foreach level [concat $partitions $top] {
      read_verilog $handoff_dir/$level.v
    }
    if {![link_design -no_black_boxes $top]} {
      error "$top does not link, as some cell has neither a netlist nor a Liberty view"
    }
    set instances [dict create]
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {$master in $partitions} {
        if {![get_property $cell is_hierarchical]} {
          error "[get_full_name $cell] is not linked to the netlist of $master"
        }
        dict lappend instances $master [get_full_name $cell]
      }
    }
    set counts [dict create]
    foreach block $partitions {
      if {![dict exists $instances $block]} {
        error "$top holds no instance of $block"
      }
      dict set counts $block [llength [dict get $instances $block]]
    }
    foreach macro $macros {
      dict set counts $macro [llength [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]]
    }
    set ports [dict create]
    foreach port [get_ports *] {
      dict set ports [get_full_name $port] [get_property $port direction]
    }
    check 1 "netlist: $top links with [join [lmap block $partitions { string cat "$block x[dict get $counts $block]" }] {, }]\
      and the kit's cells, [sta::network_leaf_instance_count] leaf cells of which\
      [tcl::mathop::+ {*}[lmap macro $macros { dict get $counts $macro }]] macros, [dict size $ports] ports"
  }

  step parasitics {
    foreach mode $modes {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty $libraries
    }
    read_spef $handoff_dir/$top.spef
    dict for {block names} $instances {
      foreach instance $names {
        read_spef -path $instance $handoff_dir/$block.spef
      }
    }

    # Each driver without parasitics is sorted to its level. An output that no net joins, or whose net
    # reaches no pin or port, has no wire to extract, so the count of loaded nets leaves it out. A name
    # that cannot be found again counts as loaded.
    set listing [capture report_parasitic_annotation -report_unannotated]
    set found 0
    set level_of [dict create]
    dict for {block names} $instances {
      foreach instance $names {
        dict set level_of $instance $block
      }
    }
    set tally [dict create]
    foreach level $levels {
      dict set tally $level [dict create loaded {} unloaded 0]
    }
    foreach line [split $listing "\n"] {
      if {[regexp {^Found (\d+) } $line]} {
        incr found
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      set first [lindex [split $name /] 0]
      set level [expr {[dict exists $level_of $first] ? [dict get $level_of $first] : $top}]
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
      if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        dict with tally $level {
          lappend loaded $name
        }
      } elseif {[llength $pin]} {
        dict with tally $level {
          incr unloaded
        }
      } else {
        dict with tally $level {
          lappend loaded $name
        }
      }
    }
    if {$found != 2} {
      error "the parasitic annotation report cannot be read"
    }
    set file [open $work_dir/readback_unannotated.txt w]
    puts $file "# drivers with no or partial parasitics, by level, written by flow/handoff_check.tcl"
    foreach level $levels {
      set loaded [dict get $tally $level loaded]
      set where [expr {$level eq $top ? "the top" : "[join [dict get $instances $level] {, }]"}]
      check [expr {![llength $loaded]}] "parasitics $level: $level.spef on $where, unannotated loaded nets\
        [llength $loaded][expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] {, }])" : ""}],\
        unannotated outputs that reach no load [dict get $tally $level unloaded]"
      foreach name $loaded {
        puts $file "$level $name"
      }
    }
    close $file
  }

  # every port delay a plain number, no call to the sign-off command's helpers, and no message on reading
  foreach mode $modes {
    step "constraints $mode" {
      set file $handoff_dir/${top}_$mode.sdc
      set channel [open $file]
      set text [read $channel]
      close $channel
      set delays 0
      set plain 0
      set helpers 0
      foreach line [split $text "\n"] {
        if {[regexp {^\s*(set_input_delay|set_output_delay)\s+(\S+)} $line -> command value]} {
          incr delays
          if {[string is double -strict $value]} {
            incr plain
          }
        }
        if {[regexp {^\s*source\M|mean_clock_arrival|at_mean_arrival} $line]} {
          incr helpers
        }
      }
      set log [capture read_sdc -mode $mode $file]
      set warnings [regexp -all -line {^\[WARNING} $log]
      set errors [regexp -all -line {^\[ERROR} $log]
      set unknown [regexp -all {\mnot found\M} $log]
      check [expr {$delays > 0 && $plain == $delays && !$helpers && !$warnings && !$errors}] \
        "constraints $mode: port delays $delays, not plain numbers [expr {$delays - $plain}], lines that need the\
        sign-off command $helpers; on reading errors $errors, warnings $warnings, unknown objects $unknown"
    }
  }

  # layout: the top alone, with every partition and macro placed as often as the netlist holds it
  step layout {
    set output [exec klayout -zz -r flow/handoff_layout.py -rd gds=[file normalize $handoff_dir/$top.gds] \
      -rd cells=[concat $partitions $macros] 2>@1]
    set tops [regexp -all -inline -line {^top (\S+)$} $output]
    if {[llength $tops] != 2 || [lindex $tops 1] ne $top} {
      error "$top.gds has the top cells [join [lmap {line name} $tops { set name }] {, }], not $top alone"
    }
    set faults {}
    set empty {}
    foreach name [concat $partitions $macros] {
      if {![regexp -line "^cell $name placements (\\d+) empty (\\d)$" $output -> placed is_empty]} {
        lappend faults "$name absent"
        continue
      }
      if {$placed != [dict get $counts $name]} {
        lappend faults "$name placed $placed times against [dict get $counts $name] in the netlist"
      }
      if {$is_empty} {
        lappend empty $name
      }
    }

    # The kit gives the SRAMs no layout, so they stay empty cells, but a partition must have its own.
    foreach name $partitions {
      if {$name in $empty} {
        lappend faults "$name has no layout"
      }
    }
    check [expr {![llength $faults]}] "layout: $top.gds has $top as its one top cell, with\
      [join [lmap name [concat $partitions $macros] { string cat "$name x[dict get $counts $name]" }] {, }] as in the\
      netlist[expr {[llength $empty] ? "; empty cells [join $empty {, }]" : ""}][expr {[llength $faults] ?\
      "; [join $faults {; }]" : ""}]"
  }

  if {[info exists ports]} {
    set file [open $ports_file w]
    dict for {name direction} $ports {
      puts $file "$name $direction"
    }
    close $file
  }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  exit
}

if {$part ne "views"} {
  error "handoff check: part $part is neither netlist nor views"
}

# The abstract and the timing views are read in a session of their own, as a linked netlist refuses a LEF and
# the timing views' cell has the top's name.
if {[file readable $report]} {
  set file [open $report]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
} else {
  lappend lines "# read-back of the hand-off views of $top in $handoff_dir, written by flow/handoff_check.tcl"
  check 0 "netlist: the netlist session left no results"
}
set ports [dict create]
if {[file readable $ports_file]} {
  set file [open $ports_file]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set ports {*}$line
    }
  }
  close $file
}

step abstract {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  capture read_lef $handoff_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$top.lef has no macro $top"
  }
  set abstract [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set differences [pin_differences $ports $abstract]
  check [expr {[dict size $ports] && $differences eq "" && [llength $supplies]}] "abstract: $top.lef loads,\
    [dict size $abstract] signal pins against [dict size $ports] ports[expr {$differences eq "" ? ", all alike" : ": $differences"}];\
    supply pins [expr {[llength $supplies] ? [join $supplies {, }] : "none"}]"
}

foreach corner $view_corners {
  step "timing view $corner" {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    capture read_liberty $handoff_dir/${top}_$corner.lib
    set library [lmap library [get_libs -quiet *] { expr {[get_name $library] in $before ? [continue] : [get_name $library]} }]
    if {[llength $library] != 1 || ![llength [get_lib_cells -quiet $library/$top]]} {
      error "${top}_$corner.lib holds no cell $top"
    }
    set pins [dict create]
    foreach pin [get_lib_pins -quiet $library/$top/*] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set differences [pin_differences $ports $pins]
    set against_abstract [expr {[info exists abstract] ? [pin_differences $abstract $pins] : "no abstract read"}]
    check [expr {[dict size $ports] && $differences eq "" && $against_abstract eq ""}] "timing view $corner: $library loads,\
      [dict size $pins] pins against [dict size $ports] ports[expr {$differences eq "" ? ", all alike" : ": $differences"}],\
      against the abstract [expr {$against_abstract eq "" ? "all alike" : $against_abstract}]"
  }
}

set failed [llength [lsearch -all $lines {FAIL *}]]
set checks [expr {$failed + [llength [lsearch -all $lines {pass *}]]}]
lappend lines [expr {$failed ? "READBACK FAIL ($failed of $checks checks)" : "READBACK PASS ($checks checks)"}]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
if {$failed} {
  error "handoff check: $failed of $checks checks failed, listed in $report"
}
