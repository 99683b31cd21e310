# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a stage database
# ----------------------------------------------------------------------------
#
# Run in the layout tool with CHECK_ODB (the database), CHECK_STAGE
# (floorplan or placed) and FLOW_CONFIG (the flow settings).  Any miss, or a
# check that cannot run, exits with 1.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}
proc pass {text} {
  puts "PASS  $text"
}

foreach name {CHECK_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name is not set or names no file"
    exit 1
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  puts "FAIL  CHECK_STAGE is '$stage', not floorplan or placed"
  exit 1
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# A variant's settings follow those of the file that it includes.
proc read_settings {path} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+.*?((\.\./)+\w+\.mk)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
foreach key {FLOORPLAN_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER
             MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS} {
  if {![dict exists $settings $key]} {
    puts "FAIL  $key is missing from $::env(FLOW_CONFIG)"
    exit 1
  }
}

# The three-level block holds its core aspect ratio, the 1.2 derivative the
# strip height, the 1.3 derivative the die aspect of the outline, and the
# speed grade the outline of release 1.0.
if {[dict exists $settings FLOORPLAN_DIE_AREA]} {
  set outline_rule fixed
} elseif {[dict exists $settings FLOORPLAN_DIE_ASPECT]} {
  set outline_rule die_aspect
} elseif {[dict exists $settings FLOORPLAN_CORE_HEIGHT]} {
  set outline_rule height
} elseif {[dict exists $settings FLOORPLAN_ASPECT]} {
  set outline_rule aspect
} else {
  puts "FAIL  none of FLOORPLAN_ASPECT, FLOORPLAN_DIE_ASPECT and FLOORPLAN_CORE_HEIGHT is in $::env(FLOW_CONFIG)"
  exit 1
}
set macro_pairs 7
if {[dict exists $settings MACRO_PAIRS]} {
  set macro_pairs [dict get $settings MACRO_PAIRS]
}
set macro_layout two_rows
if {[dict exists $settings MACRO_LAYOUT]} {
  set macro_layout [dict get $settings MACRO_LAYOUT]
}
if {$macro_layout ni {two_rows one_row}} {
  puts "FAIL  MACRO_LAYOUT is '$macro_layout', not two_rows or one_row"
  exit 1
}

if {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
  pass "signal routing layers M2 to M7"
} else {
  fail "signal routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
if {$outline_rule eq "aspect"} {
  set target [dict get $settings FLOORPLAN_ASPECT]
  if {abs($aspect - $target) > 0.01 * $target} {
    fail [format "core aspect %.3f, target %s within 1%%" $aspect $target]
  } else {
    pass [format "core %.2f x %.2f um, aspect %.3f (target %s), long side east-west" \
      $core_width $core_height $aspect $target]
  }
} elseif {$outline_rule eq "fixed"} {
  set die_target [dict get $settings FLOORPLAN_DIE_AREA]
  set core_target [dict get $settings FLOORPLAN_CORE_AREA]
  set mismatch 0
  foreach value [list $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy] \
          target [concat $die_target $core_target] {
    if {abs($value - $target) > 0.0005} {
      set mismatch 1
    }
  }
  if {$mismatch} {
    fail [format "die %.3f %.3f %.3f %.3f and core %.3f %.3f %.3f %.3f um, not the fixed outline %s and %s" \
      $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy $die_target $core_target]
  } else {
    pass [format "die %.3f x %.3f um and core as the fixed outline" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
  }
} elseif {$outline_rule eq "die_aspect"} {
  # The outline's 3:1 is judged on the die, within 0.1 either way.
  set target [dict get $settings FLOORPLAN_DIE_ASPECT]
  set die_width [expr {$die_ux - $die_lx}]
  set die_height [expr {$die_uy - $die_ly}]
  set die_aspect [expr {$die_width / $die_height}]
  if {abs($die_aspect - $target) > 0.1} {
    fail [format "die %.2f x %.2f um, aspect %.3f, target %s within 0.1, long side east-west" \
      $die_width $die_height $die_aspect $target]
  } else {
    pass [format "die %.2f x %.2f um, aspect %.3f (target %s within 0.1), long side east-west" \
      $die_width $die_height $die_aspect $target]
  }
} else {
  set target [dict get $settings FLOORPLAN_CORE_HEIGHT]
  if {abs($core_height - $target) > 0.01 || $core_width <= $core_height} {
    fail [format "core %.3f x %.3f um, target height %s um, long side east-west" \
      $core_width $core_height $target]
  } else {
    pass [format "core %.2f x %.2f um, height %s um as targeted, long side east-west" \
      $core_width $core_height $target]
  }
}

# Taps are left out, as the core was sized before them.
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  set target [dict get $settings FLOORPLAN_UTILIZATION]
  if {$outline_rule eq "fixed"} {
    pass [format "utilization %.2f%% in the fixed outline, reported only" $utilization]
  } elseif {abs($utilization - $target) > 0.5} {
    fail [format "utilization %.2f%%, target %s%% within 0.5" $utilization $target]
  } else {
    pass [format "utilization %.2f%% (target %s%%)" $utilization $target]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Rows are told by the core edge that a macro stands on, sides by the order
# within the row: even places are the west macro of a pair.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [microns [lindex [$inst getLocation] 0]]]
  }
}
set pair_words {1 one 2 two 3 three 4 four 5 five 6 six 7 seven}
set bad_macros 0

# The edge and end of a macro's box that its clock pin is nearest to
proc clock_pin_place {inst} {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  lassign [box_um [[$inst findITerm clk] getBBox]] px0 py0 px1 py1
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  set edge [expr {$x - $lx < $ux - $x ? "west" : "east"}]
  set end [expr {$y - $ly < $uy - $y ? "south" : "north"}]
  return [list $edge $end]
}

# Whether the centre of a macro's first read pin lies on an M4 track
proc pins_on_track {inst} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  return [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $pitch == 0}]
}

