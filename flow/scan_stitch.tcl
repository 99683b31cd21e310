# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D is reached from a reset port through buffers alone is the
# first stage of a synchronizer, and no chain may end on it.
set first_stages {}
foreach port {rst_n s_axi_aresetn} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_scan_flop $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$inst getName]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
}
puts "scan_stitch: synchronizer first stages: [lsort $first_stages]"

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Flops are cut into equal groups from west to east.  Inside a group the
# negative-edge flops come first, then the positive-edge ones, each in a
# serpentine over columns of 10 um.
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr {10 * $dbu}]

proc serpentine {items column} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {$x / $column}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $item]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Every scan port gets a buffer of its own, as the flow buffered the ports
# before the chains reached them.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc buffer_port {block master port_name net_name} {
  set port [$block findBTerm $port_name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set buffer [odb::dbInst_create $block $master "${net_name}_buffer"]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The chain order goes to the reports for the shift simulation.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set group [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set falling {}
  set rising {}
  foreach item $group {
    if {[string match SDFL* [[[lindex $item 0] getMaster] getName]]} {
      lappend falling $item
    } else {
      lappend rising $item
    }
  }
  set order [concat [serpentine $falling $column] [serpentine $rising $column]]
  set order [lmap item $order { lindex $item 0 }]

  # The last flop that is no synchronizer first stage becomes the tail
  set last [llength $order]
  while {[incr last -1] >= 0 && [[lindex $order $last] getName] in $first_stages} {}
  if {$last < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in feeds the head through its buffer, each QN the next SI
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set buffer [buffer_port $block $port_buffer "scan_in\[$chain\]" "scan_in_$chain"]
  [$buffer findITerm A] connect $port_net
  set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $source
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_[$inst getName]"]
      $output connect $source
    }
  }

  # The tied scan_out of the RTL gives way to the tail's buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set buffer [buffer_port $block $port_buffer "scan_out\[$chain\]" "scan_out_$chain"]
  [$buffer findITerm A] connect $source
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  puts [format "scan_stitch: chain %2d  %5d flops  %4d falling  head %s  tail %s" \
    $chain [llength $order] [llength $falling] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report "chain $chain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# Timing repair may otherwise take a port buffer out, which left scan_in[0]
# and scan_in[11] driving a flop's SI straight from the pin.
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_[0-9]+_buffer$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
