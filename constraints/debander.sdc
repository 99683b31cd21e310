# ----------------------------------------------------------------------------
# debander.sdc  Clocks, port budgets and exceptions of every mode
# ----------------------------------------------------------------------------
#
# Units are ps and fF.  The mode file sets sdc_mode to func, shift, capture
# or flow before it reads this file, and sdc_grade to 165 for the 165 Hz
# speed grade.

if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift capture flow}} {
  error "debander.sdc: unknown mode $sdc_mode"
}
set test_mode [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# The 165 Hz grade keeps the port budgets' shares of the period: 40% on the
# pixel inputs, 45% on the pixel outputs and 55% of reg_clk on AXI4-Lite.
# grade  clk period  pixel in  pixel out  AXI
set speed_grades {
  144    {701        280       315        770}
  165    {612        245       275        672}
}
if {![info exists sdc_grade]} {
  set sdc_grade 144
}
if {![dict exists $speed_grades $sdc_grade]} {
  error "debander.sdc: unknown speed grade $sdc_grade"
}
lassign [dict get $speed_grades $sdc_grade] func_period func_in_delay func_out_delay func_axi_delay

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

if {$test_mode} {
  set clk_period 5000
} else {
  set clk_period $func_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# reg_clk
# ----------------------------------------------------------------------------

set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_divider*]
if {[llength $divider_gate] != 1} {
  error "debander.sdc: expected one clock gate in the divider, found [llength $divider_gate]"
}

if {$test_mode} {
  set reg_clk_edges {1 2 3}
} else {
  set reg_clk_edges {1 2 5}
}
# reg_clk is the divider's gated clock.  It rises on every other clk edge in
# the functional mode and equals clk in the test modes, where scan_mode, the
# gate's test enable, holds it open.
create_generated_clock -name reg_clk -source [get_ports clk] -edges $reg_clk_edges \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The sign-off modes fix a test input only where no clock gate loses its
# rising edge by it.  The flow leaves both free, so that clocks pass every
# gate and the shift paths get hold repair.
if {$sdc_mode eq "func"} {
  # scan_mode closes the divider's test enable in the functional mode.
  set_case_analysis 0 [get_ports scan_mode]
}
# scan_mode stays free in the test modes, although it is held at 1 there.  Its
# one load is the SE pin of the divider's clock gate, and with SE held at 1
# the timer keeps only the gate's falling arc, so reg_clk would lose the
# latency of the gate and of the tree ahead of it.  The input delay of the
# scan interface below times SE against clk.
if {$sdc_mode eq "func"} {
  # scan_en selects the functional path of every scan flop.
  set_case_analysis 0 [get_ports scan_en]
}
# scan_en stays free in both test modes.  It is also the test enable of the
# other clock gates, and a constant 1 there would leave their registers
# unclocked, as at the divider's gate.  In the capture mode it is free so
# that its switch to every SE pin is timed, with both the D and the SI paths
# of the scan flops.  The shift mode holds the SE pins at 1 instead, as the
# tester does while shifting.
if {$sdc_mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops]} {
    # Every scan flop reads SI while scan_en is 1.
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has only a typical view, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# The 165 Hz grade derates the macro's setup check as well, 50 ps to 55 ps.
# The databases of the 144 Hz grade are released, so they keep the
# constraints that they were signed off with.
if {$sdc_grade == 165} {
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set pixel_inputs   [get_ports pix_in_*]
set pixel_outputs  [get_ports {pix_out_* reg_clk_phase}]
set axi_inputs     [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                               s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs    [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                               s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set axi_handshakes [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set scan_inputs    [get_ports {scan_in* scan_en scan_mode}]
set scan_data_inputs [get_ports {scan_in* scan_mode}]
set scan_enable    [get_ports scan_en]
set scan_outputs   [get_ports scan_out*]
set reset_inputs   [get_ports {rst_n s_axi_aresetn}]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set reg_clk_ref [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Pixel interface (clk)
# ----------------------------------------------------------------------------

if {$test_mode} {
  set pixel_in_delay  1500
  set pixel_out_delay 1500
} else {
  set pixel_in_delay  $func_in_delay
  set pixel_out_delay $func_out_delay
}
set_input_delay  {*}$clk_ref -max $pixel_in_delay $pixel_inputs
set_input_delay  {*}$clk_ref -min 0 $pixel_inputs
set_output_delay {*}$clk_ref -max $pixel_out_delay $pixel_outputs
set_output_delay {*}$clk_ref -min 0 $pixel_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite interface (reg_clk)
# ----------------------------------------------------------------------------

if {$test_mode} {
  set axi_delay 1500
} else {
  set axi_delay $func_axi_delay
}
set_input_delay  {*}$reg_clk_ref -max $axi_delay $axi_inputs
set_input_delay  {*}$reg_clk_ref -min 0 $axi_inputs
set_output_delay {*}$reg_clk_ref -max $axi_delay $axi_outputs
set_output_delay {*}$reg_clk_ref -min 0 $axi_outputs

set axi_mask [get_cells -hierarchical *axi_enable*]
if {[llength $axi_mask] != 1} {
  error "debander.sdc: expected one AXI output mask flop, found [llength $axi_mask]"
}

# The test modes run both clocks alike at 5 ns and need no exception here.
if {!$test_mode} {
  # The output mask is a clk flop that changes only on clk edges on which
  # reg_clk also rises (an RTL assertion checks it), so its paths to the
  # VALID and READY outputs have a whole reg_clk period, two clk cycles.
  set_multicycle_path 2 -setup -start -from $axi_mask -to $axi_handshakes
  # Hold stays on the launching edge for the same paths.
  set_multicycle_path 1 -hold -start -from $axi_mask -to $axi_handshakes
}

# ----------------------------------------------------------------------------
# Scan interface (clk)
# ----------------------------------------------------------------------------

if {$test_mode} {
  set scan_in_delay  1500
  set scan_out_delay 1500
} else {
  set scan_in_delay  $func_in_delay
  set scan_out_delay $func_out_delay
}
if {$test_mode} {
  set_input_delay  {*}$clk_ref -max $scan_in_delay $scan_data_inputs
  set_input_delay  {*}$clk_ref -min 0 $scan_data_inputs
} else {
  set_input_delay  {*}$clk_ref -max $scan_in_delay $scan_inputs
  set_input_delay  {*}$clk_ref -min 0 $scan_inputs
}
set_output_delay {*}$clk_ref -max $scan_out_delay $scan_outputs
set_output_delay {*}$clk_ref -min 0 $scan_outputs

# ----------------------------------------------------------------------------
# Scan enable switch (clk, test modes)
# ----------------------------------------------------------------------------

# The tester switches scan_en while clk is low, within the scan budget after
# the falling edge that ends a shift or capture pulse, and leaves out the
# next pulse.  The negative-edge flops are checked against the falling edge
# one cycle on, earlier than the first one that the tester gives.
if {$test_mode} {
  set_input_delay  {*}$clk_ref -clock_fall -max $scan_in_delay $scan_enable
  set_input_delay  {*}$clk_ref -clock_fall -min 0 $scan_enable
  # The rising-edge SE and test-enable pins first sample the switch on the
  # second rising edge, since the pulse after it is left out.  The checker of
  # the scan switch testbench fails any switch that the next pulse follows.
  set_multicycle_path 2 -setup -from $scan_enable -rise_to [get_clocks {clk reg_clk}]
  # Hold of the same paths stays on the rising edge before the switch.
  set_multicycle_path 1 -hold -from $scan_enable -rise_to [get_clocks {clk reg_clk}]
}

if {$sdc_mode eq "func"} {
  # scan_en holds every SE pin low here, so no flop reads scan_in, which
  # reaches only SI pins.
  set_false_path -from [get_ports scan_in*]
  # scan_out only shows a chain tail, which nothing samples outside shift.
  set_false_path -to $scan_outputs
}

if {$sdc_mode eq "flow"} {
  # The flow leaves the test inputs free, but they change only at the shift
  # rate of 200 MHz, seven clk periods, which their setup paths get.
  set_multicycle_path 7 -setup -start -from $scan_inputs
  # Hold of the same paths stays at the launching edge.
  set_multicycle_path 6 -hold -start -from $scan_inputs
  # The chain tails reach scan_out at the shift rate as well.
  set_multicycle_path 7 -setup -start -to $scan_outputs
  # Hold of the same paths stays at the launching edge.
  set_multicycle_path 6 -hold -start -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

if {$test_mode} {
  set reset_delay 1500
} else {
  set reset_delay $func_in_delay
}
# The resets count from the clock edge itself, without the tree, as does
# their bound below.
set_input_delay  -clock clk -max $reset_delay $reset_inputs
set_input_delay  -clock clk -min 0 $reset_inputs

# rst_n and s_axi_aresetn are asynchronous and enter two-flop synchronizers,
# so only the port buffer and wire to the first stage, 220 ps beyond the
# input delay, are bounded.
set_max_delay -ignore_clock_latency [expr {$reset_delay + 220}] -from $reset_inputs
# The synchronizers' first stages need no hold check on these inputs.
set_false_path -hold -from $reset_inputs
