# ----------------------------------------------------------------------------
# eco_clamp.tcl  Output clamp of revision 1.5 from the grade's spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_cells.tcl]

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

# Every start cell must keep its master, place and status.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Routing layers as in the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc fail {message} {
  error "eco_clamp: $message"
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

proc register_name {inst} {
  set plain [string map {\\ {}} [$inst getName]]
  regsub {\$[^$]*$} $plain {} plain
  return $plain
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    fail "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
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

# conjunction NET LEVEL: the register values whose conjunction sets NET to
# LEVEL, as a dict of register name and value, or "none".  It follows
# buffers, inverters and AND, NAND, OR and NOR gates, so a tap found by it
# has exactly the function asked for.
set conjunction_memo [dict create]
proc conjunction {net level} {
  set key "[$net getName]/$level"
  if {[dict exists $::conjunction_memo $key]} {
    return [dict get $::conjunction_memo $key]
  }
  dict set ::conjunction_memo $key none
  set result none
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set inputs [input_nets $inst]
    set combine ""
    if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "QN"} {
      set result [dict create [register_name $inst] [expr {1 - $level}]]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set result [conjunction [lindex $inputs 0] $level]
    } elseif {[regexp {^INV} $cell]} {
      set result [conjunction [lindex $inputs 0] [expr {1 - $level}]]
    } elseif {[regexp {^AND[0-9]} $cell] && $level == 1} {
      set combine 1
    } elseif {[regexp {^NAND[0-9]} $cell] && $level == 0} {
      set combine 1
    } elseif {[regexp {^NOR[0-9]} $cell] && $level == 1} {
      set combine 0
    } elseif {[regexp {^OR[0-9]} $cell] && $level == 0} {
      set combine 0
    }
    if {$combine ne ""} {
      set result [dict create]
      foreach input $inputs {
        set part [conjunction $input $combine]
        if {$part eq "none"} {
          set result none
          break
        }
        dict for {name value} $part {
          if {[dict exists $result $name] && [dict get $result $name] != $value} {
            set result none
            break
          }
          dict set result $name $value
        }
        if {$result eq "none"} break
      }
    }
  }
  dict set ::conjunction_memo $key $result
  return $result
}

proc same_terms {found wanted} {
  if {$found eq "none" || [dict size $found] != [dict size $wanted]} {
    return 0
  }
  dict for {name value} $wanted {
    if {![dict exists $found $name] || [dict get $found $name] != $value} {
      return 0
    }
  }
  return 1
}

# The net nearest to POINT whose conjunction is WANTED, searched among the
# nets driven by logic cells
proc tap {wanted point what} {
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterm [driver $net]
    if {$iterm eq ""} continue
    if {![regexp {^(BUF|HB|INV|AND|NAND|OR|NOR|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    if {![same_terms [conjunction $net 1] $wanted]} continue
    set d [distance [location [$iterm getInst]] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no net carries $what"
  }
  puts [format "eco_clamp: tap %-12s %s" $what [$best getName]]
  return $best
}

proc terms {args} {
  return [dict create {*}$args]
}

# What a load leads to through buffers and inverters: "scan" where it ends
# only at scan-in pins, "port" where it ends only at PORT with an even number
# of inverters after the load's own, and "both" otherwise.
proc leg_kind {iterm port} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  if {![regexp {^(BUF|HB|INV)} $cell]} {
    fail "$port feeds $cell"
  }
  set out [pin_net $inst Y]
  set kinds {}
  if {[llength [$out getBTerms]]} {
    if {[[lindex [$out getBTerms] 0] getName] ne $port} {
      fail "$port reaches another port"
    }
    lappend kinds port
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal]} {
      lappend kinds [leg_kind $load $port]
    }
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq "scan"} {
    return scan
  }
  if {$kinds eq "port"} {
    return port
  }
  return both
}

# ----------------------------------------------------------------------------
# Taps of the grade
# ----------------------------------------------------------------------------

set taps [dict create]

# Output register: the QN of each pix_out flop feeds the next scan flop's
# SI and a chain of buffers and inverters to its port, which the clamp gate
# will drive instead.  The blend's output register gives the sample bits.
set output_qn [dict create]
set output_loads [dict create]
foreach {port base} {y 0 c 12} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set flop [register "u_pixel_output.pix_out_${port}\[$bit\]"]
    set qn [pin_net $flop QN]
    # The gate goes where the path to the port leaves the last branch to a
    # scan-in pin, such as a hold buffer of the chain, so that the chain
    # still shifts the register's own value.
    set net $qn
    set inverted 1
    set port_load ""
    while {$port_load eq ""} {
      set legs {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [leg_kind $iterm "pix_out_${port}\[$bit\]"]
        if {$kind ne "scan"} {
          lappend legs [list $iterm $kind]
        }
      }
      if {[llength $legs] != 1} {
        fail "pix_out_${port}\[$bit\] has [llength $legs] paths to its port"
      }
      lassign [lindex $legs 0] iterm kind
      if {$kind eq "port"} {
        set port_load $iterm
        break
      }
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set inverted [expr {1 - $inverted}]
      }
      set net [pin_net [$iterm getInst] Y]
    }
    if {!$inverted} {
      fail "pix_out_${port}\[$bit\] leaves its scan branches in true polarity"
    }
    set qn $net
    set loads [list $port_load]
    dict set taps ${port}q$bit $qn
    dict set output_qn $port$bit $qn
    dict set output_loads $port$bit [lindex $loads 0]
    dict set taps ${port}n$bit [pin_net [register "u_blend0.out_sample\[[expr {$base + $bit}]\]"] QN]
  }
}

