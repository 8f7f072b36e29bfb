# The fast corner beside the session's own, so that hold is repaired and reported where it binds. Its
# libraries are read before the design's scenes exist, as the timer asks a corner of each later library.
proc read_fast_libraries {} {
  set ::fast_libraries {}
  foreach vt {R L SL} {
    dict for {group date} $::library_dates {
      lappend ::fast_libraries {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib*]
    }
  }
  foreach lib [concat $::fast_libraries $::fast_macro_libs] {
    if {$lib ni $::libraries} {
      read_liberty $lib
    }
  }
  lappend ::fast_libraries {*}$::fast_macro_libs
}

proc add_fast_scenes {} {
  foreach mode $::modes {
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
  }
  set_mode [lindex $::modes 0]
}

# constraints again once the tree stands, so that port budgets count from the mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  foreach mode $::modes {
    read_sdc_strict -mode $mode [format $::sdc_pattern $::design $mode]
  }
  set_mode [lindex $::modes 0]
}

# The timer gives the nets that case analysis holds constant neither wires nor slew, but sign-off checks
# their slew, so the buffer trees of the ports that every mode holds are repaired and counted with the
# case lifted. The constraints are then read again, which restores it.
proc with_held_ports_free {parasitics body} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports $::held_ports]
  }
  set_mode [lindex $::modes 0]
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  uplevel 1 $body
  read_constraints_after_tree
}

# extracted parasitics, read for each scene, since a file read once served the fast corner's hold poorly
proc read_parasitics {file} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $file
  }
}

proc capture {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

# slack, clock tree and size after a stage, as key and value lines for the run records, with path reports
proc report_stage {stage parasitics} {
  set summary [open $::report_dir/${stage}_summary.txt w]
  puts $summary "# $::design after $stage, written by flow/$stage.tcl"
  foreach corner {slow fast} {
    foreach mode $::modes {
      set scene ${mode}_$corner
      foreach {side check} {max setup min hold} {
        puts $summary [format "%s_%s_wns_ps %.1f" $scene $check [worst_slack -$side -scene $scene]]
        puts $summary [format "%s_%s_tns_ps %.1f" $scene $check [total_negative_slack -$side -scene $scene]]
        report_checks -path_delay $side -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
          -format full_clock_expanded > $::report_dir/${stage}_${scene}_$check.txt

        # paths of the memory-test enable, which switches in operation
        set paths [find_timing_paths -path_delay $side -scenes $scene -from [get_cells $::enable_registers] \
          -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
          puts $summary [format "%s_%s_enable_wns_ps %.1f" $scene $check [get_property [lindex $paths 0] slack]]
          report_checks -path_delay $side -scenes $scene -from [get_cells $::enable_registers] -group_path_count 5 \
            -format full_clock_expanded > $::report_dir/${stage}_${scene}_${check}_enable.txt
        }
      }
    }

    # latency with derates, so that the spread includes them as sign-off's does
    set scene [lindex $::modes 0]_$corner
    set text [capture report_clock_latency -scenes $scene]
    if {[regexp {([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
      puts $summary "${corner}_clock_latency_ps $early $late"
    }
    set text [capture report_clock_skew -scenes $scene]
    if {[regexp {([-\d.]+) setup skew} $text -> skew]} {
      puts $summary "${corner}_clock_skew_ps $skew"
    }

    # macro clock pins against the mean arrival at the registers
    set clock [get_name [lindex [all_clocks] 0]]
    set mean [mean_clock_arrival $clock $scene]
    set offset 0.0
    foreach pin [all_registers -clock_pins] {
      if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      set text [capture report_arrival -scene $scene -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> pin_early pin_late]} {
        set time [expr {($pin_early + $pin_late) / 2 - $mean}]
        set offset [expr {abs($time) > abs($offset) ? $time : $offset}]
      }
    }
    puts $summary [format "%s_macro_clock_offset_ps %.1f" $corner $offset]
    report_clock_latency -scenes $scene > $::report_dir/${stage}_${corner}_clock.txt
    report_clock_skew -scenes $scene >> $::report_dir/${stage}_${corner}_clock.txt
    report_clock_skew -hold -scenes $scene >> $::report_dir/${stage}_${corner}_clock.txt
  }

  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock_pin_slew_ps %.1f" $slew]

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set buffers [dict create clock 0 hold 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    foreach kind {clock hold} pattern {clkbuf* hold*} {
      if {[string match $pattern [$inst getName]]} {
        dict incr buffers $kind
      }
    }
  }
  puts $summary "cells $cells"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $summary "clock_buffers [dict get $buffers clock]"
  puts $summary "hold_buffers [dict get $buffers hold]"
  regexp {([\d.]+)% utilization} [capture report_design_area] -> utilization
  puts $summary "utilization_pct $utilization"

  # limits, the held nets included
  with_held_ports_free $parasitics {
    foreach {limit kind} {max_slew slew max_capacitance capacitance max_fanout fanout} {
      set text [capture report_check_types -$limit -violators -scenes [lindex $::modes 0]_slow]
      puts $summary "${kind}_violations [regexp -all -line {VIOLATED} $text]"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_limits.txt
  }
  close $summary
}
