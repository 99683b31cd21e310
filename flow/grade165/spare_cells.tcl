# ----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters placed and fixed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Only taps, end caps, macros and hard blockages are in the way.  The logic
# is globally placed, and legalization moves it off the clusters.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$row getOrient] [[$row getSite] getWidth]]
}
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {x0 x1 y0 y1} {
  if {[dict exists $::spare_taken $y0]} {
    foreach span [dict get $::spare_taken $y0] {
      lassign $span lx ux
      if {$x0 < $ux && $x1 > $lx} {
        return 0
      }
    }
  }
  foreach box $::spare_keepouts {
    lassign $box lx ly ux uy
    if {$x0 < $ux && $x1 > $lx && $y0 < $uy && $y1 > $ly} {
      return 0
    }
  }
  return 1
}

# Returns {x y orient} of the free span of the given width, on the site
# grid, whose centre lies nearest (Manhattan) to x and y, all in DBU.
proc free_span {x y width} {
  set rows {}
  foreach row $::spare_rows {
    lassign $row lx ly ux uy
    if {$ux - $lx >= $width} {
      lappend rows [list [expr {abs(($ly + $uy) / 2 - $y)}] {*}$row]
    }
  }
  set best {}
  set best_cost {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row dy lx ly ux uy orient site
    if {$best_cost ne "" && $dy >= $best_cost} break
    set start [expr {$lx + round(double($x - $width / 2 - $lx) / $site) * $site}]
    set start [expr {min(max($start, $lx), $ux - $width)}]
    for {set step 0} {$step < 400} {incr step} {
      set x0 [expr {$start + ($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site}]
      if {$x0 < $lx || $x0 + $width > $ux} continue
      set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
      if {$best_cost ne "" && $cost >= $best_cost} break
      if {[span_free $x0 [expr {$x0 + $width}] $ly $uy]} {
        set best [list $x0 $ly $orient]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error "spare_cells: no free span of [expr {$width / 1000.0}] um near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Each cluster takes two abutting half-rows about the row boundary nearest
# its site, with the tie cell at the end of the lower half.  Every input
# goes to the tie net and every output stays open.
set cells {}
foreach {kind master_name count} $::spare::mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name"
  }
  for {set n 1} {$n <= $count} {incr n} {
    lappend cells $kind $master
  }
}
set tie [$db findMaster $::spare::tie_master]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set targets [spare_targets $core_um {*}$::env(SPARE_ROW_HALO)]

set spares {}
foreach target $targets {
  lassign $target cluster x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {[$core yMin] + round(($y_um * $dbu - [$core yMin]) / $row_height) * $row_height}]

  set net [odb::dbNet_create $block spare_${cluster}_tie]
  set counts {}
  set insts {}
  foreach {kind master} $cells {
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}[dict get $counts $kind]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $net
      }
    }
    lappend insts $inst
  }
  set tie_inst [odb::dbInst_create $block $tie spare_${cluster}_tielo1]
  [$tie_inst findITerm L] connect $net

  # Halves of about equal width
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set lower {}
  set width 0
  while {$width < $total / 2} {
    set insts [lassign $insts inst]
    lappend lower $inst
    incr width [[$inst getMaster] getWidth]
  }
  lappend lower $tie_inst

  foreach half [list $lower $insts] offset [list [expr {-$row_height / 2}] [expr {$row_height / 2}]] {
    set width 0
    foreach inst $half {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [free_span $x [expr {$y + $offset}] $width] x0 y0 orient
    dict lappend ::spare_taken $y0 [list $x0 [expr {$x0 + $width}]]
    foreach inst $half {
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      $inst setPlacementStatus FIRM
      incr x0 [[$inst getMaster] getWidth]
      lappend spares $inst
    }
  }
  $net setDoNotTouch 1
}

# Fixed, so that no later step moves them.  The resizer must not remove or
# resize the gates, so they are dont_touch, but the flops are left free: the
# tree builder stops on a dont_touch flop.
foreach inst $spares {
  if {![string match spare_*_dff* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spare_cells: [llength $spares] cells in [llength $targets] clusters"
