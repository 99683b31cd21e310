# ----------------------------------------------------------------------------
# tapcell.tcl  Row cutting around the macros and well taps
# ----------------------------------------------------------------------------

set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short row pieces beside a macro can come out of tapcell with no tap, and
# the channels are made of such pieces.  Each gets one at its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set site_width [[$master getSite] getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} continue

  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {[$box xMin] + ($middle - [$box xMin]) / $site_width * $site_width}]
  set inst [odb::dbInst_create $block $master "TAP_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "tapcell: $added row pieces got a tap of their own"