if {$macro_layout eq "two_rows"} {
  set expected_orient {south,west MY south,east R0 north,west R180 north,east MX}
  set rows {south {} north {}}
  foreach entry $macros {
    set inst [lindex $entry 0]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {abs($ly - $core_ly) < 0.05} {
      dict lappend rows south $entry
    } elseif {abs($uy - $core_uy) < 0.05} {
      dict lappend rows north $entry
    } else {
      fail "[$inst getName] stands on neither core edge (y $ly to $uy)"
      incr bad_macros
    }
  }
  dict for {row entries} $rows {
    set index 0
    foreach entry [lsort -real -index 1 $entries] {
      set inst [lindex $entry 0]
      set side [expr {$index % 2 ? "east" : "west"}]
      set want [dict get $expected_orient $row,$side]
      if {[$inst getOrient] ne $want} {
        fail "[$inst getName] ($row row, $side of its pair) is [$inst getOrient], not $want"
        incr bad_macros
      }
      incr index
    }
    if {[llength $entries] != 2 * $macro_pairs} {
      fail "$row row holds [llength $entries] macros, not [expr {2 * $macro_pairs}]"
      incr bad_macros
    }
  }
  if {!$bad_macros} {
    pass "[llength $macros] macros in two rows of [dict get $pair_words $macro_pairs] pairs, flush with the core edges, orientations MY R0 / R180 MX"
  }
} else {
  # One row on the north core edge.  Each macro's pins face its pair's
  # channel, with the clock end towards the logic band in the south.
  set index 0
  foreach entry [lsort -real -index 1 $macros] {
    set inst [lindex $entry 0]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    if {abs($uy - $core_uy) > 0.05} {
      fail "[$inst getName] does not stand on the north core edge (y $ly to $uy)"
      incr bad_macros
    }
    set side [expr {$index % 2 ? "east" : "west"}]
    set want_orient [dict get {west R180 east MX} $side]
    set want_place [list [dict get {west east east west} $side] south]
    if {[$inst getOrient] ne $want_orient} {
      fail "[$inst getName] ($side of its pair) is [$inst getOrient], not $want_orient"
      incr bad_macros
    }
    if {![pins_on_track $inst]} {
      fail "[$inst getName] has its pins off the M4 tracks"
      incr bad_macros
    }
    if {[clock_pin_place $inst] ne $want_place} {
      fail "[$inst getName] ($side of its pair) has its clock pin at the [join [clock_pin_place $inst] { }] end, not [join $want_place { }]"
      incr bad_macros
    }
    incr index
  }
  if {[llength $macros] != 2 * $macro_pairs} {
    fail "the row holds [llength $macros] macros, not [expr {2 * $macro_pairs}]"
    incr bad_macros
  }
  if {!$bad_macros} {
    pass "[llength $macros] macros in one row of [dict get $pair_words $macro_pairs] pairs on the north core edge, orientations R180 MX, pins on M4 tracks facing the channels, clock ends south"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$macro_layout eq "two_rows"} {
  set want_soft [expr {2 * $macro_pairs}]
  set want_hard [expr {2 * ($macro_pairs - 1)}]
  set kinds "channel mouths and pair gaps"
} else {
  set want_soft $macro_pairs
  set want_hard [expr {$macro_pairs - 1}]
  set kinds "pin channels with their mouths, and pair gaps"
}
if {$soft < $want_soft || $hard < $want_hard} {
  fail "$soft soft and $hard hard placement blockages, expected $want_soft and $want_hard ($kinds)"
} else {
  pass "$soft soft and $hard hard placement blockages ($kinds)"
}

# No cell may stand in a macro's halo or under a hard blockage.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set zones {}
foreach entry $macros {
  lassign [box_um [[lindex $entry 0] getBBox]] lx ly ux uy
  lappend zones [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend zones [box_um [$blockage getBBox]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] lx ly ux uy
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$lx < $zx1 - 0.001 && $ux > $zx0 + 0.001 && $ly < $zy1 - 0.001 && $uy > $zy0 + 0.001} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells in macro halos or hard blockages, such as [lrange $intruders 0 4]"
} else {
  pass "no cell in a macro halo ($halo_x x $halo_y um) or a hard blockage"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um $box] lx ly ux uy
  set edge {}
  if {abs($lx - $die_lx) < 0.01} { set edge west }
  if {abs($ux - $die_ux) < 0.01} { set edge east }
  if {abs($ly - $die_ly) < 0.01} { set edge south }
  if {abs($uy - $die_uy) < 0.01} { set edge north }
  if {[string match pix_in_* $name]} {
    set want west
  } elseif {[string match pix_out_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend misplaced "$name on [expr {$edge eq {} ? {no edge} : $edge}], not $want"
  }
  incr counted
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 5]"
} else {
  pass "$counted pins: pix_in_* west, pix_out_* east, all others south, none north"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# The driver of a net, followed back through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

if {$stage eq "placed"} {
  set chains [dict get $settings SCAN_CHAINS]
  set next {}
  set heads {}
  set flops 0
  set loose {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr flops
    set source [scan_source [[$inst findITerm SI] getNet]]
    lassign $source kind from
    if {$kind eq "flop"} {
      dict set next [$from getName] $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
      dict set heads $chain $inst
    } else {
      lappend loose [$inst getName]
    }
  }

  # Tails drive scan_out, through buffers at most
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      fail "no port scan_out\[$chain\]"
      continue
    }
    lassign [scan_source [$port getNet]] kind from
    if {$kind eq "flop"} {
      dict set tails $chain $from
    }
  }

  # Synchronizer first stages: D reached from a reset port through buffers
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [scan_source [[$inst findITerm D] getNet]] kind from
    if {$kind eq "port" && $from in {rst_n s_axi_aresetn}} {
      lappend first_stages $inst
    }
  }

  set lengths {}
  set visited 0
  set chain_faults {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $heads $chain]} {
      lappend chain_faults "chain $chain has no head at scan_in\[$chain\]"
      continue
    }
    set inst [dict get $heads $chain]
    set length 0
    set seen_rising 0
    while 1 {
      incr length
      set rising [string match SDFH* [[$inst getMaster] getName]]
      if {!$rising && $seen_rising} {
        lappend chain_faults "chain $chain: falling-edge [$inst getName] after a rising-edge flop"
      }
      set seen_rising [expr {$seen_rising || $rising}]
      if {![dict exists $next [$inst getName]]} break
      set inst [dict get $next [$inst getName]]
      if {$length > $flops} {
        lappend chain_faults "chain $chain loops"
        break
      }
    }
    if {![dict exists $tails $chain] || [dict get $tails $chain] ne $inst} {
      lappend chain_faults "chain $chain ends on [$inst getName], which does not drive scan_out\[$chain\]"
    }
    if {$inst in $first_stages} {
      lappend chain_faults "chain $chain ends on the synchronizer first stage [$inst getName]"
    }
    lappend lengths $length
    incr visited $length
  }

  if {[llength $loose]} {
    lappend chain_faults "[llength $loose] scan flops with SI on no chain, such as [lrange $loose 0 2]"
  }
  if {$visited != $flops} {
    lappend chain_faults "$visited of $flops scan flops are on a chain"
  }
  # Spare flops (spare_<cluster>_dff<n>) have their clock tied off and stay
  # out of the chains until a metal change takes them into the design.
  # A spare flop that a metal change has clocked is a functional flop that
  # no chain reaches, and the faults behind it go untested by scan.
  set plain 0
  set spare_flops 0
  set used_spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      if {[regexp {^spare_\w+_dff\d+$} [$inst getName]]} {
        incr spare_flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && ![string match spare_*_tie [$clock getName]]} {
          lappend used_spares [$inst getName]
        }
      } else {
        incr plain
      }
    }
  }
  if {$plain} {
    lappend chain_faults "$plain flops are not scan flops"
  }
  if {$spare_flops} {
    puts "INFO  $spare_flops spare flops outside the chains"
  }
  if {[llength $used_spares]} {
    puts "INFO  [llength $used_spares] of them clocked as functional flops outside the chains: [lsort $used_spares]"
  }
  if {[llength $lengths] == $chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
      lappend chain_faults "chains from $shortest to $longest flops, not balanced"
    }
  }
  if {[llength $chain_faults]} {
    foreach fault $chain_faults {
      fail $fault
    }
  } else {
    pass "$chains chains of $shortest to $longest flops, $flops scan flops, falling-edge flops first, no synchronizer first stage at a tail"
  }

  # scan_en reaches every SE pin through a buffer tree
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SE] getNet]
    lassign [scan_source $net] kind from
    if {$kind ne "port" || $from ne "scan_en"} {
      fail "SE of [$inst getName] is not reached from scan_en"
      break
    }
  }
  set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  if {$fanout > 64} {
    fail "scan_en drives $fanout pins directly, with no buffer tree"
  } else {
    pass "scan_en reaches every SE pin through a buffer tree ($fanout pins on the port's net)"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed at the $stage stage"
  exit 1
}
puts "check_floorplan: all checks passed at the $stage stage"
