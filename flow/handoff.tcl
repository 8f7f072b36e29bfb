source flow/common.tcl
flow_hook handoff
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set stage 8_finish
file mkdir $handoff_dir
read_db $build_dir/$stage.odb
set ::clock_tree_built 1

proc prepend_line {path line} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
}

switch $view {
  abstract {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set supply_layer [$tech findLayer $pdn_pin_layer]

    # Every routing layer up to the supply pins' layer is taken by the block, so each is blocked over
    # the whole die but for a gap at each signal pin, shaped as in the partitions' abstracts: the gap
    # keeps the track on each side of the pin as a strip of the minimum width and opens two pitches
    # beyond the pin's end. The supply pins stay open by the layer's spacing.
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        continue
      }
      set pitch [$layer getPitch]
      set width [$layer getWidth]
      set side [expr {2 * $pitch - $width}]
      set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      set strips [odb::newSetFromRect 0 0 0 0]
      set pins [odb::newSetFromRect 0 0 0 0]
      foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            if {$supply} {
              set spacing [$layer getSpacing]
              set blocked [odb::subtractSet $blocked [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
                [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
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
      set strips [odb::subtractSet $strips $pins]
      set strips [odb::andSet $strips [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
      foreach rect [concat [odb::getRectangles $blocked] [odb::getRectangles $strips]] {
        odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }

    # Signal wires, and the supply straps and vias on the supply pins' layer, would read as blockages
    # on the pins, so they are left out. The layers below are blocked whole, and the database is never
    # saved here.
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set top [$via getTopLayer]
          } else {
            set top [$box getTechLayer]
          }
          if {$top eq $supply_layer} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }

    set lef $handoff_dir/$design.lef
    write_abstract_lef -bloat_factor 0 $lef
    prepend_line $lef "# abstract of $design from its stage $stage, written by flow/handoff.tcl"
  }

  timing {
    # The constraints give every input a driver, which would enter the view's arcs, the clock port's
    # into every one, so the command is set aside while they are read, as for the partitions' views.
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    read_sdc_strict [format $sdc_pattern $design [lindex $modes 0]]
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
    source $platform/setRC.tcl
    read_spef $build_dir/$stage.spef

    set lib $handoff_dir/${design}_$view_suffix.lib
    write_timing_model -library_name ${design}_${stage}_$view_suffix -cell_name $design $lib
    prepend_line $lib "/* timing view of $design at the $corner corner from its stage $stage and its\
      [lindex $modes 0] constraints, written by flow/handoff.tcl */"
  }

  constraints {
    # the clock arrivals that the port budgets count from, on the extracted layout
    set mode $::env(HANDOFF_MODE)
    source $platform/setRC.tcl
    read_spef $build_dir/$stage.spef
    read_sdc_strict [format $sdc_pattern $design $mode]

    set sdc $handoff_dir/${design}_$mode.sdc
    write_sdc $sdc
    prepend_line $sdc "# constraints of $design in $mode on its stage $stage, as the timer read them at the $corner\
      corner, written by flow/handoff.tcl"
  }

  default {
    error "handoff: view $view is none of abstract, timing and constraints"
  }
}
