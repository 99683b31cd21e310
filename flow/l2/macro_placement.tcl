# ----------------------------------------------------------------------------
# macro_placement.tcl  Derivative's SRAM pairs, halos and channel blockages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. geometry.tcl]
set ::floorplan::macro_pairs $::env(MACRO_PAIRS)

# ----------------------------------------------------------------------------
# Bank table
# ----------------------------------------------------------------------------

# instance                                                      channel  row  side  bank
set macro_slots {
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[0].u_sram.u_macro  1  south  west  L0.0}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[1].u_sram.u_macro  1  south  east  L0.1}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[2].u_sram.u_macro  1  north  west  L0.2}
  {u_line_store_level0.u_channel1.g_whole.u_group.g_macro[3].u_sram.u_macro  1  north  east  L0.3}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[0].u_sram.u_macro  2  south  west  L0.4}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[1].u_sram.u_macro  2  south  east  L0.5}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[2].u_sram.u_macro  2  north  west  L0.6}
  {u_line_store_level0.u_channel2.g_whole.u_group.g_macro[3].u_sram.u_macro  2  north  east  L0.7}
  {u_line_store_level0.u_channel3.g_part.u_group.g_macro[0].u_sram.u_macro   3  south  west  L0.8}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[0].u_sram.u_macro   3  south  east  L1.0}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[1].u_sram.u_macro   3  north  west  L1.1}
  {u_line_store_level1.u_channel6.g_part.u_group.g_macro[2].u_sram.u_macro   3  north  east  L1.2}
}

# West macros face east (MY) and the north row is mirrored about x, so the
# pins of all four macros of a channel face it.
set orientations {
  south,west MY
  south,east R0
  north,west R180
  north,east MX
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set geometry [floorplan_geometry [list \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]]
set pairs [dict get $geometry pairs]

puts [format "floorplan: channel %.3f um (routing needs %.3f), gap %.3f um, end zones %.3f um" \
  [dict get $geometry channel] [dict get $geometry channel_min] \
  [dict get $geometry gap] [dict get $geometry end_zone]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set placed {}
foreach slot $macro_slots {
  lassign $slot name channel row side bank
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro_placement: no instance $name"
  }
  set x [dict get $pairs $channel ${side}_x]
  set y [dict get $geometry ${row}_y]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [dict get $orientations $row,$side]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macro_placement: bank %-5s channel %d  %s %s  %s" $bank $channel $row $side $name]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "macro_placement: [$inst getName] has no slot in the bank table"
  }
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# As in the three-level block: no rows in the gaps between pairs, and the
# channel mouths free in global placement only.
set mouth_depth 4.32
set central_ly [dict get $geometry central_ly]
set central_uy [dict get $geometry central_uy]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
dict for {channel pair} $pairs {
  set channel_lx [dict get $pair channel_lx]
  set channel_ux [dict get $pair channel_ux]
  create_blockage -soft -region [list $channel_lx $central_ly $channel_ux [expr {$central_ly + $mouth_depth}]]
  create_blockage -soft -region [list $channel_lx [expr {$central_uy - $mouth_depth}] $channel_ux $central_uy]

  if {$channel < [llength [dict keys $pairs]]} {
    set gap_lx [expr {$channel_ux + [dict get $geometry macro_width]}]
    set gap_ux [expr {$gap_lx + [dict get $geometry gap]}]
    create_blockage -region [list $gap_lx $core_ly $gap_ux $central_ly]
    create_blockage -region [list $gap_lx $central_uy $gap_ux $core_uy]
  }
}
