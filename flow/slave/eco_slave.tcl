# ----------------------------------------------------------------------------
# eco_slave.tcl  AXI responses cleared while the output mask is closed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_cells.tcl]

set platform $::env(PLATFORM_DIR)
set use_spares $::env(ECO_SPARES)

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner vt_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Every start cell must keep its master, place and status.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# New cells need room: the fill is taken out here and put back after the
# detailed route.
if {!$use_spares} {
  remove_fillers
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc fail {message} {
  error "eco_slave: $message"
}

# Registers by their RTL name, without the escapes and the '$' suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    set plain [string map {\\ {}} [$inst getName]]
    regsub {\$[^$]*$} $plain {} plain
    dict set registers $plain $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set touched [dict create]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  # Spares and their tie nets are marked dont_touch against repair, and
  # keep the mark once wired.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The mask flop holds axi_enable and drives its complement on QN.  Each
# response flop stores its D pin and resets to 0, so its new D is the old
# one ANDed with the mask.
set mask_flop [register u_clock_divider.axi_enable]
set mask_n [pin_net $mask_flop QN]
set responses {}
foreach name {write_response read_response} {
  set flop [register u_axi_lite_slave.$name]
  lappend responses $name $flop [pin_net $flop D]
}

set response_point {0 0}
foreach {name flop next} $responses {
  lassign [location $flop] x y
  lassign $response_point px py
  set response_point [list [expr {$px + $x / 2.0}] [expr {$py + $y / 2.0}]]
}
puts [format "eco_slave: mask flop at %.1f %.1f, responses around %.1f %.1f" \
  {*}[location $mask_flop] {*}$response_point]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# With spares, the inverter is an INV and each AND2 an OA21 or OA22 with its
# A pins on the old D.  Without, new cells of the regular threshold are
# placed beside their loads.
set gate_pins {
  INVx1  {A mask_n}
  INVx3  {A mask_n}
  AND2x2 {A next B mask}
  OA21x2 {A1 next A2 next B mask}
  OA22x2 {A1 next A2 next B1 mask B2 mask}
}

if {$use_spares} {
  # A spare is free while every input is on its cluster's tie net and its
  # output is open.
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> cluster]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} {
          set free 0
        }
      } elseif {$net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  puts "eco_slave: [llength $spares] free spare cells"
}

proc take_cell {kinds point name} {
  if {!$::use_spares} {
    set master [$::db findMaster [lindex $kinds 0]_ASAP7_75t_R]
    set inst [odb::dbInst_create $::block $master slave_$name]
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
  }
  set best ""
  set best_distance 0
  foreach inst $::spares {
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    if {$cell ni $kinds} continue
    set d [distance [location $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no free spare for $name"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

proc wire_gate {inst operands} {
  set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  foreach {pin operand} [dict get $::gate_pins $cell] {
    connect_pin $inst $pin [dict get $operands $operand]
  }
}

# The mask, true, taken once between the mask flop and the responses.  A
# new cell must not share its net's name, which netlist readers refuse.
# The responses stand up to 85 um apart, which an INVx1 drives with 345 ps
# of slew at SS, over the 320 ps limit, so a new inverter is an INVx3.
lassign [location $mask_flop] mx my
lassign $response_point rx ry
set inverter [take_cell {INVx3 INVx1} [list [expr {($mx + $rx) / 2.0}] [expr {($my + $ry) / 2.0}]] mask_inverter]
set mask [odb::dbNet_create $block slave_mask]
connect_pin $inverter Y $mask
wire_gate $inverter [dict create mask_n $mask_n]
set used [list $inverter "axi_enable, true"]

# One AND2 at the D pin of each response flop
foreach {name flop next} $responses {
  set gate [take_cell {AND2x2 OA21x2 OA22x2} [location $flop] $name]
  set gated [odb::dbNet_create $block slave_${name}_next]
  connect_pin $gate Y $gated
  wire_gate $gate [dict create next $next mask $mask]
  connect_pin $flop D $gated
  lappend used $gate "$name cleared while the mask is closed"
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

# Only the new cells move: every start cell is locked around the legalizer.
if {!$use_spares} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[string match slave_* [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  global_connect
}

foreach {inst function} $used {
  puts [format "eco_slave: %-22s %-10s at %6.1f %6.1f  %s" [$inst getName] \
    [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] {*}[location $inst] $function]
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

# No start cell was removed, moved or resized, and cells were added only
# where no spare was used.
set added 0
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    puts "eco_slave: cell $name changed"
    incr changed
  }
}
if {$changed || ($use_spares && $added)} {
  fail "$changed start cells changed, $added added"
}
puts "eco_slave: $added cells added, [expr {$use_spares ? [llength $used] / 2 : 0}] spare cells used"

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_slave: [dict size $touched] nets touched and routed again"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set outputs [get_pins -of_objects [get_cells [lmap {inst function} $used {$inst getName}]] -filter "direction == output"]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $outputs -group_path_count 3 -format full_clock_expanded
  report_checks -corner $corner -path_delay min -through $outputs -group_path_count 3 -format full_clock_expanded
}

write_db $::env(ECO_OUT_ODB)
