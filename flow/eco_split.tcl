# ----------------------------------------------------------------------------
# eco_split.tcl  Split-screen ECO of revision 1.1 on the 1.0 database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set platform $::env(PLATFORM_DIR)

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

# Every start cell keeps its place: the statuses are restored at the end.
set start_status [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Routing layers and repair cells as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Registers of release 1.0, by name
# ----------------------------------------------------------------------------

# Flop names carry the kind of register that synthesis mapped after a '$'.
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
    error "eco_split: no register $name"
  }
  return [dict get $::registers $name]
}

# The QN net of a register, which carries its complement
proc register_n {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco_split: register $name has no QN net"
  }
  return $net
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_cells {}
set touched_nets [dict create]

proc master {cell} {
  if {![string match *_ASAP7_75t_* $cell]} {
    set cell ${cell}_ASAP7_75t_R
  }
  set found [$::db findMaster $cell]
  if {$found eq "NULL"} {
    error "eco_split: no cell $cell"
  }
  return $found
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_split: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

# gate NAME CELL {PIN NET ..}: a new gate whose Y drives a new net NAME_y
proc gate {name cell pins} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  set out [odb::dbNet_create $::block ${name}_y]
  attach $inst Y $out
  lappend ::new_cells $inst
  return $out
}

# flop REGISTER KIND: a new scan flop, named as synthesis of the patched RTL
# names it, whose QN drives a new net REGISTER_n
proc flop {register kind} {
  set escaped [string map {[ \\[ ] \\]} $register]
  set inst [odb::dbInst_create $::block [master SDFHx1] "$escaped\$$kind"]
  regsub {(\\\[[0-9]+\\\])?$} $escaped {_n\1} net_name
  set out [odb::dbNet_create $::block $net_name]
  attach $inst QN $out
  lappend ::new_cells $inst
  lappend ::new_flops $inst
  return $inst
}

proc flop_n {inst} {
  return [[$inst findITerm QN] getNet]
}

# The D pin of a kept register moves to a new net, and the old one is returned.
proc take_d {name} {
  set iterm [[register $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  dict set ::touched_nets [$old getName] $old
  return $old
}

set new_flops {}

set value_flops [dict create]
set copy_flops [dict create]
set shadow_flops [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set value_flops column$bit [flop "u_register_file.split_column_value\[$bit\]" _DFFE_PP_]
}
dict set value_flops enable [flop u_register_file.split_enable_value _DFFE_PP_]
dict set value_flops side [flop u_register_file.split_side_value _DFFE_PP_]
for {set bit 0} {$bit < 13} {incr bit} {
  dict set copy_flops threshold$bit [flop "u_register_file.split_threshold\[$bit\]" _DFF_P_]
  dict set shadow_flops threshold$bit [flop "u_config_shadow.split_threshold\[$bit\]" _DFFE_PP_]
}
foreach field {enable side} {
  dict set copy_flops $field [flop u_register_file.split_$field _DFF_P_]
  dict set shadow_flops $field [flop u_config_shadow.split_$field _DFFE_PP_]
}
set bypass_flop [flop u_split_screen.bypass _DFF_P_]

# ----------------------------------------------------------------------------
# Write decode and SPLIT fields
# ----------------------------------------------------------------------------

# SPLIT is word 0x004: address bit 4 set, bits 2, 3 and 5 to 11 clear.
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [expr {$bit < 2 ? "" : [register_n "u_axi_lite_slave.write_address\[$bit\]"]}]
}
set low_clear [gate split_write_low_clear AND5x1 [list \
  A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 5] \
  D [lindex $address_n 6] E [lindex $address_n 7]]]
set high_clear [gate split_write_high_clear AND4x1 [list \
  A [lindex $address_n 8] B [lindex $address_n 9] C [lindex $address_n 10] D [lindex $address_n 11]]]
set write_bit4 [gate split_write_bit4 NOR2x1 [list \
  A [register_n u_axi_lite_slave.write_enable] B [lindex $address_n 4]]]
set write_hit_n [gate split_write_hit_n NAND3x1 [list A $low_clear B $high_clear C $write_bit4]]

# A lane loads where the hit meets its strobe, and holds elsewhere.
foreach lane {0 1 2} {
  set strobe_n [register_n "u_axi_lite_slave.write_strobe\[$lane\]"]
  set lane_load($lane) [gate split_lane${lane}_load NOR2x1 [list A $write_hit_n B $strobe_n]]
  set lane_hold($lane) [gate split_lane${lane}_hold OR2x2 [list A $write_hit_n B $strobe_n]]
}

