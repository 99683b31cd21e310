# ----------------------------------------------------------------------------
# floorplan_size.tcl  Fixed outline and its starting utilization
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

set ::env(DIE_AREA) $::env(FLOORPLAN_DIE_AREA)
set ::env(CORE_AREA) $::env(FLOORPLAN_CORE_AREA)

lassign $::env(FLOORPLAN_CORE_AREA) core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: cells %.1f um2 (scan flops included), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, starting utilization %.2f%%, die %s" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $::env(FLOORPLAN_DIE_AREA)]
