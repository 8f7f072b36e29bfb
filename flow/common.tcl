set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# one corner a session: slow for the flow, each in turn for the timing views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow typical fast}} {
  error "common: corner $corner is none of slow, typical and fast"
}
set view_suffix [dict get {slow ss typical tt fast ff} $corner]

source flow/settings/$design.tcl
foreach name {NETLIST SDC_PATTERN} {
  if {[info exists ::env($name)]} {
    set [string tolower $name] $::env($name)
  }
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# options of the router's own for a hold repair, which its hooks may give
set hold_repair_options {}

# hooks hold the router's own commands, so that flow/ runs on any OpenROAD
proc flow_hook {name} {
  if {[file exists tools/hooks/$name.tcl]} {
    uplevel #0 [list source tools/hooks/$name.tcl]
  }
}

# libraries: every threshold that synthesis may choose
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
# the dates pick one release of each group, as the fast corner has two of SIMPLE_RVT
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {R L SL} {
  dict for {group date} $library_dates {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib*]
  }
}
lappend libraries {*}$macro_libs
foreach lib $libraries {
  read_liberty $lib
}
source $platform/liberty_suppressions.tcl

# the platform's bar on weak cells, and flops that the scan swap would not know
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# an object that a constraint names and the design lacks stops the flow, as the constraint would be lost unseen
proc read_sdc_strict {args} {
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all {\mnot found\M} $log]
  if {$unmatched} {
    error "constraints: [lindex $args end] has $unmatched object queries that match nothing"
  }
}

# constraints of every mode at the session's corner, the first mode current
proc read_constraints {} {
  foreach mode $::modes {
    read_sdc_strict -mode $mode [format $::sdc_pattern $::design $mode]
    define_scene ${mode}_$::corner -mode $mode -liberty $::libraries
  }
  set_mode [lindex $::modes 0]
  source $::platform/setRC.tcl
  if {[info exists ::layer_rc]} {
    foreach {layer options} $::layer_rc {
      set_layer_rc -layer $layer {*}$options
    }
  }
}

# the hub and column channels of the tile block and their crossing, in um, from the tiles' boxes
proc tile_block_channels {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x_edges {}
  set y_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      set box [$inst getBBox]
      lappend x_edges [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
      lappend y_edges [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
  }
  lassign [lsort -unique -real $x_edges] west west_inner east_inner east
  lassign [lsort -unique -real $y_edges] south south_inner north_inner north
  dict create \
    hub [list $west $south_inner $east $north_inner] \
    column [list $west_inner $south $east_inner $north] \
    crossing [list $west_inner $south_inner $east_inner $north_inner]
}

# global routing capacity of each layer, left to the detailed router's pin access and vias
proc set_route_adjustments {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  set no_logic {TAPCELL_ASAP7_75t_R}
  if {[info exists ::filler_cells]} {
    lappend no_logic {*}$::filler_cells
  }
  write_verilog -remove_cells $no_logic $::build_dir/$name.v
}
