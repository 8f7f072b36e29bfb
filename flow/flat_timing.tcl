set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "$build/flat"}]
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "8_finish"}]
set top laredo_gcb
set partitions {gcb_tile gcb_finder}
file mkdir $flat_dir

# Before routing the top has no extraction, so its parasitics are estimated from its placement in a session of
# its own on the top's database, with the clock wires on the layer that its clock tree was built for.
set routed [expr {$stage in {7_route 8_finish}}]
set top_spef [expr {$routed ? "$build/$top/$stage.spef" : "$flat_dir/${top}_${stage}_estimated.spef"}]
# A routed top whose layout the flow's extraction refuses can be timed on another extraction of it, such as the
# sign-off command's of the same layout, which the report then names.
if {$routed && [info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  if {$routed} {
    puts "flat timing: $stage is routed, so the top's parasitics come from its extraction"
    exit
  }
  set ::env(DESIGN) $top
  set ::env(BUILD_DIR) $build/$top
  source flow/common.tcl
  read_db $build/$top/$stage.odb

  # Nets that case analysis holds get no estimate, and each mode holds others, so the constraints are read
  # for their clocks alone.
  rename set_case_analysis {}
  proc set_case_analysis {args} {}
  set ::clock_tree_built [expr {$stage ne "5_place"}]
  read_sdc_strict [format $sdc_pattern $top [lindex $modes 0]]
  source $platform/setRC.tcl
  if {[info exists layer_rc]} {
    foreach {layer options} $layer_rc {
      set_layer_rc -layer $layer {*}$options
    }
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $top_spef
  exit
}

# the flat figures beside the top's own on the partitions' views and the partitions' own, and the verdict
set modes {func mbist shift}
set columns {slow setup slow hold fast hold}
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "compare"} {
  proc read_figures {file} {
    set figures [dict create]
    if {[file readable $file]} {
      set channel [open $file]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\w+) (\S+)$} $line -> key value]} {
          dict set figures $key $value
        } elseif {[regexp {^instance (\S+) (\S+)$} $line -> instance master]} {
          dict set figures instance:$instance $master
        }
      }
      close $channel
    }
    return $figures
  }
  proc figure {figures key} {
    expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}
  }

  set flat [dict merge [read_figures $flat_dir/${stage}_slow_summary.txt] [read_figures $flat_dir/${stage}_fast_summary.txt]]
  set view_report $build/$top/reports/[lindex [split $stage _] 1]_summary.txt
  set views [read_figures $view_report]
  set alone [dict create]
  foreach block $partitions {
    dict set alone $block [read_figures $build/$block/reports/finish_summary.txt]
  }

  set lines {}
  lappend lines "# flat timing of $top at its stage $stage, written by flow/flat_timing.tcl"
  lappend lines "# worst slack in ps: flat, then flat at the registers of the top and of each partition's instances, the"
  lappend lines "# top alone on the partitions' views and each partition alone at 8_finish; - where no run times it"
  lappend lines "top_on_views_report $view_report"
  set header [list check mode flat at_top {*}[lmap block $partitions { string cat in_ $block }] top_on_views {*}$partitions]
  set layout "%-9s %-6s %8s %8s %12s %14s %13s %9s %11s"
  lappend lines [format $layout {*}$header]
  set missing {}
  set negative {}
  foreach {corner check} $columns {
    foreach mode $modes {
      set key ${mode}_${corner}_${check}_wns_ps
      set worst [figure $flat $key]
      if {$worst eq "-"} {
        lappend missing ${mode}_$corner
      } elseif {$worst < 0} {
        lappend negative "${mode}_$corner $check $worst ps"
      }
      set row [list "$check [dict get {slow SS fast FF} $corner]" $mode $worst [figure $flat ${key}_top]]
      foreach block $partitions {
        set values [dict values [dict filter $flat script {name value} {
          expr {[string match ${key}_* $name] && [figure $flat instance:[string range $name [string length ${key}_] end]] eq $block}
        }]]
        lappend row [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
      }
      lappend row [figure $views $key]
      foreach block $partitions {
        lappend row [figure [dict get $alone $block] $key]
      }
      lappend lines [format $layout {*}$row]
    }
  }

  # the memory-test enable at every level: flat from the top's registers and from the partitions' (worst of their
  # instances), the top on the partitions' views and each partition alone
  lappend lines "memory-test enable, worst slack in ps of the paths from its registers"
  set header [list check mode flat_from_top {*}[lmap block $partitions { string cat flat_ $block }] top_on_views \
    {*}$partitions]
  set layout "%-9s %-6s %13s %13s %13s %13s %9s %11s"
  lappend lines [format $layout {*}$header]
  foreach {corner check} $columns {
    foreach mode {func mbist} {
      set key ${mode}_${corner}_${check}_enable_wns_ps
      set row [list "$check [dict get {slow SS fast FF} $corner]" $mode [figure $flat ${key}_top]]
      foreach block $partitions {
        set values [dict values [dict filter $flat script {name value} {
          expr {[string match ${key}_* $name] && [figure $flat instance:[string range $name [string length ${key}_] end]] eq $block}
        }]]
        lappend row [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
      }
      lappend row [figure $views $key]
      foreach block $partitions {
        lappend row [figure [dict get $alone $block] $key]
      }
      lappend lines [format $layout {*}$row]
      foreach value [lrange $row 2 end] {
        if {$value eq "-"} {
          lappend missing "enable ${mode}_$corner $check"
        } elseif {$value < 0} {
          lappend negative "enable ${mode}_$corner $check $value ps"
        }
      }
    }
  }

  set parasitics [figure $flat top_parasitics]
  if {[llength $missing]} {
    set verdict "FLAT TIMING FAIL: no figures for [join [lsort -unique $missing] {, }], see the sessions' logs"
  } elseif {[llength $negative]} {
    set verdict "FLAT TIMING FAIL: negative slack in [join $negative {, }]"
  } elseif {$parasitics ne "extracted"} {
    set verdict "FLAT TIMING NOT SIGNED OFF: slack is met, but the top's parasitics at $stage are $parasitics"
  } else {
    set verdict "FLAT TIMING PASS"
  }
  lappend lines "top_parasitics $parasitics" $verdict
  set file [open $flat_dir/${stage}_report.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  if {$verdict ne "FLAT TIMING PASS"} {
    error "flat timing: the verdict is in $flat_dir/${stage}_report.txt"
  }
  exit
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "flat timing: corner $corner is neither slow nor fast"
}
set checks [dict get {slow {max setup min hold} fast {min hold}} $corner]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED)] ? $::env(FLAT_UNANNOTATED) : 0}]
file delete {*}[glob -nocomplain $flat_dir/${stage}_*${corner}_*]

