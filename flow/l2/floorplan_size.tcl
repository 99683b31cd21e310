# ----------------------------------------------------------------------------
# floorplan_size.tcl  Die width from the synthesized area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell and macro area, every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the strip height at the starting utilization, on the site and
# row grid
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.270
set core_height [expr {round($::env(FLOORPLAN_CORE_HEIGHT) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The outline goal of the sign-off limits lies only a few um2 from the die
# that 62% gives, so a die outside it stops the flow here.
lassign $::env(FLOORPLAN_DIE_AREA_GOAL) goal_min goal_max
set die_area [expr {$die_width * $die_height}]
if {$die_area < $goal_min || $die_area > $goal_max} {
  error [format "floorplan: die of %.0f um2 outside the outline goal of %s to %s um2" \
    $die_area $goal_min $goal_max]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2 (scan flops included), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, die %.3f x %.3f um, %.0f um2" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width * $die_height}]]
