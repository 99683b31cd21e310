# ----------------------------------------------------------------------------
# handoff_timing.tcl  Flat timing of one mode for the hand-off views
# ----------------------------------------------------------------------------

set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set work     $::env(HANDOFF_WORK)

# ----------------------------------------------------------------------------
# Design of the corner
# ----------------------------------------------------------------------------

set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog $::env(HANDOFF_NETLIST)
link_design debander
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC_DIR)/$mode.sdc

# ----------------------------------------------------------------------------
# Worst slacks and clock references
# ----------------------------------------------------------------------------

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set facts [open $work/flat_${mode}_$corner.txt w]
puts $facts "worst setup [ps [sta::worst_slack_cmd max]]"
puts $facts "worst hold [ps [sta::worst_slack_cmd min]]"

# The arrival at a reference pin is late for setup and early for hold.
set references {}
foreach {clock words} [list clk $clk_ref reg_clk $reg_clk_ref] {
  if {[llength $words] != 4} {
    puts $facts "reference $clock none"
    continue
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  dict set references $clock $name
  puts $facts [format "reference %s %s late %.3f early %.3f mean %.3f" $clock $name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [mean_clock_arrival $clock]]
}
close $facts
write_sdc -no_timestamp $work/written_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Constraints with literal names
# ----------------------------------------------------------------------------

# port_list PORTS ?INSTANCE?: get_ports of the names, a whole bus as
# name[*], or get_pins of the same pins on an instance of the block
proc port_list {ports {instance ""}} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict incr bits $bus
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]
        && [dict get $bits $bus] == [llength [get_ports $bus\[*\]]]} {
      set name $bus\[*\]
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  if {$instance ne ""} {
    return "\[get_pins {[lmap name $patterns {string cat $instance/ $name}]}\]"
  }
  return "\[get_ports {$patterns}\]"
}

# port_delay CLOCK SIDE VALUE DIRECTION: the clock and delay words of a port
# budget, against the reference pin in the hand-off file.  The budget file
# counts every port from the ideal clk edge of a virtual clock, with the
# pin's latency added as a number, late for max and early for min.
proc port_delay {clock side value direction} {
  global references variant
  if {![dict exists $references $clock]} {
    return "-clock $clock -$side $value"
  }
  set pin [dict get $references $clock]
  if {$variant eq "handoff"} {
    return "-clock $clock -reference_pin \[get_pins {$pin}\] -$side $value"
  }
  set latency [get_property [get_pins $pin] [dict get {max arrival_max_rise min arrival_min_rise} $side]]
  set sign [expr {$direction eq "input" ? 1 : -1}]
  return "-clock io -$side [format %.3f [expr {$value + $sign * $latency}]]"
}

set divider_output [get_full_name [get_pins -of_objects $divider_gate -filter "direction == output"]]
set mask_name [get_full_name $axi_mask]

