# ----------------------------------------------------------------------------
# icg_latency.tcl  Generated clock latency through an ICG under case analysis
# ----------------------------------------------------------------------------

set platform /opt/orfs/flow/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog tests/cases/icg_latency/icg_latency.v
link_design icg_latency

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_generated_clock -name gated_clk -source [get_ports clk] -divide_by 1 [get_pins u_gate/GCLK]
set_propagated_clock [all_clocks]

# Ports
set_input_delay -clock clk 0 [get_ports {enable test_enable data_in}]
set_output_delay -clock clk 0 [get_ports data_out]
set_load 5 [all_outputs]

proc show {label} {
  puts "icg_latency: $label"
  report_clock_latency -clock gated_clk
  report_checks -path_delay min -from [get_pins u_gated_flop/CLK] -to [get_pins u_core_flop/D] \
    -format full_clock_expanded
}

# Test enable held at 1, as a test mode by case analysis
set_case_analysis 1 [get_ports test_enable]
show "test_enable held at 1"

# Test enable free
unset_case_analysis [get_ports test_enable]
show "test_enable free"
