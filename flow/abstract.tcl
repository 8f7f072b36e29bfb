source flow/common.tcl
flow_hook abstract
set stage $::env(VIEW_STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserved [$tech findLayer $reserved_layer]

# Every layer below the reserved one belongs to the partition, whatever is routed yet, so the abstract
# blocks it over the whole die, and the top reaches each signal pin through a gap. The blockage is wide
# metal, whose spacing (0.072 um on M4 and M5) exceeds a pitch, so the gap leaves the track on each side
# of the pin as a strip of the minimum width, which takes the ordinary spacing, and opens two pitches
# beyond the pin's end, where the end-of-line keep-out of the top's wire falls.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$reserved getRoutingLevel]} {
    continue
  }
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set side [expr {2 * $pitch - $width}]
  set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set strips [odb::newSetFromRect 0 0 0 0]
  set pins [odb::newSetFromRect 0 0 0 0]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$layer getDirection] eq "VERTICAL"} {
          set gap [odb::newSetFromRect [expr {$x0 - $side}] [expr {$y0 - 2 * $pitch}] [expr {$x1 + $side}] [expr {$y1 + 2 * $pitch}]]
          foreach offset [list -$pitch $pitch] {
            set strip [odb::newSetFromRect [expr {$x0 + $offset}] [expr {$y0 - 2 * $pitch}] [expr {$x1 + $offset}] [expr {$y1 + 2 * $pitch}]]
            set strips [odb::orSet $strips $strip]
          }
        } else {
          set gap [odb::newSetFromRect [expr {$x0 - 2 * $pitch}] [expr {$y0 - $side}] [expr {$x1 + 2 * $pitch}] [expr {$y1 + $side}]]
          foreach offset [list -$pitch $pitch] {
            set strip [odb::newSetFromRect [expr {$x0 - 2 * $pitch}] [expr {$y0 + $offset}] [expr {$x1 + 2 * $pitch}] [expr {$y1 + $offset}]]
            set strips [odb::orSet $strips $strip]
          }
        }
        set blocked [odb::subtractSet $blocked $gap]
        set spaced [odb::newSetFromRect [expr {$x0 - $pitch + $width}] [expr {$y0 - $pitch + $width}] \
          [expr {$x1 + $pitch - $width}] [expr {$y1 + $pitch - $width}]]
        set pins [odb::orSet $pins $spaced]
      }
    }
  }

  # a strip that would run onto a neighbouring pin, or closer to it than the spacing, is left out there
  set strips [odb::subtractSet $strips $pins]
  set strips [odb::andSet $strips [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach rect [concat [odb::getRectangles $blocked] [odb::getRectangles $strips]] {
    odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# On the reserved layer the partition owns the tracks of its grid, which leaves out every third one.
# Each owned track is blocked as one wire of the minimum width, never as a run of adjacent tracks:
# a run is wider than the layer's wide-metal threshold (0.033 um on M6), whose spacing of 0.072 um
# would close the free track beside it to the top's router. The supply straps, which are pins,
# stay open, and so does each signal pin's own track for two pitches beyond the pin's ends. The owned
# tracks beside a pin stay blocked, as strips of the minimum width.
if {[$reserved getDirection] ne "HORIZONTAL"} {
  error "abstract: the reserved layer $reserved_layer must be horizontal"
}
set half_width [expr {[$reserved getWidth] / 2}]
set grid [$block findTrackGrid $reserved]
set tracks {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lassign [$grid getGridPatternY $i] origin count step
  for {set k 0} {$k < $count} {incr k} {
    lappend tracks [expr {$origin + $k * $step}]
  }
}
set tracks [lsort -integer -unique $tracks]
set pitch [$reserved getPitch]
set blocked [odb::newSetFromRect 0 0 0 0]
foreach y $tracks {
  set wire [odb::newSetFromRect [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]]
  set blocked [odb::orSet $blocked $wire]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $reserved} {
        set spacing [$reserved getSpacing]
        set strap [odb::newSetFromRect [$box xMin] [expr {[$box yMin] - $spacing}] [$box xMax] [expr {[$box yMax] + $spacing}]]
        set blocked [odb::subtractSet $blocked $strap]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved} {
        set gap [odb::newSetFromRect [expr {[$box xMin] - 2 * $pitch}] [$box yMin] \
          [expr {[$box xMax] + 2 * $pitch}] [$box yMax]]
        set blocked [odb::subtractSet $blocked $gap]
      }
    }
  }
}
foreach rect [odb::getRectangles $blocked] {
  odb::dbObstruction_create $block $reserved [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Supply pins on the pin layer are written in pieces that cover each strap exactly. The top's drop
# analysis draws a block's current at the centre of each pin rectangle, so a whole strap would take a
# tile's current at mid-span. Only the abstract changes, as the database is never saved here.
set supply_piece 5.4
set pin_layer [$tech findLayer $pdn_pin_layer]
set piece [expr {round($supply_piece * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $bpin
    set pieces [odb::dbBPin_create $bterm]
    $pieces setPlacementStatus $status
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set start [expr {$horizontal ? $x0 : $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {$layer eq $pin_layer ? max(1, round(double($length) / $piece)) : 1}]
      for {set i 0} {$i < $count} {incr i} {
        set low [expr {$start + $i * $length / $count}]
        set high [expr {$start + ($i + 1) * $length / $count}]
        if {$horizontal} {
          odb::dbBox_create $pieces $layer $low $y0 $high $y1
        } else {
          odb::dbBox_create $pieces $layer $x0 $low $x1 $high
        }
      }
    }
  }
}

# The partition's own signal wires are left out, since the blockages above stand for them. Written out,
# the wire that leaves a pin would read to the top as a blockage lying on the pin.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the exact shapes, since any bloat would close the free tracks and the pin gaps
set lef $build_dir/$design.lef
write_abstract_lef -bloat_factor 0 $lef

set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts $file "# abstract of $design from its stage $stage, written by flow/abstract.tcl"
puts -nonewline $file $text
close $file