# constraint_lines VARIANT: the constraints of the mode, as the hand-off file
# or as the budget file of the model check
proc constraint_lines {variant_name} {
  global variant
  set variant $variant_name
  foreach name {clk_period reg_clk_edges divider_output test_mode mode mask_name
                pixel_inputs pixel_outputs pixel_in_delay pixel_out_delay axi_inputs axi_outputs
                axi_handshakes axi_delay scan_inputs scan_data_inputs scan_enable scan_outputs
                scan_in_delay scan_out_delay
                reset_inputs reset_delay} {
    global $name
  }
  set lines {}

  lappend lines "# clk"
  lappend lines "create_clock -name clk -period $clk_period \[get_ports clk\]"
  lappend lines ""
  lappend lines "# reg_clk, the divider's gated clock"
  lappend lines "create_generated_clock -name reg_clk -source \[get_ports clk\] -edges {$reg_clk_edges} \\"
  lappend lines "  \[get_pins {$divider_output}\]"
  lappend lines ""
  lappend lines "set_propagated_clock \[all_clocks\]"
  if {$variant eq "budget"} {
    lappend lines "create_clock -name io -period $clk_period"
  }
  lappend lines "set_clock_uncertainty -setup 21 \[all_clocks\]"
  lappend lines "set_clock_uncertainty -hold 8 \[all_clocks\]"
  lappend lines ""
  lappend lines "# Mode"
  if {$test_mode} {
    lappend lines "# The tester holds scan_mode at 1, but it is left free here.  Its one load"
    lappend lines "# is the test enable of the divider's clock gate, and a constant 1 there"
    lappend lines "# leaves the timer only the gate's falling arc, so reg_clk would lose the"
    lappend lines "# latency of its tree."
  } else {
    lappend lines "set_case_analysis 0 \[get_ports scan_mode\]"
  }
  if {$mode eq "shift"} {
    lappend lines "# scan_en is held at 1 while shifting, but it is left free as well, because"
    lappend lines "# it is also the test enable of the other clock gates, whose registers a"
    lappend lines "# constant 1 would leave unclocked.  The SE pins of the scan flops are held"
    lappend lines "# at 1 instead."
    lappend lines "set_case_analysis 1 \[get_pins -of_objects \[get_cells -hierarchical -filter \"ref_name =~ SDF*\"\] \\"
    lappend lines "  -filter \"name == SE\"\]"
  } elseif {$mode eq "capture"} {
    lappend lines "# scan_en is left free, so that its switch to every SE pin is timed."
  } else {
    lappend lines "set_case_analysis 0 \[get_ports scan_en\]"
  }
  lappend lines ""
  lappend lines "# Derates, twice the margin on the macro's typical view"
  lappend lines "set_timing_derate -early 0.95 -cell_delay"
  lappend lines "set_timing_derate -late 1.05 -cell_delay"
  lappend lines "set_timing_derate -early 0.95 -net_delay"
  lappend lines "set_timing_derate -late 1.05 -net_delay"
  lappend lines "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */fakeram7_256x256\]"
  lappend lines "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */fakeram7_256x256\]"
  if {$::sdc_grade == 165} {
    lappend lines "set_timing_derate -late 1.10 -cell_check \[get_lib_cells */fakeram7_256x256\]"
  }
  lappend lines ""
  lappend lines "# Port electrical"
  if {$variant eq "budget"} {
    # The model check drives the data inputs from an ideal source on both
    # sides, so that the port wire, which the model holds, is the only delay
    # ahead of the block.  The clk pin keeps its driver.
    lappend lines "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[get_ports clk\]"
    lappend lines "set_input_transition 0 \[all_inputs -no_clocks\]"
  } else {
    lappend lines "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"
  }
  lappend lines "set_load 5 \[all_outputs\]"
  lappend lines ""
  lappend lines "# Pixel interface and reg_clk_phase (clk)"
  lappend lines "set_input_delay  [port_delay clk max $pixel_in_delay input] [port_list $pixel_inputs]"
  lappend lines "set_input_delay  [port_delay clk min 0 input] [port_list $pixel_inputs]"
  lappend lines "set_output_delay [port_delay clk max $pixel_out_delay output] [port_list $pixel_outputs]"
  lappend lines "set_output_delay [port_delay clk min 0 output] [port_list $pixel_outputs]"
  lappend lines ""
  lappend lines "# AXI4-Lite interface (reg_clk)"
  lappend lines "set_input_delay  [port_delay reg_clk max $axi_delay input] [port_list $axi_inputs]"
  lappend lines "set_input_delay  [port_delay reg_clk min 0 input] [port_list $axi_inputs]"
  lappend lines "set_output_delay [port_delay reg_clk max $axi_delay output] [port_list $axi_outputs]"
  lappend lines "set_output_delay [port_delay reg_clk min 0 output] [port_list $axi_outputs]"
  if {$variant eq "budget"} {
    lappend lines "# The master changes and samples the AXI ports on reg_clk edges only."
    lappend lines "set_multicycle_path 2 -setup -start -from [port_list $axi_inputs]"
    lappend lines "set_multicycle_path 1 -hold -start -from [port_list $axi_inputs]"
    lappend lines "set_multicycle_path 2 -setup -end -to [port_list $axi_outputs]"
    lappend lines "set_multicycle_path 1 -hold -end -to [port_list $axi_outputs]"
  }
  if {!$test_mode} {
    lappend lines ""
    lappend lines "# The mask flop axi_enable is a clk flop that changes only on clk edges on"
    lappend lines "# which reg_clk also rises, so its paths to the VALID and READY outputs"
    lappend lines "# have a whole reg_clk period, two clk cycles, with hold on the launching edge."
    lappend lines "set_multicycle_path 2 -setup -start -from \[get_cells {$mask_name}\] \\"
    lappend lines "  -to [port_list $axi_handshakes]"
    lappend lines "set_multicycle_path 1 -hold -start -from \[get_cells {$mask_name}\] \\"
    lappend lines "  -to [port_list $axi_handshakes]"
  }
  lappend lines ""
  lappend lines "# Scan interface (clk)"
  set scan_delay_inputs [expr {$test_mode ? $scan_data_inputs : $scan_inputs}]
  lappend lines "set_input_delay  [port_delay clk max $scan_in_delay input] [port_list $scan_delay_inputs]"
  lappend lines "set_input_delay  [port_delay clk min 0 input] [port_list $scan_delay_inputs]"
  lappend lines "set_output_delay [port_delay clk max $scan_out_delay output] [port_list $scan_outputs]"
  lappend lines "set_output_delay [port_delay clk min 0 output] [port_list $scan_outputs]"
  if {$test_mode} {
    lappend lines ""
    lappend lines "# scan_en switches while clk is low, within the scan budget after the"
    lappend lines "# falling edge that ends the last shift or capture pulse, and the tester"
    lappend lines "# leaves out the next pulse.  The rising-edge SE and test-enable pins"
    lappend lines "# therefore capture one cycle later, with hold on the rising edge before"
    lappend lines "# the switch."
    lappend lines "set_input_delay  [port_delay clk max $scan_in_delay input] -clock_fall [port_list $scan_enable]"
    lappend lines "set_input_delay  [port_delay clk min 0 input] -clock_fall [port_list $scan_enable]"
    lappend lines "set_multicycle_path 2 -setup -from [port_list $scan_enable] -rise_to \[get_clocks {clk reg_clk}\]"
    lappend lines "set_multicycle_path 1 -hold -from [port_list $scan_enable] -rise_to \[get_clocks {clk reg_clk}\]"
  }
  if {$mode eq "func"} {
    lappend lines "# scan_en is held at 0, so scan_in reaches no flop that is read, and"
    lappend lines "# scan_out only shows a chain tail that nothing samples."
    lappend lines "set_false_path -from [port_list [get_ports scan_in*]]"
    lappend lines "set_false_path -to [port_list $scan_outputs]"
  }
  lappend lines ""
  lappend lines "# Resets, asynchronous into two-flop synchronizers on clk, counted from"
  lappend lines "# the clk edge without the tree and bounded to the first stage."
  set reset_clock [expr {$variant eq "budget" ? "io" : "clk"}]
  lappend lines "set_input_delay -clock $reset_clock -max $reset_delay [port_list $reset_inputs]"
  lappend lines "set_input_delay -clock $reset_clock -min 0 [port_list $reset_inputs]"
  lappend lines "set_max_delay -ignore_clock_latency [expr {$reset_delay + 220}] -from [port_list $reset_inputs]"
  lappend lines "set_false_path -hold -from [port_list $reset_inputs]"
  return $lines
}
set lines [constraint_lines handoff]

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set vt_name [dict get {slow "slow corner (SS)" fast "fast corner (FF)"} $corner]
set header [list "# $::env(HANDOFF_TITLE)" "#"]
lappend header "# Constraints of the debander block in the $mode mode at the $vt_name,"
lappend header "# for the routed netlist and its parasitics.  They read without any other"
lappend header "# file of the project."
lappend header "#"
lappend header "# The port budgets count from the clock arrival at the register nearest the"
lappend header "# mean arrival of its clock.  The block's own constraints find that register"
lappend header "# when they are read, one corner at a time, and on the frozen layout it is"
lappend header "# the one named below.  Latencies are in ps from the clk edge at the port"
lappend header "# driver, late and early with the derates, and their mean."
lappend header "#"
lappend header [format "#   %-8s %-62s %8s %8s %8s" clock "reference pin" late early mean]
foreach clock {clk reg_clk} {
  if {![dict exists $references $clock]} {
    lappend header [format "#   %-8s %-62s" $clock "none, the clock reaches no register"]
    continue
  }
  set pin [get_pins [dict get $references $clock]]
  lappend header [format "#   %-8s %-62s %8.1f %8.1f %8.1f" $clock [dict get $references $clock] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [mean_clock_arrival $clock]]
}
lappend header "#"
if {$test_mode} {
  lappend header "# In this mode scan_mode holds the divider's clock gate open, so reg_clk"
  lappend header "# equals clk and the AXI ports are timed on every clk edge."
} else {
  lappend header "# reg_clk is divided from clk inside the block and rises on every other clk"
  lappend header "# rising edge.  reg_clk_phase is high in the clk cycle that ends on such an"
  lappend header "# edge.  The AXI ports change and are sampled only on these edges, so the"
  lappend header "# master runs on clk with reg_clk_phase as its enable.  Every path between"
  lappend header "# the master and the AXI ports then has two clk cycles for setup, and hold"
  lappend header "# stays on the launching edge.  With the timing model, whose AXI arcs refer"
  lappend header "# to the clk pin, the chip applies this to an instance u_debander as follows."
  lappend header "#"
  # Address bits 1 and 0 are never read and have no arc to name.
  set axi_in_pins  [port_list [lmap port $axi_inputs {expr {[llength [find_timing_paths -from $port]] ? $port : [continue]}}] u_debander]
  set axi_out_pins [port_list [lmap port $axi_outputs {expr {[llength [find_timing_paths -to $port]] ? $port : [continue]}}] u_debander]
  lappend header "#   set axi_in_pins  $axi_in_pins"
  lappend header "#   set axi_out_pins $axi_out_pins"
  lappend header "#   set_multicycle_path 2 -setup -to \$axi_in_pins"
  lappend header "#   set_multicycle_path 1 -hold  -to \$axi_in_pins"
  lappend header "#   set_multicycle_path 2 -setup -through \$axi_out_pins"
  lappend header "#   set_multicycle_path 1 -hold  -through \$axi_out_pins"
  lappend header "#"
  lappend header "# s_axi_aresetn is a reset, not an AXI port, and keeps its own bound."
}
lappend header ""

set channel [open $::env(HANDOFF_SDC_OUT) w]
puts $channel [join [concat $header $lines] \n]
close $channel

# The model check times the flat block and the model under these numbers.
if {$mode eq "func"} {
  set channel [open $work/budget_$corner.sdc w]
  puts $channel "# budget_$corner.sdc: func budgets with the reference latencies as numbers"
  puts $channel [join [constraint_lines budget] \n]
  close $channel
}