# The register file's reset clears the fields.
set reset_n [register_n u_clock_divider.axi_reset_hold]

set fields {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend fields column$bit $bit
}
lappend fields enable 16 side 17

foreach {field data_bit} $fields {
  set inst [dict get $value_flops $field]
  set lane [expr {$data_bit / 8}]
  set data_n [register_n "u_axi_lite_slave.write_data\[$data_bit\]"]
  set next [gate split_${field}_next AOI22x1 [list \
    A1 $lane_load($lane) A2 $data_n B1 $lane_hold($lane) B2 [flop_n $inst]]]
  attach $inst D [gate split_${field}_d AND2x2 [list A $reset_n B $next]]
}

# ----------------------------------------------------------------------------
# Copy one reg_clk edge behind, with the threshold
# ----------------------------------------------------------------------------

foreach field {enable side} {
  attach [dict get $copy_flops $field] D \
    [gate split_${field}_copy INVx1 [list A [flop_n [dict get $value_flops $field]]]]
}

# threshold = COLUMN + offset, with the offset OUTPUT_PHASE - BLEND_LATENCY - 1
# of the pipeline plan.  The adder runs on complements: with a and carry c
# both inverted, a sum bit is a XOR c (or XNOR for an offset bit of 1), and
# the inverted carry is an OR (AND).  Bit 0 of an odd offset is COLUMN[0]
# inverted, and its carry COLUMN[0].
set offset 137
if {!($offset & 1)} {
  error "eco_split: the adder takes an odd offset, not $offset"
}
set carry_n [flop_n [dict get $value_flops column0]]
attach [dict get $copy_flops threshold0] D $carry_n
for {set bit 1} {$bit < 12} {incr bit} {
  set column_n [flop_n [dict get $value_flops column$bit]]
  if {($offset >> $bit) & 1} {
    set sum [gate split_threshold${bit}_sum XNOR2x1 [list A $column_n B $carry_n]]
    set carry_n [gate split_threshold${bit}_carry_n AND2x2 [list A $column_n B $carry_n]]
  } else {
    set sum [gate split_threshold${bit}_sum XOR2x1 [list A $column_n B $carry_n]]
    set carry_n [gate split_threshold${bit}_carry_n OR2x2 [list A $column_n B $carry_n]]
  }
  attach [dict get $copy_flops threshold$bit] D $sum
}
attach [dict get $copy_flops threshold12] D [gate split_threshold12_sum INVx1 [list A $carry_n]]

# ----------------------------------------------------------------------------
# Shadow at the accepted frame start
# ----------------------------------------------------------------------------

set accepted_n [register_n u_raster_timing.frame_start_accepted]
set accepted [gate split_accepted INVx1 [list A $accepted_n]]
dict for {field inst} $shadow_flops {
  attach $inst D [gate split_shadow_${field}_next AOI22x1 [list \
    A1 $accepted A2 [flop_n [dict get $copy_flops $field]] B1 $accepted_n B2 [flop_n $inst]]]
}

# ----------------------------------------------------------------------------
# Column compare and bypass flag
# ----------------------------------------------------------------------------

# column >= threshold is the carry out of column + ~threshold + 1, a chain
# of majority gates on the column and the shadow's complement outputs.
set carry ""
for {set bit 0} {$bit < 13} {incr bit} {
  set column [gate split_column${bit} INVx1_ASAP7_75t_L [list \
    A [register_n "u_pixel_input.column\[$bit\]"]]]
  set threshold_n [flop_n [dict get $shadow_flops threshold$bit]]
  if {$bit == 0} {
    set carry [gate split_compare0 OR2x2_ASAP7_75t_L [list A $column B $threshold_n]]
  } else {
    set carry [gate split_compare$bit MAJx2_ASAP7_75t_L [list A $column B $threshold_n C $carry]]
  }
}
set other_side_n [gate split_other_side_n XOR2x1_ASAP7_75t_L [list \
  A [flop_n [dict get $shadow_flops side]] B $carry]]
attach $bypass_flop D [gate split_bypass_d NOR2x1_ASAP7_75t_L [list \
  A [flop_n [dict get $shadow_flops enable]] B $other_side_n]]

