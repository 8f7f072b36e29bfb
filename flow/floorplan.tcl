source flow/common.tcl
flow_hook floorplan

read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  lassign [size_of $inst] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

if {![info exists tile_master]} {
  # partition: fixed height, width from the utilization
  set die_height $outline_height
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set core_width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin_x}] $step_x]

  # The die-area goal of the sign-off limits binds as well, so a width that would pass it is
  # rounded down instead, a step denser than the starting utilization.
  set limits [open signoff/$design.limits.toml]
  set goal [regexp -inline {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits]]
  close $limits
  if {[llength $goal] && $die_width * $die_height > [lindex $goal 1]} {
    set die_width [snap_down [expr {$core_width + 2 * $core_margin_x}] $step_x]
  }
} else {
  # top: tile block east, finder north-west, the top's own logic south-west, 2:1
  set tiles [lmap cell [get_cells -filter "ref_name == $tile_master"] { $block findInst [get_full_name $cell] }]
  set finder [$block findInst [get_full_name [get_cells -filter "ref_name == $finder_master"]]]
  lassign [size_of [lindex $tiles 0]] tile_width tile_height
  lassign [size_of $finder] finder_width finder_height
  foreach {size step} [list $tile_width $step_x $tile_height $step_y $finder_width $step_x] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "floorplan: partition size $size um is off the $step um grid"
    }
  }

  # mirrored rows and columns come out on the tracks at these offsets
  set tile_south [expr {[snap_up [expr {$die_margin - $mirror_offset_y}] $track_pitch_y] + $mirror_offset_y}]
  set tile_north [expr {$tile_south + $tile_height + $hub_channel}]
  if {abs($tile_north / $track_pitch_y - round($tile_north / $track_pitch_y)) > 1e-6} {
    error "floorplan: a hub channel of $hub_channel um puts the north row off the tracks"
  }
  set die_height [snap_up [expr {$tile_north + $tile_height + $die_margin}] 0.54]
  set die_width [snap_up [expr {$aspect * $die_height}] $step_x]
  set tile_east [expr {[snap_down [expr {$die_width - $die_margin - $tile_width - $mirror_offset_x}] $step_x] + $mirror_offset_x}]
  set tile_west [expr {$tile_east - $tile_channel - $tile_width}]
  set finder_x [snap_down [expr {$tile_west - $west_channel - $finder_width}] $step_x]
  set finder_y [snap_down [expr {$die_height - $die_margin - $finder_height}] $track_pitch_y]
  if {$finder_x < $die_margin} {
    error "floorplan: the west column has no room for the finder"
  }
}
set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site asap7sc7p5t
set core_area_um2 [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area_um2}]]

# tracks
source $platform/openRoad/make_tracks.tcl
if {[info exists reserved_layer]} {
  # every third track of the layer is left out of the grid, so the router never takes it and
  # the abstract shows it open to the top
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set x_pattern [$grid getGridPatternX 0]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX {*}$x_pattern
  set count [expr {($count + $reserved_every - 1) / $reserved_every}]
  for {set i 0} {$i < $reserved_every - 1} {incr i} {
    $grid addGridPatternY [expr {$origin + $i * $step}] $count [expr {$step * $reserved_every}]
  }
}

