# ----------------------------------------------------------------------------
# scan_chains.tcl  Chain lengths and polarity for the shift simulation
# ----------------------------------------------------------------------------
#
# Usage: tclsh scan_chains.tcl STITCH_REPORT NETLIST > PLUSARGS
#
# Lengths come from the stitch report. Each chain is also traced in the
# netlist, because the shift polarity depends on the inverters that repair
# may have put on the scan nets. Any mismatch exits with 1.

if {[llength $argv] != 2} {
  puts stderr "usage: scan_chains.tcl STITCH_REPORT NETLIST"
  exit 1
}
lassign $argv report_file netlist_file

set failures 0
proc fail {text} {
  global failures
  puts stderr "scan_chains: $text"
  incr failures
}

proc plain {name} {
  string map {\\ {}} [string trim $name]
}

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

foreach file [list $report_file $netlist_file] {
  if {![file readable $file]} {
    puts stderr "scan_chains: cannot read $file"
    exit 1
  }
}

# A log that holds several stitch runs keeps the last one.
set chains [dict create]
set handle [open $report_file]
foreach line [split [read $handle] \n] {
  if {[regexp {scan_stitch: chain\s+(\d+)\s+(\d+) flops\s+(\d+) falling\s+head (\S+)\s+tail (\S+)} \
         $line -> chain length falling head tail]} {
    dict set chains $chain [dict create length $length falling $falling \
                              head [plain $head] tail [plain $tail]]
  }
}
close $handle

set chain_count [dict size $chains]
if {$chain_count == 0} {
  puts stderr "scan_chains: no stitch lines in $report_file"
  exit 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    puts stderr "scan_chains: chain $chain is missing from $report_file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Only scan flops, buffers and inverters are kept: loads maps a net to the
# cells that take it on SI or A, output maps a cell to its QN or Y net.
set loads [dict create]
set output [dict create]
set master [dict create]
set aliases [dict create]

set handle [open $netlist_file]
set text [read $handle]
close $handle

foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases [plain $left] [plain $right]
    continue
  }
  if {![regexp {^(SDF[HL]\w+|BUF\w+|HB\w+|INV\w+|CKINV\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} \
          $statement -> cell name pins]} {
    continue
  }
  set name [plain $name]
  dict set master $name $cell
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [plain $net]
    switch -- $pin {
      SI - A  { dict lappend loads $net $name }
      QN - Y  { dict set output $name $net }
    }
  }
}
unset text

proc is_flop {cell} { string match SDF* $cell }
proc is_falling {cell} { string match SDFL* $cell }
proc is_inverter {cell} { regexp {^(INV|CKINV)} $cell }

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# From one net, follow buffers and inverters to the next SI or to the scan
# output. Returns a list of {kind name inversions}.
proc next_stage {net port_net} {
  global loads output master
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {$current eq $port_net} {
      lappend found [list port $current $inversions]
    }
    if {![dict exists $loads $current]} continue
    foreach cell [dict get $loads $current] {
      set type [dict get $master $cell]
      if {[is_flop $type]} {
        lappend found [list flop $cell $inversions]
      } elseif {[dict exists $output $cell]} {
        lappend pending [list [dict get $output $cell] [expr {$inversions + [is_inverter $type]}]]
      }
    }
  }
  return $found
}

puts "+chain_count=$chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [dict get $chains $chain]
  set port_net "scan_out\[$chain\]"
  if {[dict exists $aliases $port_net]} {
    set port_net [dict get $aliases $port_net]
  }

  set net "scan_in\[$chain\]"
  set flops {}
  set falling 0
  set inversions 0
  set order_fault ""
  set ended 0
  while {1} {
    set found [next_stage $net $port_net]
    if {[llength $found] != 1} {
      set names [lmap item $found { lindex $item 1 }]
      fail "chain $chain: [llength $found] successors after [llength $flops] flops from net $net ($names)"
      break
    }
    lassign [lindex $found 0] kind name stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$name in $flops} {
      fail "chain $chain: loop at $name"
      break
    }
    set type [dict get $master $name]
    if {[is_falling $type]} {
      if {$falling != [llength $flops] && $order_fault eq ""} {
        set order_fault $name
      }
      incr falling
    }
    lappend flops $name
    incr inversions
    if {![dict exists $output $name]} {
      fail "chain $chain: $name has no QN net"
      break
    }
    set net [dict get $output $name]
  }
  if {!$ended} continue

  set length [llength $flops]
  if {$length != [dict get $expected length]} {
    fail "chain $chain: $length flops in the netlist, [dict get $expected length] in the report"
  }
  if {$falling != [dict get $expected falling]} {
    fail "chain $chain: $falling falling-edge flops in the netlist, [dict get $expected falling] in the report"
  }
  if {$order_fault ne ""} {
    fail "chain $chain: falling-edge flop $order_fault follows a rising-edge flop"
  }
  if {[lindex $flops 0] ne [dict get $expected head] || [lindex $flops end] ne [dict get $expected tail]} {
    fail "chain $chain: head or tail differs from the report"
  }

  puts "+chain_length_$chain=[dict get $expected length]"
  puts "+chain_invert_$chain=[expr {$inversions % 2}]"
  puts stderr [format "chain %2d  %5d flops  %4d falling  %5d inverting stages" \
                 $chain $length $falling $inversions]
}

exit [expr {$failures > 0}]