# de and its complement, near the sample flops
set de_point [location [register u_blend0.out_sample\[11\]]]
dict set taps de_n [tap [terms u_raster_timing.out_de 0] $de_point de_n]
dict set taps de [tap [terms u_raster_timing.out_de 1] $de_point de]

# CONTROL's write enable: the AO32 at the D pin of ENABLE takes the enable on
# A2 and A3 and its complement on B2.
set enable_flop [register u_register_file.control_enable_value]
set gate [driver_inst [pin_net $enable_flop D]]
if {![string match AO32* [[$gate getMaster] getName]] || [pin_net $gate A2] ne [pin_net $gate A3]} {
  fail "CONTROL.ENABLE has no AO32 enable mux"
}
set control_write [pin_net $gate A2]
set control_write_n [pin_net $gate B2]
set inverter [driver_inst $control_write_n]
if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $control_write} {
  fail "CONTROL's write enable has no complement"
}
dict set taps control_write_n $control_write_n

set register_point [location $enable_flop]
dict set taps reset [tap [terms u_clock_divider.axi_reset_hold 1] $register_point reset]
dict set taps strobe1_n [pin_net [register u_axi_lite_slave.write_strobe\[1\]] QN]
dict set taps data8_n [pin_net [register u_axi_lite_slave.write_data\[8\]] QN]

# Read decode of CONTROL (word 0) and CAPABILITY (word 3)
set word0 [dict create]
set word3 [dict create]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set word0 u_axi_lite_slave.read_address\[$bit\] 0
  dict set word3 u_axi_lite_slave.read_address\[$bit\] [expr {$bit < 4}]
}
set read_point [location [register u_axi_lite_slave.read_word\[8\]]]
dict set taps read_control [tap $word0 $read_point read_control]
dict set taps read_capability [tap $word3 $read_point read_capability]

