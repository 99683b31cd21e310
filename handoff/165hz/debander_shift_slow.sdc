# debander_shift_slow.sdc: written by flow/handoff_timing.tcl from the database of commit 5b8895520f, run r26
#
# Constraints of the debander block in the shift mode at the slow corner (SS),
# for the routed netlist and its parasitics.  They read without any other
# file of the project.
#
# The port budgets count from the clock arrival at the register nearest the
# mean arrival of its clock.  The block's own constraints find that register
# when they are read, one corner at a time, and on the frozen layout it is
# the one named below.  Latencies are in ps from the clk edge at the port
# driver, late and early with the derates, and their mean.
#
#   clock    reference pin                                                      late    early     mean
#   clk      u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK                   337.9    290.8    314.4
#   reg_clk  u_register_file.level2_curve[10]$_DFF_P_/CLK                      338.7    289.9    314.3
#
# In this mode scan_mode holds the divider's clock gate open, so reg_clk
# equals clk and the AXI ports are timed on every clk edge.

# clk
create_clock -name clk -period 5000 [get_ports clk]

# reg_clk, the divider's gated clock
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 3} \
  [get_pins {u_clock_divider.u_gate.u_cell/GCLK}]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The tester holds scan_mode at 1, but it is left free here.  Its one load
# is the test enable of the divider's clock gate, and a constant 1 there
# leaves the timer only the gate's falling arc, so reg_clk would lose the
# latency of its tree.
# scan_en is held at 1 while shifting, but it is left free as well, because
# it is also the test enable of the other clock gates, whose registers a
# constant 1 would leave unclocked.  The SE pins of the scan flops are held
# at 1 instead.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "name == SE"]

# Derates, twice the margin on the macro's typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Pixel interface and reg_clk_phase (clk)
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -max 1500 [get_ports {{pix_in_c[*]} pix_in_de pix_in_frame_start pix_in_line_start {pix_in_y[*]}}]
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -min 0 [get_ports {{pix_in_c[*]} pix_in_de pix_in_frame_start pix_in_line_start {pix_in_y[*]}}]
set_output_delay -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -max 1500 [get_ports {{pix_out_c[*]} pix_out_de pix_out_frame_start pix_out_line_start {pix_out_y[*]} reg_clk_phase}]
set_output_delay -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -min 0 [get_ports {{pix_out_c[*]} pix_out_de pix_out_frame_start pix_out_line_start {pix_out_y[*]} reg_clk_phase}]

# AXI4-Lite interface (reg_clk)
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_register_file.level2_curve[10]$_DFF_P_/CLK}] -max 1500 [get_ports {{s_axi_araddr[*]} s_axi_arvalid {s_axi_awaddr[*]} s_axi_awvalid s_axi_bready s_axi_rready {s_axi_wdata[*]} {s_axi_wstrb[*]} s_axi_wvalid}]
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_register_file.level2_curve[10]$_DFF_P_/CLK}] -min 0 [get_ports {{s_axi_araddr[*]} s_axi_arvalid {s_axi_awaddr[*]} s_axi_awvalid s_axi_bready s_axi_rready {s_axi_wdata[*]} {s_axi_wstrb[*]} s_axi_wvalid}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_register_file.level2_curve[10]$_DFF_P_/CLK}] -max 1500 [get_ports {s_axi_arready s_axi_awready {s_axi_bresp[*]} s_axi_bvalid {s_axi_rdata[*]} {s_axi_rresp[*]} s_axi_rvalid s_axi_wready}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_register_file.level2_curve[10]$_DFF_P_/CLK}] -min 0 [get_ports {s_axi_arready s_axi_awready {s_axi_bresp[*]} s_axi_bvalid {s_axi_rdata[*]} {s_axi_rresp[*]} s_axi_rvalid s_axi_wready}]

# Scan interface (clk)
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -max 1500 [get_ports {{scan_in[*]} scan_mode}]
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -min 0 [get_ports {{scan_in[*]} scan_mode}]
set_output_delay -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -max 1500 [get_ports {{scan_out[*]}}]
set_output_delay -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -min 0 [get_ports {{scan_out[*]}}]

# scan_en switches while clk is low, within the scan budget after the
# falling edge that ends the last shift or capture pulse, and the tester
# leaves out the next pulse.  The rising-edge SE and test-enable pins
# therefore capture one cycle later, with hold on the rising edge before
# the switch.
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -max 1500 -clock_fall [get_ports {scan_en}]
set_input_delay  -clock clk -reference_pin [get_pins {u_raster_timing.l1_reduce_row2[0]$_DFFE_PP_/CLK}] -min 0 -clock_fall [get_ports {scan_en}]
set_multicycle_path 2 -setup -from [get_ports {scan_en}] -rise_to [get_clocks {clk reg_clk}]
set_multicycle_path 1 -hold -from [get_ports {scan_en}] -rise_to [get_clocks {clk reg_clk}]

# Resets, asynchronous into two-flop synchronizers on clk, counted from
# the clk edge without the tree and bounded to the first stage.
set_input_delay -clock clk -max 1500 [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk -min 0 [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 1720 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