# ----------------------------------------------------------------------------
# Keep flags of the level-0 blend
# ----------------------------------------------------------------------------

set bypass [gate split_bypass INVx1 [list A [flop_n $bypass_flop]]]
foreach plane {y c} {
  set old [take_d u_blend0.keep_$plane]
  attach [register u_blend0.keep_$plane] D [gate split_keep_$plane OR2x2 [list A $old B $bypass]]
}

# ----------------------------------------------------------------------------
# Read multiplexer
# ----------------------------------------------------------------------------

# read_word loads read_data while read_pending is high, and 1.0 gives 0 at
# 0x010 and in CAPABILITY bit 8, so both are ORed in under read_pending.
set read_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend read_n [expr {$bit < 2 ? "" : [register_n "u_axi_lite_slave.read_address\[$bit\]"]}]
}
set pending [gate split_read_pending INVx1 [list A [register_n u_axi_lite_slave.read_pending]]]
set read_upper [gate split_read_upper_clear AND4x1 [list \
  A [lindex $read_n 5] B [lindex $read_n 6] C [lindex $read_n 7] D [lindex $read_n 8]]]
set read_top [gate split_read_top_clear AND3x1 [list \
  A [lindex $read_n 9] B [lindex $read_n 10] C [lindex $read_n 11]]]
set read_bit4 [gate split_read_bit4 INVx1 [list A [lindex $read_n 4]]]
set read_low [gate split_read_low AND5x1 [list \
  A $pending B $read_upper C $read_top D [lindex $read_n 2] E [lindex $read_n 3]]]
set split_read_n [gate split_read_hit_n NAND2x1 [list A $read_low B $read_bit4]]

# CAPABILITY is word 0x003: bits 2 and 3 set, bits 4 to 11 clear.
set capability_high [gate split_capability_high AND4x1 [list \
  A $pending B $read_upper C $read_top D [lindex $read_n 4]]]
set capability_low [gate split_capability_low NOR2x1 [list A [lindex $read_n 2] B [lindex $read_n 3]]]
set capability_read [gate split_capability_read AND2x2 [list A $capability_high B $capability_low]]

foreach {field data_bit} $fields {
  set word_bit [gate split_read_${field} NOR2x1 [list \
    A $split_read_n B [flop_n [dict get $value_flops $field]]]]
  set name "u_axi_lite_slave.read_word\[$data_bit\]"
  set old [take_d $name]
  if {$data_bit == 8} {
    set next [gate split_read_word$data_bit OR3x1 [list A $old B $word_bit C $capability_read]]
  } else {
    set next [gate split_read_word$data_bit OR2x2 [list A $old B $word_bit]]
  }
  attach [register $name] D $next
}

puts "eco_split: [llength $new_cells] cells, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, in
# passes until every one has a place.  Nets of more than 24 pins count by
# their driver alone.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pins [$net getITerms]
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[llength $pins] > 24 && ![$other isOutputSignal]} continue
      lappend found $other_inst
    }
  }
  return $found
}

set placed [dict create]
set unplaced $new_cells
while {[llength $unplaced]} {
  set left {}
  set progress 0
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[lsearch -exact $new_cells $other] >= 0 && ![dict exists $placed $other]} continue
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    set progress 1
  }
  if {!$progress} {
    error "eco_split: [llength $left] new cells reach no placed cell"
  }
  set unplaced $left
}

# Only new cells may move: every start cell is locked while legalizing.
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }
}
legalize

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------

# A clock net's root is found through its buffers and inverters.
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco_split: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set root_of [dict create]
proc net_root {net} {
  if {![dict exists $::root_of $net]} {
    dict set ::root_of $net [clock_root $net]
  }
  return [dict get $::root_of $net]
}

# Each new flop takes the domain of a register that it serves, and hangs on
# the leaf net of the nearest start flop of that domain.  A leaf takes at
# most three new sinks, so that its delay stays as built.
set start_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend start_flops $inst
  }
}

set reg_clk_root [net_root [[[register u_register_file.control_enable_value] findITerm CLK] getNet]]
set clk_root [net_root [[[register u_config_shadow.control_enable] findITerm CLK] getNet]]
if {[net_root [[[register u_blend0.keep_y] findITerm CLK] getNet]] ne $clk_root} {
  error "eco_split: the level-0 blend and the shadow are not on one clock"
}
puts "eco_split: reg_clk root $reg_clk_root, clk root $clk_root"