# Read data bits 8 and 9 ahead of the read register's load mux (AO32: hold on
# A, read_pending on B1, data on B2)
set read_mux [dict create]
foreach bit {8 9} {
  set flop [register u_axi_lite_slave.read_word\[$bit\]]
  set gate [driver_inst [pin_net $flop D]]
  if {![string match AO32* [[$gate getMaster] getName]] ||
      ![same_terms [conjunction [pin_net $gate B1] 1] [terms u_axi_lite_slave.read_pending 1]]} {
    fail "read_word\[$bit\] has no AO32 load mux"
  }
  dict set taps read_data$bit [pin_net $gate B2]
  dict set read_mux $bit $gate
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input is on its cluster's tie net and its
# output is open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> cluster]} continue
  set cell [[$inst getMaster] getName]
  if {[string match TIELO* $cell]} continue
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
puts "eco_clamp: [llength $spares] free spare cells"

# Roles and the spare cells that fill them, with each pin's operand by its
# place in the entry: an AO21 or AO22 with both A pins on one operand is an
# OR2, and an OA21 or OA22 with both A pins on one operand an AND2.
set role_cells {
  nand2 {NAND2x1 {A 0 B 1}}
  nor2  {NOR2x1 {A 0 B 1}}
  inv   {INVx1 {A 0} INVx3 {A 0}}
  or2   {AO21x1 {A1 0 A2 0 B 1} AO22x1 {A1 0 A2 0 B1 1 B2 1} OA22x2 {A1 0 A2 1 B1 0 B2 1}}
  and2  {OA21x2 {A1 0 A2 0 B 1} OA22x2 {A1 0 A2 0 B1 1 B2 1} AO22x1 {A1 0 A2 1 B1 0 B2 1}}
  ao21  {AO21x1 {A1 0 A2 1 B 2} AO22x1 {A1 0 A2 1 B1 2 B2 2}}
  ao22  {AO22x1 {A1 0 A2 1 B1 2 B2 3}}
  oa21  {OA21x2 {A1 0 A2 1 B 2} OA22x2 {A1 0 A2 1 B1 2 B2 2}}
  dff   {DFFHQNx1 {D 0}}
  clear {NOR2x1 {A 0 B 1} AO21x1 {A1 0 A2 0 B 1} AO22x1 {A1 0 A2 0 B1 1 B2 1} OA22x2 {A1 0 A2 1 B1 0 B2 1}}
  set   {NAND2x1 {A 0 B 1} OA21x2 {A1 0 A2 0 B 1} OA22x2 {A1 0 A2 0 B1 1 B2 1}}
}

# A port gate either replaces the inverter that follows its pix_out flop,
# whose output pin it takes over (NOR2 or NAND2 on the complement), or is
# inserted ahead of that inverter or buffer (OR2 or AND2 on the complement).
set replacing {NOR2x1 NAND2x1}

proc role_pins {role cell operands} {
  set pins {}
  foreach {pin place} [dict get $::role_cells $role $cell] {
    lappend pins [list $pin [lindex $operands $place]]
  }
  return $pins
}

proc take_spare {role point {allowed ""}} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    if {[lsearch -exact [dict keys [dict get $::role_cells $role]] $cell] < 0} continue
    if {$allowed ne "" && [lsearch -exact $allowed $cell] < 0} continue
    # The OA cells have twice the drive of the AO cells, and are taken
    # first where either serves.
    set d [expr {[distance [location $inst] $point] + ([string match AO* $cell] ? 8.0 : 0.0)}]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    fail "no free spare for a $role"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

# ----------------------------------------------------------------------------
# Gate-level plan
# ----------------------------------------------------------------------------

# name  role  operands (taps or outputs of entries)  area  function
# The flags are computed from the blend's output register and registered
# beside the pix_out flops, and each changed bit takes one gate between its
# pix_out flop and its port.  The compare comes first, from the sample flops
# onwards, so that it stays beside their weak outputs; then the flag flops
# and the port gates between the compare and the pix_out flops.  Each entry
# takes the free spare of its role nearest to the mean place of its placed
# drivers and loads, or to its area.
set plan {
  clamp_value    dff   {clamp_value_d}                      register "CONTROL.CLAMP, reset through logic"
  clamp_copy     dff   {clamp_value_q}                      copy     "CLAMP copy one reg_clk edge behind"
  clamp_shadow   dff   {clamp_shadow_d}                     shadow   "frame copy of CLAMP"
  clamp_de       nor2  {clamp_shadow de_n}                  -        "clamp and de"
  clamp_true     inv   {clamp_shadow}                       -        "clamp"
  y_or32         nand2 {yn3 yn2}                            -        "y3 or y2"
  y_or10         nand2 {yn1 yn0}                            -        "y1 or y0"
  y_and54        nor2  {yn5 yn4}                            -        "y5 and y4"
  y_above15      oa21  {y_or32 y_or10 y_and54}              -        "Y[5:0] over 0x30"
  y_bit6         inv   {yn6}                                -        "y6"
  y_bit7         inv   {yn7}                                -        "y7"
  y_above7       oa21  {y_bit6 y_above15 y_bit7}            -        "Y[7:0] over 0xB0"
  y_bit8         inv   {yn8}                                -        "y8"
  y_and1110      nor2  {yn11 yn10}                          -        "y11 and y10"
  y_and9         nor2  {yn9 clamp_shadow}                   -        "y9 and clamp"
  y_top          and2  {y_and1110 y_and9}                   -        "Y[11:9] all one and clamp"
  y_high_clamp   oa21  {y_bit8 y_above7 y_top}              -        "Y above 3760 and clamp"
  y_high_d       and2  {y_high_clamp de}                    -        "Y above 3760, clamp and de"
  y_zero1110     and2  {yn11 yn10}                          -        "y11 and y10 zero"
  y_zero98       and2  {yn9 yn8}                            -        "y9 and y8 zero"
  y_below        and2  {y_zero1110 y_zero98}                -        "Y under 256"
  y_below_clamp  and2  {y_below clamp_true}                 -        "Y under 256 and clamp"
  y_low_d        and2  {y_below clamp_de}                   -        "Y under 256, clamp and de"
  y_low_n_d      nand2 {y_below clamp_de}                   -        "not Y under 256 with clamp and de"
  y_keep_d       nor2  {y_below_clamp y_high_clamp}         -        "no Y limit"
  c_or76         nand2 {cn7 cn6}                            -        "c7 or c6"
  c_or54         nand2 {cn5 cn4}                            -        "c5 or c4"
  c_or32         nand2 {cn3 cn2}                            -        "c3 or c2"
  c_or10         nand2 {cn1 cn0}                            -        "c1 or c0"
  c_zero74       nor2  {c_or76 c_or54}                      -        "C[7:4] zero"
  c_zero30       nor2  {c_or32 c_or10}                      -        "C[3:0] zero"
  c_and1110      nor2  {cn11 cn10}                          -        "c11 and c10"
  c_nand98       or2   {cn9 cn8}                            -        "c9 and c8 not both one"
  c_and98_cl     nor2  {c_nand98 clamp_shadow}              -        "c9 and c8 and clamp"
  c_top_n        nand2 {c_and1110 c_and98_cl}               -        "C[11:8] not all one, or no clamp"
  c_above_n      ao21  {c_zero74 c_zero30 c_top_n}          -        "not C above 3840 with clamp"
  c_zero1110     and2  {cn11 cn10}                          -        "c11 and c10 zero"
  c_zero98       and2  {cn9 cn8}                            -        "c9 and c8 zero"
  c_below        and2  {c_zero1110 c_zero98}                -        "C under 256"
  c_below_n      nand2 {c_below clamp_true}                 -        "not C under 256 with clamp"
  c_low_d        and2  {c_below clamp_de}                   -        "C under 256, clamp and de"
  c_keep_d       and2  {c_below_n c_above_n}                -        "no C limit"
  y_keep         dff   {y_keep_d}                           -        "no Y limit, complement on QN"
  y_low          dff   {y_low_d}                            -        "Y below 256 in an output pixel"
  y_low_n        dff   {y_low_n_d}                          -        "complement copy of y_low, Y below 256 on QN"
  y_high         dff   {y_high_d}                           -        "Y above 3760 in an output pixel"
  c_low          dff   {c_low_d}                            -        "C below 256 in an output pixel"
  c_keep0        dff   {c_keep_d}                           -        "no C limit, for C bits 0 to 3"
  c_keep1        dff   {c_keep_d}                           -        "no C limit, for C bits 4 to 7"
  y_high_true    inv   {y_high}                             -        "Y above 3760, true"
  out_y0         clear {yq0 y_keep}                         -        "pix_out_y[0] cleared"
  out_y1         clear {yq1 y_keep}                         -        "pix_out_y[1] cleared"
  out_y2         clear {yq2 y_keep}                         -        "pix_out_y[2] cleared"
  out_y3         clear {yq3 y_keep}                         -        "pix_out_y[3] cleared"
  out_y6         clear {yq6 y_keep}                         -        "pix_out_y[6] cleared"
  out_y4         oa21  {yq4 y_low_n y_high}                 -        "pix_out_y[4] cleared below, set above"
  out_y5         oa21  {yq5 y_low_n y_high}                 -        "pix_out_y[5] cleared below, set above"
  out_y7         oa21  {yq7 y_low_n y_high}                 -        "pix_out_y[7] cleared below, set above"
  out_y8         oa21  {yq8 y_high_true y_low}              -        "pix_out_y[8] set below, cleared above"
  out_c8         set   {cq8 c_low}                          -        "pix_out_c[8] set below"
  out_c0         clear {cq0 c_keep0}                        -        "pix_out_c[0] cleared"
  out_c1         clear {cq1 c_keep0}                        -        "pix_out_c[1] cleared"
  out_c2         clear {cq2 c_keep0}                        -        "pix_out_c[2] cleared"
  out_c3         clear {cq3 c_keep0}                        -        "pix_out_c[3] cleared"
  out_c4         clear {cq4 c_keep1}                        -        "pix_out_c[4] cleared"
  out_c5         clear {cq5 c_keep1}                        -        "pix_out_c[5] cleared"
  out_c6         clear {cq6 c_keep1}                        -        "pix_out_c[6] cleared"
  out_c7         clear {cq7 c_keep1}                        -        "pix_out_c[7] cleared"
  clamp_shadow_d inv   {shadow_next_n}                      -        "shadow's next value"
  shadow_next_n  ao22  {accept clamp_copy accept_n clamp_shadow}  -  "complement of the shadow's next value"
  clamp_value_d  nor2  {reset clamp_next_n}                 -        "reset to 0"
  clamp_next_n   ao22  {write_clamp data8_n write_clamp_n clamp_value}  -  "complement of the next CLAMP"
  write_clamp_n  inv   {write_clamp}                        -        "its complement"
  write_clamp    nor2  {control_write_n strobe1_n}          -        "CONTROL write with WSTRB[1]"
  read_bit8      ao21  {read_control clamp_value_q read_data8}  -    "CONTROL[8] on the read bus"
  clamp_value_q  inv   {clamp_value}                        -        "CLAMP, true"
  read_bit9      or2   {read_capability read_data9}         -        "CAPABILITY[9] reads 1"
}

# The functional load of each changed pix_out QN moves to its gate.  Y bits
# 9 to 11 and C bits 9 to 11 of a clamped value already equal the limit's.
set output_gates {
  y0 out_y0 y1 out_y1 y2 out_y2 y3 out_y3 y4 out_y4 y5 out_y5 y6 out_y6 y7 out_y7 y8 out_y8
  c0 out_c0 c1 out_c1 c2 out_c2 c3 out_c3 c4 out_c4 c5 out_c5 c6 out_c6 c7 out_c7 c8 out_c8
}

# ----------------------------------------------------------------------------
# Placement points
# ----------------------------------------------------------------------------

# A point is the mean of the places of a gate's drivers and known loads.
set outputs [dict create]
proc operand_net {operand} {
  if {[dict exists $::outputs $operand]} {
    return [dict get $::outputs $operand]
  }
  if {[dict exists $::taps $operand]} {
    return [dict get $::taps $operand]
  }
  fail "operand $operand is not yet made"
}

proc net_point {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    return ""
  }
  return [location [$iterm getInst]]
}

