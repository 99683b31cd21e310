# ----------------------------------------------------------------------------
# check_spare_cells.tcl  Spare cell clusters of a final database
# ----------------------------------------------------------------------------
#
# Run in the layout tool with CHECK_ODB (the database) and FLOW_CONFIG (the
# flow settings files, first match wins).  Any miss, or a check that cannot
# run, exits with 1.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}
proc pass {text} {
  puts "PASS  $text"
}
proc stop {text} {
  puts "FAIL  $text"
  puts "check_spare_cells: stopped, the check is incomplete"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  stop "CHECK_ODB is not set or names no file"
}
if {![info exists ::env(FLOW_CONFIG)] || $::env(FLOW_CONFIG) eq ""} {
  stop "FLOW_CONFIG is not set"
}
set settings {}
foreach path $::env(FLOW_CONFIG) {
  if {![file isfile $path]} {
    stop "no file $path"
  }
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]
        && ![dict exists $settings $key]} {
      dict set settings $key $value
    }
  }
  close $config
}
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    stop "$key is missing from $::env(FLOW_CONFIG)"
  }
}

source [file join [file dirname [info script]] .. flow grade165 spare_plan.tcl]

# Share of the placed cells, in percent
set share_low  1.5
set share_high 2.5

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {double($value) / $dbu}
}]
set targets [spare_targets $core_um [dict get $settings MACRO_ROWS_HALO_X] \
  [dict get $settings MACRO_ROWS_HALO_Y]]

# ----------------------------------------------------------------------------
# Spares by cluster
# ----------------------------------------------------------------------------

set planned_mix {}
foreach {kind master count} $::spare::mix {
  dict incr planned_mix $master $count
}
dict incr planned_mix $::spare::tie_master

set clusters {}
set placed_cells 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  incr placed_cells
  set name [$inst getName]
  if {[regexp {^spare_([a-z0-9]+)_[a-z]+[0-9]+$} $name -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list $name \
      [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  }
}
if {!$placed_cells} {
  stop "no placed cells in $::env(CHECK_ODB)"
}

# Complete clusters near their planned sites
set centres {}
set incomplete {}
set moved {}
set loose {}
foreach target $targets {
  lassign $target cluster x y
  if {![dict exists $clusters $cluster]} {
    lappend incomplete "$cluster (missing)"
    continue
  }
  set mix {}
  set lx Inf; set ly Inf; set ux -Inf; set uy -Inf
  foreach inst [dict get $clusters $cluster] {
    dict incr mix [[$inst getMaster] getName]
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
  }
  if {[lsort -stride 2 $mix] ne [lsort -stride 2 $planned_mix]} {
    lappend incomplete "$cluster ([lsort -stride 2 $mix])"
    continue
  }
  set centre_x [expr {($lx + $ux) / (2.0 * $dbu)}]
  set centre_y [expr {($ly + $uy) / (2.0 * $dbu)}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > 1.0} {
    lappend moved [format "%s at %.2f %.2f, planned %.2f %.2f" $cluster $centre_x $centre_y $x $y]
  }
  dict set centres $cluster [list $centre_x $centre_y]
}
set unplanned {}
set spare_count 0
dict for {cluster insts} $clusters {
  incr spare_count [llength $insts]
  if {[lsearch -index 0 $targets $cluster] < 0} {
    lappend unplanned $cluster
  }
}

set complete [dict size $centres]
if {$complete < [llength $targets] || [llength $incomplete]} {
  fail "$complete of [llength $targets] planned clusters complete, short: [lrange $incomplete 0 4]"
} else {
  pass "$complete of [llength $targets] planned clusters complete, [dict size $planned_mix] cell types each"
}
if {[llength $unplanned]} {
  fail "spare cells of unplanned clusters: [lrange $unplanned 0 4]"
}
if {[llength $moved]} {
  fail "[llength $moved] clusters more than 1 um from their planned sites, such as [lrange $moved 0 2]"
} elseif {$complete} {
  pass "every cluster within 1 um of its planned site"
}
if {[llength $loose]} {
  fail "[llength $loose] spare cells not fixed, such as [lrange $loose 0 4]"
} elseif {$complete} {
  pass "every spare cell fixed"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# tie_driver NET: the tie cell that alone drives the net, or ""
proc tie_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![regexp {^TIE(LO|HI)x} [[[lindex $drivers 0] getMaster] getName]]} {
    return ""
  }
  return [lindex $drivers 0]
}

