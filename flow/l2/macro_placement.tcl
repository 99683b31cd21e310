# ----------------------------------------------------------------------------
# macro_placement.tcl  Derivative's SRAM row, halos and keep-outs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] strip_geometry.tcl]
set ::strip::pairs $::env(MACRO_PAIRS)

# ----------------------------------------------------------------------------
# Bank table
# ----------------------------------------------------------------------------

# instance                                                      pair  side  bank
set macro_slots {
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[0].u_sram.u_macro  1  west  L0.0}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[1].u_sram.u_macro  1  east  L0.1}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[2].u_sram.u_macro  2  west  L0.2}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[3].u_sram.u_macro  2  east  L0.3}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[0].u_sram.u_macro  3  west  L0.4}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[1].u_sram.u_macro  3  east  L0.5}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[2].u_sram.u_macro  4  west  L0.6}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[3].u_sram.u_macro  4  east  L0.7}
  {u_line_store_level0.u_channel3.g_part.u_group.g_macro[0].u_sram.u_macro   5  west  L0.8}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[0].u_sram.u_macro   5  east  L1.0}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[1].u_sram.u_macro   6  west  L1.1}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[2].u_sram.u_macro   6  east  L1.2}
}

# The row stands on the north core edge.  Mirrored about x, each macro has
# its clock, address and write pins at the south end, next to the band.
set orientations {west R180 east MX}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set geometry [strip_geometry $core_box]
set pairs [dict get $geometry pairs]

puts [format "floorplan: pin channels %.3f um, pair gaps %.3f um, end zones %.3f um, band %.3f um" \
  [dict get $geometry channel] [dict get $geometry gap] [dict get $geometry end_zone] \
  [expr {[dict get $geometry band_uy] - [dict get $geometry band_ly]}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# place_macro puts the pins on M4 tracks, and for this row it moves north by
# 0.03 um, out of the core.  The row is set one track lower instead.
set tech [ord::get_db_tech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set master [[ord::get_db] findMaster fakeram7_256x256]
set pin_mpin [lindex [[$master findMTerm {rd_out[0]}] getMPins] 0]
set pin_box [lindex [$pin_mpin getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_top [expr {round([dict get $geometry row_y] * $dbu) + [$master getHeight]}]

# Mirrored about x, the pin centre stands pin_y below the row's top edge.
set centre [expr {$row_top - $pin_y}]
set row_shift [expr {($centre - $m4_origin) % $m4_pitch}]
set row_y [expr {double($row_top - $row_shift - [$master getHeight]) / $dbu}]
puts [format "macro_placement: row at y %.3f um, %.3f um below the core edge, pins on M4 tracks" \
  $row_y [expr {double($row_shift) / $dbu}]]

set placed {}
foreach slot $macro_slots {
  lassign $slot name pair side bank
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro_placement: no instance $name"
  }
  place_macro -macro_name $name -location [list [dict get $pairs $pair ${side}_x] $row_y] \
    -orientation [dict get $orientations $side]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macro_placement: bank %-5s pair %d %-4s %s" $bank $pair $side $name]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "macro_placement: [$inst getName] has no slot in the bank table"
  }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The gaps between pairs hold no rows.  The pin channels keep the rows that
# the halos leave, for their taps, and are kept free of other cells in
# global placement, from their mouths on the band to the core edge.
set mouth_depth 4.32
set core_uy [lindex $core_box 3]
set macro_width [dict get $geometry macro_width]
dict for {pair slots} $pairs {
  set channel_lx [dict get $slots channel_lx]
  set channel_ux [dict get $slots channel_ux]
  create_blockage -soft -region [list $channel_lx [expr {$row_y - $mouth_depth}] $channel_ux $core_uy]

  if {$pair < [llength [dict keys $pairs]]} {
    set gap_lx [expr {$channel_ux + $macro_width}]
    create_blockage -region [list $gap_lx $row_y [expr {$gap_lx + [dict get $geometry gap]}] $core_uy]
  }
}