set added_sinks [dict create]
foreach inst $new_flops {
  set name [string map {\\ {}} [$inst getName]]
  set root [expr {[string match u_register_file.* $name] ? $reg_clk_root : $clk_root}]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  set nearest_se ""
  set se_distance 0
  foreach other $start_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest_se eq "" || $distance < $se_distance} {
      set nearest_se $other
      set se_distance $distance
    }
    if {$best ne "" && $distance >= $best_distance} continue
    set clock_net [[$other findITerm CLK] getNet]
    if {[dict exists $added_sinks $clock_net] && [dict get $added_sinks $clock_net] >= 3} continue
    if {[net_root $clock_net] ne $root} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco_split: no leaf of $root for $name"
  }
  set clock_net [[$best findITerm CLK] getNet]
  attach $inst CLK $clock_net
  dict incr added_sinks $clock_net
  attach $inst SE [[$nearest_se findITerm SE] getNet]
}
puts "eco_split: [dict size $added_sinks] leaf nets take the new clock pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flop that a scan net reaches on SI, through buffers or inverters
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_scan_flop $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return ""
}

set chain_count 16
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set inst [chain_next $head_net]
  while {$inst ne ""} {
    lappend order $inst
    if {[llength $order] > 100000} {
      error "eco_split: chain $chain does not end"
    }
    set inst [chain_next [[$inst findITerm QN] getNet]]
  }
  lappend chains $order
  puts "eco_split: chain $chain traced with [llength $order] flops"
}

# The chains end up exactly balanced: each is filled to the mean, and the
# longest ones take the one flop that remains where the total is odd.
set total [llength $new_flops]
foreach order $chains {
  incr total [llength $order]
}
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set by_length [lsort -integer -decreasing -index 1 [lmap order $chains index [lsearch -all $chains *] {
  list $index [llength $order]
}]]
set additions [lrepeat $chain_count 0]
set rank 0
foreach entry $by_length {
  lassign $entry index length
  set target [expr {$base + ($rank < $extra ? 1 : 0)}]
  if {$target < $length} {
    error "eco_split: chain $index has $length flops, more than $target"
  }
  lset additions $index [expr {$target - $length}]
  incr rank
}

# New flops go to chains from west to east in the order of their x, each
# group before the rising-edge flop of its chain nearest to the group.
set sorted [lsort -integer -index 1 [lmap inst $new_flops {
  list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
}]]
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $additions $chain]
  if {$count == 0} continue
  set group [lmap entry [lrange $sorted $next [expr {$next + $count - 1}]] { lindex $entry 0 }]
  incr next $count
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set successor ""
  foreach inst [lindex $chains $chain] {
    if {[string match SDFL* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$successor eq "" || $distance < $best_distance} {
      set successor $inst
      set best_distance $distance
    }
  }
  set si [$successor findITerm SI]
  set source [$si getNet]
  $si disconnect
  dict set touched_nets [$source getName] $source
  foreach inst $group {
    attach $inst SI $source
    set source [flop_n $inst]
  }
  attach $successor SI $source

  set order [lindex $chains $chain]
  set position [lsearch -exact $order $successor]
  lset chains $chain [linsert $order $position {*}$group]
}

# Lines in the stitch report's form, for the shift simulation
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set falling 0
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      incr falling
    }
  }
  puts [format "scan_stitch: chain %2d  %5d flops  %4d falling  head %s  tail %s"     $chain [llength $order] $falling [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ----------------------------------------------------------------------------
# Supplies and repair
# ----------------------------------------------------------------------------

global_connect
foreach inst $new_cells {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_split: [$inst getName] has no $supply"
    }
  }
}

# Repair may buffer and size only what the ECO made or touched.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
legalize
check_placement -verbose

set resized 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    puts "eco_split: start cell $name resized to [[$inst getMaster] getName]"
    incr resized
  }
}
if {$resized} {
  error "eco_split: repair resized $resized start cells"
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# Every net that is new, or whose pins changed, is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $touched_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco_split: $rerouted nets routed again"

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
puts "eco_split: $added cells added"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins split_*/Y] -format full_clock_expanded -fields {slew cap}
report_checks -path_delay min -through [get_pins split_*/Y] -format full_clock_expanded

write_db $::env(ECO_OUT_ODB)