# With SPARES_USED set, a spare whose output is connected has been taken
# into the design by a metal-only change: none of its inputs may stay tied,
# and a flop of it must be clocked.
set allow_used [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
set used {}
set half_used {}
set driving {}
set untied {}
set clocked {}
set chained {}
set flops 0
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    set is_tie [regexp {^TIE(LO|HI)x} $master_name]
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$allow_used && !$is_tie && $output_net ne "NULL"} {
      lappend used [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [tie_driver [$iterm getNet]] ne ""} {
          lappend half_used "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        if {!$is_tie && $net ne "NULL"} {
          lappend driving "$pin drives [$net getName]"
        }
      } elseif {[tie_driver $net] eq ""} {
        lappend untied "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    if {[regexp {^(DFF|SDF)} $master_name]} {
      incr flops
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [$clock getSigType] eq "CLOCK" || [tie_driver $clock] eq ""} {
        lappend clocked [$inst getName]
      }
      set scan_in [$inst findITerm SI]
      if {$scan_in ne "NULL" && [tie_driver [$scan_in getNet]] eq ""} {
        lappend chained [$inst getName]
      }
    }
  }
}

if {$allow_used} {
  if {[llength $half_used]} {
    fail "[llength $half_used] inputs of used spares are open or tied, such as [lrange $half_used 0 2]"
  } else {
    pass "[llength $used] spare cells in use, every input of each on a signal net"
  }
}
if {[llength $driving]} {
  fail "[llength $driving] spare outputs are connected, such as [lrange $driving 0 2]"
} else {
  pass "every free spare output is open"
}
if {[llength $untied]} {
  fail "[llength $untied] spare inputs are not on a tie net, such as [lrange $untied 0 2]"
} else {
  pass "every spare input is on a net driven by a tie cell alone"
}
if {[llength $clocked] || [llength $chained]} {
  if {[llength $clocked]} {
    fail "[llength $clocked] spare flops have a clock that is not tied off, such as [lrange $clocked 0 2]"
  }
  if {[llength $chained]} {
    fail "[llength $chained] spare flops are on a scan chain, such as [lrange $chained 0 2]"
  }
} else {
  pass "$flops spare flops, each clock tied off and none on a scan chain"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Manhattan distance between cell centres, from each register to the centre
# of the nearest complete cluster
if {![llength $registers]} {
  fail "no registers found"
} elseif {![dict size $centres]} {
  fail "[llength $registers] registers and no complete cluster"
} else {
  set worst 0.0
  set worst_name ""
  set far 0
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    dict for {cluster centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $::spare::reach} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  set text [format "%d registers, the farthest %.1f um from a cluster (%s)" \
    [llength $registers] $worst $worst_name]
  if {$far} {
    fail "$far registers farther than $::spare::reach um from a cluster; $text"
  } else {
    pass "$text, limit $::spare::reach um"
  }
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set share [expr {100.0 * $spare_count / $placed_cells}]
set text [format "%d spare cells of %d placed cells, %.2f%%" $spare_count $placed_cells $share]
if {$share < $share_low || $share > $share_high} {
  fail "$text, outside $share_low to $share_high%"
} else {
  pass "$text, within $share_low to $share_high%"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_spare_cells: $failures checks failed"
  exit 1
}
puts "check_spare_cells: all checks passed"
