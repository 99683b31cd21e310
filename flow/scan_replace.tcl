# ----------------------------------------------------------------------------
# scan_replace.tcl  Flip-flops swapped to their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en reaches every SE pin, while SI stays open until the chains are
# stitched after global placement.
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF} $name]} continue
  set twin [scan_twin $name]
  if {$twin eq ""} {
    lappend plain "[$inst getName] ($name)"
    continue
  }

  # The twin has two pins more, so the flop is made anew under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $plain]} {
  error "scan_replace: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan_replace: $swapped flops swapped to scan flops"

# Exceptions that named the old flops were dropped with them.
read_sdc $::env(DEBANDER_SDC)
