# ----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF of the routed block
# ----------------------------------------------------------------------------

foreach name {HANDOFF_ODB ABSTRACT_LEF HANDOFF_COMMIT HANDOFF_RUN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set design [$block getName]
set dbu    [$tech getDbUnitsPerMicron]

# Signal routing stops at M7, so every layer up to it is closed to the chip.
# Above it the block holds only its supply grid, which the chip can join and
# cross.
set signal_top       M7
set signal_top_level [[$tech findLayer $signal_top] getRoutingLevel]

# ----------------------------------------------------------------------------
# Coordinates
# ----------------------------------------------------------------------------

set die      [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# Enough decimals to keep every database unit exact
set digits 0
while {(10 ** $digits) % $dbu != 0 && $digits < 6} {
  incr digits
}

proc microns {value} {
  format %.${::digits}f [expr {double($value) / $::dbu}]
}

proc rect {shape} {
  lassign $shape layer lx ly ux uy
  return "RECT [microns [expr {$lx - $::origin_x}]] [microns [expr {$ly - $::origin_y}]]\
    [microns [expr {$ux - $::origin_x}]] [microns [expr {$uy - $::origin_y}]] ;"
}

proc shape_of {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {shape shapes} {
  lassign $shape layer lx ly ux uy
  foreach other $shapes {
    lassign $other other_layer other_lx other_ly other_ux other_uy
    if {$layer eq $other_layer && $lx >= $other_lx && $ly >= $other_ly
        && $ux <= $other_ux && $uy <= $other_uy} {
      return 1
    }
  }
  return 0
}

proc above_signal_layers {layer} {
  expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::signal_top_level}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The supply pins take their use from the terminal, a signal pin from its
# net, which marks the clock.
set pin_text {}
set pin_shapes {}
set pins {}
foreach bterm [$block getBTerms] {
  lappend pins [list [$bterm getName] $bterm]
}
foreach entry [lsort -dictionary -index 0 $pins] {
  lassign $entry name bterm
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  }

  lappend pin_text "  PIN $name"
  lappend pin_text "    DIRECTION [$bterm getIoType] ;"
  lappend pin_text "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [shape_of $box]
    }
    lappend pin_text "    PORT"
    set layer ""
    foreach shape [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $shapes]]] {
      if {[lindex $shape 0] ne $layer} {
        set layer [lindex $shape 0]
        lappend pin_text "      LAYER $layer ;"
      }
      lappend pin_text "        [rect $shape]"
    }
    lappend pin_text "    END"
    lappend pin_shapes {*}$shapes
  }
  lappend pin_text "  END $name"
}

# ----------------------------------------------------------------------------
# Metal above the signal layers
# ----------------------------------------------------------------------------

# Straps come before the via pads, so that a pad inside a strap or a pin adds
# no rectangle of its own.
set strap_shapes {}
set via_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[above_signal_layers [$via_box getTechLayer]]} {
            lappend via_shapes [shape_of $via_box]
          }
        }
      } elseif {[above_signal_layers [$box getTechLayer]]} {
        lappend strap_shapes [shape_of $box]
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set wire_shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $wire_shape]} {
    set layer [$wire_shape getTechLayer]
    if {$layer ne "NULL" && $layer ne "" && [above_signal_layers $layer]} {
      lappend strap_shapes [shape_of $wire_shape]
    }
  }
}

set grid_obstructions {}
foreach shape [concat $strap_shapes $via_shapes] {
  if {![inside $shape $pin_shapes] && ![inside $shape $grid_obstructions]} {
    lappend grid_obstructions $shape
  }
}

# Cells and macros are taken to end below the grid.  A master with geometry
# above the signal layers stops the run, because the abstract would miss it.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && $layer ne "" && [above_signal_layers $layer]} {
      error "$master_name has geometry on [$layer getName], above $signal_top"
    }
  }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The cut layers between M1 and M7 are closed too, so that no via of the chip
# lands inside the block, whichever layers a router checks.
set die_shape [list {} [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_text {}
set closed 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
    set closed 1
  }
  if {$closed && [$layer getType] in {ROUTING CUT}} {
    lappend obstruction_text "    LAYER [$layer getName] ;"
    lappend obstruction_text "      [rect $die_shape]"
  }
  if {[$layer getName] eq $signal_top} {
    break
  }
}

set layer ""
foreach shape [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $grid_obstructions]]] {
  if {[lindex $shape 0] ne $layer} {
    set layer [lindex $shape 0]
    lappend obstruction_text "    LAYER $layer ;"
  }
  lappend obstruction_text "      [rect $shape]"
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Written beside the target and renamed, so that a failed run leaves no
# partial view for make to take as built.
set path $::env(ABSTRACT_LEF)
set lef [open $path.partial w]
puts $lef "# $design abstract written by flow/abstract.tcl from run $::env(HANDOFF_RUN_NAME), commit $::env(HANDOFF_COMMIT)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef [join $pin_text \n]
puts $lef "  OBS"
puts $lef [join $obstruction_text \n]
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $path.partial $path

puts "abstract: [llength $pins] pins, [llength $grid_obstructions] grid obstructions above $signal_top, $path"
