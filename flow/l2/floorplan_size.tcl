# ----------------------------------------------------------------------------
# floorplan_size.tcl  Strip outline from the synthesized area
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

# Die of the strip aspect at the starting utilization, the core on the
# site and row grid inside the die margin
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_DIE_ASPECT)
set margin $::env(DIE_MARGIN)
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (aspect h - 2 m) (h - 2 m) = core area, solved for the die height h
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A die outside the outline goal of the sign-off limits stops the flow here.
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
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, die %.3f x %.3f um, %.0f um2, aspect %.3f" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