proc mean_point {points} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach point $points {
    if {$point eq ""} continue
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  if {$n == 0} {
    fail "a gate has no placed driver or load"
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set sample_points {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend sample_points [location [register "u_blend0.out_sample\[$bit\]"]]
}
# The shadow flop is static within a frame and stands west of the sample
# flops, where the compare leaves the spares free.
lassign [mean_point $sample_points] samples_x samples_y
set areas [dict create \
  register [location $enable_flop] \
  copy     [location [register u_register_file.control_enable]] \
  shadow   [list [expr {$samples_x - 30.0}] $samples_y]]

# Loads outside the plan: the port chains and the read register's muxes
set external_loads [dict create]
foreach {bit name} $output_gates {
  dict lappend external_loads $name [location [[dict get $output_loads $bit] getInst]]
}
foreach bit {8 9} name {read_bit8 read_bit9} {
  dict lappend external_loads $name [location [dict get $read_mux $bit]]
}

# Each flag flop stands among the pix_out flops that it serves.
foreach {name bits} {y_keep {y0 y1 y2 y3 y6} y_low {y8} y_low_n {y4 y5 y7} y_high {y4 y5 y7 y8}
                     c_keep0 {c0 c1 c2 c3} c_keep1 {c4 c5 c6 c7} c_low {c8}} {
  foreach bit $bits {
    dict lappend external_loads $name [location [[dict get $output_loads $bit] getInst]]
  }
}

# The operands of each entry, to find its placed loads
set consumers [dict create]
foreach {name role operands area function} $plan {
  foreach operand [lsort -unique $operands] {
    dict lappend consumers $operand $name
  }
}

# The frame-start pulse is taken near the pix_out flops, beside which the
# shadow flop will stand.
set shadow_point [location [register u_pixel_output.pix_out_de]]
dict set taps accept [tap [terms u_raster_timing.frame_start_accepted 1] $shadow_point accept]
dict set taps accept_n [tap [terms u_raster_timing.frame_start_accepted 0] $shadow_point accept_n]

# ----------------------------------------------------------------------------
# Spares taken and wired
# ----------------------------------------------------------------------------

set touched [dict create]
set used {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  # The spares and their tie nets are marked dont_touch against repair,
  # and keep the mark once wired.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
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
  touch $net
}

# Flops and gates take their spares in plan order; each output is a new net.
set taken [dict create]
set replaced [dict create]
foreach {name role operands area function} $plan {
  if {$area ne "-"} {
    set point [dict get $areas $area]
  } else {
    set points {}
    if {[dict exists $external_loads $name]} {
      lappend points {*}[dict get $external_loads $name]
    }
    if {[dict exists $consumers $name]} {
      foreach consumer [dict get $consumers $name] {
        if {[dict exists $outputs $consumer]} {
          lappend points [location [lindex [dict get $taken $consumer] 0]]
        }
      }
    }
    foreach operand [lsort -unique $operands] {
      if {[dict exists $outputs $operand] || [dict exists $taps $operand]} {
        lappend points [net_point [operand_net $operand]]
      }
    }
    set point [mean_point $points]
  }
  set allowed ""
  set bit ""
  if {$role in {clear set}} {
    set bit [lindex $output_gates [expr {[lsearch -exact $output_gates $name] - 1}]]
    set follower [[dict get $output_loads $bit] getInst]
    if {![string match INV* [[$follower getMaster] getName]]} {
      set allowed [lmap cell [dict keys [dict get $role_cells $role]] {
        expr {$cell in $replacing ? [continue] : $cell}
      }]
    }
  }
  set inst [take_spare $role $point $allowed]
  set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  set out_pin [expr {$role eq "dff" ? "QN" : "Y"}]
  if {$role in {clear set} && $cell in $replacing} {
    # The gate takes over the output net of the inverter after the flop,
    # which keeps its input and is left without a load.
    set follower [[dict get $output_loads $bit] getInst]
    set net [pin_net $follower Y]
    set held [$follower isDoNotTouch]
    $follower setDoNotTouch 0
    [$follower findITerm Y] disconnect
    $follower setDoNotTouch $held
    touch $net
    connect_pin $inst $out_pin $net
    dict set replaced $name [$follower getName]
  } else {
    set net [odb::dbNet_create $block clamp_$name]
    connect_pin $inst $out_pin $net
  }
  dict set outputs $name $net
  dict set taken $name [list $inst $role $cell $operands $function]
  lappend used $name
}

# Inputs, once every output exists
dict for {name entry} $taken {
  lassign $entry inst role cell operands function
  foreach pair [role_pins $role $cell $operands] {
    lassign $pair pin operand
    connect_pin $inst $pin [operand_net $operand]
  }
}

# Existing pins moved to the new nets
foreach {bit name} $output_gates {
  if {[dict exists $replaced $name]} continue
  set load [dict get $output_loads $bit]
  connect_pin [$load getInst] [[$load getMTerm] getName] [dict get $outputs $name]
}
foreach bit {8 9} name {read_bit8 read_bit9} {
  connect_pin [dict get $read_mux $bit] B2 [dict get $outputs $name]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# A spare output off the port paths that reaches a load more than 25 um away
# gets a spare buffer beside its driver, since the spare gates are of the
# smallest drive.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The farthest reaches take the buffers first.
set reaches {}
foreach name $used {
  if {[dict exists $replaced $name]} continue

  # A repeater would slow the paths to the ports, which have the least slack.
  if {[string match out_* $name] || $name in {y_low y_low_n y_high_true}} continue
  set net [dict get $outputs $name]
  set driver_point [location [lindex [dict get $taken $name] 0]]
  set far 0
  foreach load [net_loads $net] {
    set far [expr {max($far, [distance [location [$load getInst]] $driver_point])}]
  }
  if {$far > 25.0} {
    lappend reaches [list $name $far]
  }
}

set repeaters [dict create]
foreach reach [lsort -real -decreasing -index 1 $reaches] {
  lassign $reach name far
  set net [dict get $outputs $name]
  set driver_point [location [lindex [dict get $taken $name] 0]]
  set buffer ""
  set best_distance 0
  foreach inst $spares {
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set d [distance [location $inst] $driver_point]
    if {$d > 12.0} continue
    # The stronger buffer first, then the nearer
    set strength [expr {[string match BUFx4* [[$inst getMaster] getName]] ? 0 : 1}]
    if {$buffer eq "" || $strength < $best_strength || ($strength == $best_strength && $d < $best_distance)} {
      set buffer $inst
      set best_distance $d
      set best_strength $strength
    }
  }
  if {$buffer eq ""} {
    puts [format "eco_clamp: %-14s reaches %.1f um, no free buffer beside it" $name $far]
    continue
  }
  set spares [lsearch -all -inline -not -exact $spares $buffer]
  set buffered [odb::dbNet_create $block clamp_${name}_buffered]
  foreach load [net_loads $net] {
    connect_pin [$load getInst] [[$load getMTerm] getName] $buffered
  }
  connect_pin $buffer A $net
  connect_pin $buffer Y $buffered
  dict set repeaters $name [list $buffer $far]
  dict set outputs ${name}_buffered $buffered
  dict set taken ${name}_buffer [list $buffer buf [regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] {}] $name "repeater of $name"]
  lappend used ${name}_buffer
  puts [format "eco_clamp: %-14s reaches %.1f um, buffered by %s" $name $far [$buffer getName]]
}

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------

# A clock net's root is found through its buffers and inverters.
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [driver_inst $net]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[[driver $net] getMTerm] getName]"
    }
    set net [pin_net $inst A]
  }
}