# inputs, each of which must exist
set netlists [lmap block $partitions { string cat $build/$block/8_finish.v }]
lappend netlists $build/$top/$stage.v
set spefs [dict create $top $top_spef]
foreach block $partitions {
  dict set spefs $block $build/$block/8_finish.spef
}
set missing [lmap file [concat $netlists [dict values $spefs]] { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $missing]} {
  error "flat timing: cannot read [join $missing {, }]"
}

# libraries of the corner, with no view of the partitions, so that their instances link to the netlists
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set libraries {}
foreach vt {R L SL} {
  dict for {group date} $library_dates {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach lib $libraries {
  read_liberty $lib
}

foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, as some cell has neither a netlist nor a Liberty view"
}

# every instance of a partition must be its netlist, not a box
set instances [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partitions} {
    if {![get_property $cell is_hierarchical]} {
      error "flat timing: [get_full_name $cell] is not linked to the netlist of $master"
    }
    dict lappend instances $master [get_full_name $cell]
  }
}
foreach block $partitions {
  if {![dict exists $instances $block]} {
    error "flat timing: $top holds no instance of $block"
  }
}

proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    error $message
  }
  return $text
}

# a scene for each mode before any constraint, so that each mode finds its clock's arrivals
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# parasitics of the top, then of each partition under every one of its instances
read_spef $top_spef
dict for {block names} $instances {
  foreach instance $names {
    read_spef -path $instance [dict get $spefs $block]
  }
}

# A driver that no pin or port loads, such as an unused carry output, has no parasitics and needs none. A name
# that cannot be found again counts as loaded.
set listing [capture report_parasitic_annotation -report_unannotated]
set found {}
set loaded {}
foreach line [split $listing "\n"] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    lappend found $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      continue
    }
  }
  lappend loaded $name
}
if {[llength $found] != 2} {
  error "flat timing: the parasitic annotation report cannot be read"
}
lassign $found unannotated partial
set file [open $flat_dir/${stage}_${corner}_unannotated.txt w]
puts $file "# loaded drivers with no or partial parasitics, written by flow/flat_timing.tcl"
foreach name $loaded {
  puts $file $name
}
close $file
if {[llength $loaded] > $unannotated_limit} {
  error "flat timing: [llength $loaded] loaded drivers have no or partial parasitics, over the limit of\
    $unannotated_limit, listed in $flat_dir/${stage}_${corner}_unannotated.txt"
}

# The top's constraints of every mode, each object query matching something. Port budgets count from the mean
# clock arrival at the top's own registers, as in the top's timing on the partitions' views, so the partitions'
# registers are hidden from the constraints while they are read.
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap pin [all_registers_flat {*}$args] {
    expr {[string first / [get_full_name [$pin instance]]] < 0 ? $pin : [continue]}
  }
}
set ::clock_tree_built 1
foreach mode $modes {
  set log [capture read_sdc -mode $mode constraints/$top/$mode.sdc]
  puts -nonewline $log
  set unmatched [regexp -all {\mnot found\M} $log]
  if {$unmatched} {
    error "flat timing: constraints/$top/$mode.sdc has $unmatched object queries that match nothing"
  }
}
rename all_registers {}
rename all_registers_flat all_registers

