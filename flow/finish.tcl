source flow/common.tcl
source flow/timing.tcl
flow_hook finish
read_fast_libraries
load_stage 7_eco
add_fast_scenes
read_constraints_after_tree

# fillers in every gap, so that each row's wells and rails run through
filler_placement $filler_cells
global_connect
check_placement

# checks of the routed layout
drt::check_drc -output_file $report_dir/finish_drc.rpt
set file [open $report_dir/finish_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
flow_hook finish_checks

# the database, DEF and netlist before extraction, which drops the router's patches
save_stage 8_finish

# layout of every cell and macro merged into the design's own
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds {}
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs {*}[lmap lef $macro_lefs { file normalize $lef }]
lappend gds {*}[lmap file $macro_gds { file normalize $file }]
exec klayout -zz -r flow/stream.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lefs \
  -rd design=[file normalize $build_dir/8_finish.def] -rd gds=$gds -rd top=$design \
  -rd allow_empty=$gds_allow_empty -rd out=[file normalize $build_dir/8_finish.gds] \
  > $report_dir/finish_stream.log 2>@1

# parasitics for the final report, the one set of rules serving every corner
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "finish: no extraction: $message"
  set summary [open $report_dir/finish_summary.txt w]
  puts $summary "# $design after finish, written by flow/finish.tcl"
  puts $summary "extraction_refused 1"
} else {
  write_spef $build_dir/8_finish.spef
  read_parasitics $build_dir/8_finish.spef
  report_stage finish extracted
  set summary [open $report_dir/finish_summary.txt a]
}
puts $summary "drc_markers $drc_markers"
puts $summary "antenna_violations $antennas"
if {[info exists ::wiring_faults]} {
  puts $summary "wiring_faults $::wiring_faults"
}
close $summary
if {$drc_markers > 0} {
  error "finish: $drc_markers design rule violations, listed in $report_dir/finish_drc.rpt"
}
if {[info exists ::wiring_faults] && $::wiring_faults > 0} {
  error "finish: $::wiring_faults wiring faults, listed in the stage's log"
}