# Each spare flop hangs on the leaf net of the nearest flop of its domain:
# reg_clk as at CONTROL.ENABLE, clk as at the shadow's ENABLE.
set reg_clk_root [clock_root [pin_net $enable_flop CLK]]
set clk_root [clock_root [pin_net [register u_pixel_output.pix_out_de] CLK]]
set domains [dict create]
foreach {name role operands area function} $plan {
  if {$role ne "dff"} continue
  dict set domains $name [expr {$name in {clamp_value clamp_copy} ? $reg_clk_root : $clk_root}]
}
set leaf_root [dict create]
foreach name [dict keys $domains] {
  set inst [lindex [dict get $taken $name] 0]
  set point [location $inst]
  set root [dict get $domains $name]
  set best ""
  set best_distance 0
  dict for {register flop} $registers {
    set clock [pin_net $flop CLK]
    set d [distance [location $flop] $point]
    if {$best ne "" && $d >= $best_distance} continue
    if {![dict exists $leaf_root [$clock getName]]} {
      dict set leaf_root [$clock getName] [clock_root $clock]
    }
    if {[dict get $leaf_root [$clock getName]] ne $root} continue
    set best $clock
    set best_distance $d
  }
  connect_pin $inst CLK $best
  puts [format "eco_clamp: %-13s clock %s (%s), %.1f um from its nearest sink" $name [$best getName] $root $best_distance]
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

# No start cell was added, removed, moved or resized.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco_clamp: new cell $name"
    incr changed
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start_cells $name]} {
    puts "eco_clamp: cell $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  fail "the base layers changed"
}