# macros
if {![info exists tile_master]} {
  foreach group $macro_groups {
    dict with group {}
    set members [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]

    # order patterns give the slots nearest the logic, east column first, to the first kind named
    set ordered {}
    foreach pattern $order {
      foreach inst $members {
        if {[string match $pattern [$inst getName]] && $inst ni $ordered} {
          lappend ordered $inst
        }
      }
    }
    foreach inst $members {
      if {$inst ni $ordered} {
        lappend ordered $inst
      }
    }
    if {[llength $ordered] > $columns * [llength $rows]} {
      error "floorplan: [llength $ordered] $master macros for [expr {$columns * [llength $rows]}] slots"
    }

    # rows given as a count are stacked down from the north edge of the core, a row gap apart,
    # so that the band below them is left to the wires of the south pins; 2.16 um steps keep a
    # macro on the row pairs and its M4 pins on the tracks
    if {[lindex $rows 0] eq "stacked"} {
      lassign $rows - count gap
      set macro_height [lindex [size_of [lindex $members 0]] 1]
      set top [expr {$die_height - $core_margin_y - $macro_halo - $macro_height}]
      set rows {}
      for {set row 0} {$row < $count} {incr row} {
        set rows [linsert $rows 0 [snap_down [expr {$top - $row * ($macro_height + $gap)}] 2.16]]
      }
      puts "floorplan: $master rows at $rows um"
    }

    set slot 0
    foreach inst $ordered {
      set column [expr {$columns - 1 - $slot / [llength $rows]}]
      set y [lindex $rows [expr {$slot % [llength $rows]}]]
      place_macro -macro_name [$inst getName] -location [list [expr {$west + $column * $pitch}] $y] \
        -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      incr slot
    }
  }
} else {
  # tile t sits in row t/2 (north first) and column t%2 (west first), mirrored so that its hub
  # corner faces the centre of the block
  foreach tile $tiles {
    regexp {(\d+)$} [$tile getName] -> index
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    place_macro -macro_name [$tile getName] \
      -location [list [lindex [list $tile_west $tile_east] $column] [lindex [list $tile_north $tile_south] $row]] \
      -orientation [lindex {{R0 MY} {MX R180}} $row $column] -exact
    $tile setPlacementStatus FIRM
  }
  place_macro -macro_name [$finder getName] -location [list $finder_x $finder_y] -orientation R0 -exact
  $finder setPlacementStatus FIRM

  # Every wire between the tile rows and the tile columns meets the others where the channels
  # cross, so global placement puts no cell there or within the margin around it. The blockage is
  # soft, as the taps of the rows stay, and legalization may still use it.
  if {[info exists crossing_keepout]} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get [tile_block_channels] crossing] x0 y0 x1 y1
    set keepout [odb::dbBlockage_create $block \
      [expr {round(($x0 - $crossing_keepout) * $dbu)}] [expr {round(($y0 - $crossing_keepout) * $dbu)}] \
      [expr {round(($x1 + $crossing_keepout) * $dbu)}] [expr {round(($y1 + $crossing_keepout) * $dbu)}]]
    $keepout setSoft
  }
}

# keep-outs: no rows within the halo of a macro, taps along every row that is left
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set signal_ports [get_ports *]
if {![info exists tile_master] && ![info exists pin_groups]} {
  set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
} elseif {![info exists tile_master]} {
  # groups of ports by the span of their edge, counted from the hub corner (the south-east corner)
  set grouped {}
  foreach {side span patterns} $pin_groups {
    lassign $span near far
    # a span to the end stops short of the far corner
    if {$far eq "end"} {
      set far [expr {($side eq "bottom" ? $die_width : $die_height) - $pin_corner_avoidance}]
    }
    set range [expr {$side eq "bottom" ? "[expr {$die_width - $far}]-[expr {$die_width - $near}]" : "$near-$far"}]
    # a pattern of three words is a bus and a range of its bits
    set ports {}
    foreach pattern $patterns {
      if {[llength $pattern] == 3} {
        lassign $pattern bus low high
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports {*}[get_ports "$bus\\\[$bit\\\]"]
        }
      } else {
        lappend ports {*}[get_ports $pattern]
      }
    }
    set_io_pin_constraint -region $side:$range -pin_names $ports
    lappend grouped {*}[lmap port $ports { get_name $port }]
  }
  set loose [lmap port $signal_ports { expr {[get_name $port] in $grouped ? [continue] : [get_name $port]} }]
  if {[llength $loose]} {
    error "floorplan: [llength $loose] ports are in no pin group, such as [lrange $loose 0 4]"
  }
} else {
  set hub_centre [expr {$tile_south + $tile_height + $hub_channel / 2}]
  set block_centre [expr {$tile_west + $tile_width + $tile_channel / 2}]
  set west_end [expr {$tile_west - $west_channel}]

  # core clock and reset below the centre of the tile block, where the clock climbs the channel
  set x $block_centre
  foreach port $centre_ports {
    place_pin -pin_name $port -layer $pin_layer_v -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $centre_pin_spacing}]
  }
  set_io_pin_constraint -region left:$die_margin-[expr {$finder_y - $west_channel}] \
    -pin_names [get_ports $west_ports]
  set_io_pin_constraint -region right:[expr {$hub_centre - $east_span / 2}]-[expr {$hub_centre + $east_span / 2}] \
    -pin_names [get_ports $east_ports]
  set_io_pin_constraint -region bottom:$die_margin-$west_end -pin_names [get_ports $south_west_ports]
  set_io_pin_constraint -region bottom:$die_margin-[expr {$die_width - $die_margin}] \
    -pin_names [get_ports $south_ports]
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance $pin_corner_avoidance \
  -min_distance 2 -min_distance_in_tracks

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_floorplan
