# debander_func_fast.sdc: written by flow/handoff_timing.tcl from the database of commit 5b8895520f, run r27
#
# Constraints of the debander block in the func mode at the fast corner (FF),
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
#   clk      u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK                       207.3    178.6    192.9
#   reg_clk  u_axi_lite_slave.read_word[24]$_DFFE_PP_/CLK                      204.9    177.1    191.0
#
# reg_clk is divided from clk inside the block and rises on every other clk
# rising edge.  reg_clk_phase is high in the clk cycle that ends on such an
# edge.  The AXI ports change and are sampled only on these edges, so the
# master runs on clk with reg_clk_phase as its enable.  Every path between
# the master and the AXI ports then has two clk cycles for setup, and hold
# stays on the launching edge.  With the timing model, whose AXI arcs refer
# to the clk pin, the chip applies this to an instance u_debander as follows.
#
#   set axi_in_pins  [get_pins {{u_debander/s_axi_araddr[2]} {u_debander/s_axi_araddr[3]} {u_debander/s_axi_araddr[4]} {u_debander/s_axi_araddr[5]} {u_debander/s_axi_araddr[6]} {u_debander/s_axi_araddr[7]} {u_debander/s_axi_araddr[8]} {u_debander/s_axi_araddr[9]} {u_debander/s_axi_araddr[10]} {u_debander/s_axi_araddr[11]} u_debander/s_axi_arvalid {u_debander/s_axi_awaddr[2]} {u_debander/s_axi_awaddr[3]} {u_debander/s_axi_awaddr[4]} {u_debander/s_axi_awaddr[5]} {u_debander/s_axi_awaddr[6]} {u_debander/s_axi_awaddr[7]} {u_debander/s_axi_awaddr[8]} {u_debander/s_axi_awaddr[9]} {u_debander/s_axi_awaddr[10]} {u_debander/s_axi_awaddr[11]} u_debander/s_axi_awvalid u_debander/s_axi_bready u_debander/s_axi_rready {u_debander/s_axi_wdata[*]} {u_debander/s_axi_wstrb[*]} u_debander/s_axi_wvalid}]
#   set axi_out_pins [get_pins {u_debander/s_axi_arready u_debander/s_axi_awready u_debander/s_axi_bvalid {u_debander/s_axi_rdata[*]} u_debander/s_axi_rvalid u_debander/s_axi_wready}]
#   set_multicycle_path 2 -setup -to $axi_in_pins
#   set_multicycle_path 1 -hold  -to $axi_in_pins
#   set_multicycle_path 2 -setup -through $axi_out_pins
#   set_multicycle_path 1 -hold  -through $axi_out_pins
#
# s_axi_aresetn is a reset, not an AXI port, and keeps its own bound.

# clk
create_clock -name clk -period 612 [get_ports clk]

# reg_clk, the divider's gated clock
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_clock_divider.u_gate.u_cell/GCLK}]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay  -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -max 245 [get_ports {{pix_in_c[*]} pix_in_de pix_in_frame_start pix_in_line_start {pix_in_y[*]}}]
set_input_delay  -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -min 0 [get_ports {{pix_in_c[*]} pix_in_de pix_in_frame_start pix_in_line_start {pix_in_y[*]}}]
set_output_delay -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -max 275 [get_ports {{pix_out_c[*]} pix_out_de pix_out_frame_start pix_out_line_start {pix_out_y[*]} reg_clk_phase}]
set_output_delay -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -min 0 [get_ports {{pix_out_c[*]} pix_out_de pix_out_frame_start pix_out_line_start {pix_out_y[*]} reg_clk_phase}]

# AXI4-Lite interface (reg_clk)
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_axi_lite_slave.read_word[24]$_DFFE_PP_/CLK}] -max 672 [get_ports {{s_axi_araddr[*]} s_axi_arvalid {s_axi_awaddr[*]} s_axi_awvalid s_axi_bready s_axi_rready {s_axi_wdata[*]} {s_axi_wstrb[*]} s_axi_wvalid}]
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_axi_lite_slave.read_word[24]$_DFFE_PP_/CLK}] -min 0 [get_ports {{s_axi_araddr[*]} s_axi_arvalid {s_axi_awaddr[*]} s_axi_awvalid s_axi_bready s_axi_rready {s_axi_wdata[*]} {s_axi_wstrb[*]} s_axi_wvalid}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_axi_lite_slave.read_word[24]$_DFFE_PP_/CLK}] -max 672 [get_ports {s_axi_arready s_axi_awready {s_axi_bresp[*]} s_axi_bvalid {s_axi_rdata[*]} {s_axi_rresp[*]} s_axi_rvalid s_axi_wready}]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_axi_lite_slave.read_word[24]$_DFFE_PP_/CLK}] -min 0 [get_ports {s_axi_arready s_axi_awready {s_axi_bresp[*]} s_axi_bvalid {s_axi_rdata[*]} {s_axi_rresp[*]} s_axi_rvalid s_axi_wready}]

# The mask flop axi_enable is a clk flop that changes only on clk edges on
# which reg_clk also rises, so its paths to the VALID and READY outputs
# have a whole reg_clk period, two clk cycles, with hold on the launching edge.
set_multicycle_path 2 -setup -start -from [get_cells {u_clock_divider.axi_enable$_DFF_P_}] \
  -to [get_ports {s_axi_arready s_axi_awready s_axi_bvalid s_axi_rvalid s_axi_wready}]
set_multicycle_path 1 -hold -start -from [get_cells {u_clock_divider.axi_enable$_DFF_P_}] \
  -to [get_ports {s_axi_arready s_axi_awready s_axi_bvalid s_axi_rvalid s_axi_wready}]

# Scan interface (clk)
set_input_delay  -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -max 245 [get_ports {scan_en {scan_in[*]} scan_mode}]
set_input_delay  -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -min 0 [get_ports {scan_en {scan_in[*]} scan_mode}]
set_output_delay -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -max 275 [get_ports {{scan_out[*]}}]
set_output_delay -clock clk -reference_pin [get_pins {u_reduce1.u_window.c_tap[6][15]$_DFF_P_/CLK}] -min 0 [get_ports {{scan_out[*]}}]
# scan_en is held at 0, so scan_in reaches no flop that is read, and
# scan_out only shows a chain tail that nothing samples.
set_false_path -from [get_ports {{scan_in[*]}}]
set_false_path -to [get_ports {{scan_out[*]}}]

# Resets, asynchronous into two-flop synchronizers on clk, counted from
# the clk edge without the tree and bounded to the first stage.
set_input_delay -clock clk -max 245 [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk -min 0 [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 465 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