# A constant does not pass a flip-flop, so the top's constraints reach no register inside a partition. Each
# partition's own case analysis on its pins and multicycle paths from its cells are therefore applied under every
# instance, and its derates of the macros, whose Liberty is typical only, once.
proc partition_settings {file instances} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^source \[file dirname \[info script\]\]/(\S+)$} $line -> other]} {
      partition_settings [file join [file dirname $file] $other] $instances
    } elseif {[regexp {^set_case_analysis (\S+) \[get_pins \{?([^\}\]]+)\}?\]$} $line -> value pattern]} {
      foreach instance $instances {
        set pins [get_pins -quiet $instance/$pattern]
        if {![llength $pins]} {
          error "flat timing: $file holds $pattern by case analysis, and $instance has no such pin"
        }
        set_case_analysis $value $pins
      }
    } elseif {[regexp {^set_multicycle_path (\d+) (-setup|-hold) -from \[get_cells \{?([^\}\]]+)\}?\]$} $line -> cycles side \
        pattern]} {
      foreach instance $instances {
        set cells [get_cells -quiet $instance/$pattern]
        if {![llength $cells]} {
          error "flat timing: $file sets a multicycle path from $pattern, and $instance has no such cell"
        }
        set_multicycle_path $cycles $side -from $cells
      }
    } elseif {[regexp {^set_(multicycle_path|false_path|max_delay|min_delay|disable_timing) } $line]} {
      error "flat timing: $file has an exception that this script does not apply under the partitions: $line"
    } elseif {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
      eval $line
    }
  }
}
foreach mode $modes {
  set_mode $mode
  dict for {block names} $instances {
    partition_settings constraints/$block/$mode.sdc $names
  }
}
set_mode [lindex $modes 0]

# slack of every mode, with the worst paths of each check and the worst register of each partition instance and
# of the top's own logic
set parasitics [expr {$routed ? "extracted" : "estimated"}]
set summary [open $flat_dir/${stage}_${corner}_summary.txt w]
puts $summary "# $top flat with [join $partitions { and }] at the $corner corner, written by flow/flat_timing.tcl"
puts $summary "top_stage $stage"
puts $summary "top_parasitics $parasitics"
puts $summary "top_parasitics_file $top_spef"
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary "loaded_drivers_unannotated [llength $loaded]"
dict for {block names} $instances {
  foreach instance $names {
    puts $summary "instance $instance $block"
  }
}
set regions [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set divider [string first / $name]
  dict lappend regions [expr {[string first / $name $divider+1] > 0 ? [string range $name 0 $divider-1] : "top"}] $pin
}
# registers of the memory-test enable, as each level's settings name them
proc enable_registers {level} {
  set channel [open flow/settings/$level.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set enable_registers \{(\S+)\}$} $text -> pattern]} {
    error "flat timing: flow/settings/$level.tcl names no registers of the memory-test enable"
  }
  return $pattern
}
set enable_sources [dict create top [get_cells [enable_registers $top]]]
dict for {block names} $instances {
  set pattern [enable_registers $block]
  foreach instance $names {
    dict set enable_sources $instance [get_cells $instance/$pattern]
  }
}

set failed {}
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  foreach {side check} $checks {
    # paths of the memory-test enable, from the top's registers into the partitions and from each partition's own
    set text ""
    dict for {source cells} $enable_sources {
      set paths [find_timing_paths -path_delay $side -scenes $scene -from $cells -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $summary [format "%s_%s_enable_wns_ps_%s %.1f" $scene $check $source [get_property [lindex $paths 0] slack]]
        append text [capture report_checks -path_delay $side -scenes $scene -from $cells -format full_clock_expanded]
      }
    }
    set channel [open $flat_dir/${stage}_${scene}_${check}_enable.txt w]
    puts -nonewline $channel $text
    close $channel

    set worst [worst_slack -$side -scene $scene]
    puts $summary [format "%s_%s_wns_ps %.1f" $scene $check $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $scene $check [total_negative_slack -$side -scene $scene]]
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
      -format full_clock_expanded > $flat_dir/${stage}_${scene}_$check.txt
    if {$worst < 0} {
      lappend failed [format "%s %s %.1f ps" $scene $check $worst]
    }

    dict for {region pins} $regions {
      set paths [find_timing_paths -path_delay $side -scenes $scene -to $pins -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $summary [format "%s_%s_wns_ps_%s %.1f" $scene $check $region [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $summary

if {[llength $failed]} {
  error "flat timing: negative slack in [join $failed {, }]"
}
if {!$routed} {
  error "flat timing: slack is met on the top's estimated parasitics at $stage, which is no sign-off result"
}