# Every input of a used spare is off its tie net.
foreach name $used {
  set inst [lindex [dict get $taken $name] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_tie [[$iterm getNet] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco_clamp: $rerouted nets touched and routed again"
puts "eco_clamp: [llength $used] spare cells used, 0 cells added, removed, moved or resized"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set spare_outputs [get_pins -of_objects [get_cells [lmap name $used {[lindex [dict get $taken $name] 0] getName}]] -filter "direction == output"]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $spare_outputs -group_path_count 6 -format full_clock_expanded -fields {slew cap}
  report_checks -corner $corner -path_delay min -through $spare_outputs -group_path_count 6 -format full_clock_expanded
}

# Spares used, by plan entry, and the free ones left in each cluster
set report [open $::env(ECO_REPORT) w]
foreach name $used {
  lassign [dict get $taken $name] inst role cell operands function
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  lassign [location $inst] x y
  puts $report [format "used %-16s %-8s %-10s %7.2f %7.2f %-14s %s" [$inst getName] $cluster $cell $x $y $name $function]
}
dict for {name follower} $replaced {
  puts $report "replaced $follower $name"
}
set left [dict create]
foreach inst $spares {
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  dict lappend left $cluster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}
dict for {cluster cells} $left {
  puts $report "left $cluster [llength $cells]"
}
close $report

# The same as tables for the integration notes
proc rst_table {channel widths rows} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  set first 1
  foreach row $rows {
    puts $channel [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    if {$first} {
      puts $channel $rule
      set first 0
    }
  }
  puts $channel $rule
}

set rows [list {Cell Cluster Type Function}]
foreach name [lsort -command {apply {{a b} {
    string compare [[lindex [dict get $::taken $a] 0] getName] [[lindex [dict get $::taken $b] 0] getName]
  }}} $used] {
  lassign [dict get $taken $name] inst role cell operands function
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  lappend rows [list [$inst getName] $cluster $cell $function]
}
set table [open $::env(ECO_TABLE) w]
puts $table ".. Generated by flow/clamp/eco_clamp.tcl (make clamp-eco) from the routed database"
puts $table ".. of the speed grade.  [llength $used] spare cells used."
puts $table ""
puts $table "The following table gives each spare cell that revision 1.5 uses."
puts $table ""
rst_table $table {18 7 9 48} $rows
set names [lsort [dict values $replaced]]
if {[llength $names]} {
  puts $table ""
  puts $table "A NOR2 or NAND2 spare drives the output net of each of the following inverters,"
  puts $table "which keep their inputs and have no load: [join $names {, }]."
}
puts $table ""
puts $table "The following table gives the free spare cells left in each cluster that"
puts $table "revision 1.5 uses. Every other cluster keeps all 16 of its spare cells."
puts $table ""
set rows [list {Cluster Left Cells}]
foreach cluster [lsort [dict keys $left]] {
  set cells [dict get $left $cluster]
  if {[llength $cells] == 16} continue
  set counts [dict create]
  foreach cell $cells {
    dict incr counts $cell
  }
  set text [join [lmap {cell count} [lsort -stride 2 $counts] {expr {"$count $cell"}}] ", "]
  lappend rows [list $cluster [llength $cells] $text]
}
rst_table $table {7 4 90} $rows
close $table

write_db $::env(ECO_OUT_ODB)
