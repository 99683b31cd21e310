// ----------------------------------------------------------------------------
// line_store_level2.v  Level-2 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level2 #(
    parameter G2_WRITE_PHASE = 10,
    parameter O2_WRITE_PHASE = 11,
    parameter O2_PHASE_0     = 8,
    parameter O2_PHASE_1     = 9,
    parameter O2_READ_PHASE  = 10
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         line_tick,
    input  wire [11:0]  frame_width,

    input  wire         l2_g2_write_enable,
    input  wire [9:0]   l2_g2_write_row,
    input  wire         l2_o2_enable,
    input  wire [9:0]   l2_o2_row0,
    input  wire [9:0]   l2_o2_row1,
    input  wire         l2_o2_read_enable,

    input  wire [23:0]  g2_write_sample,
    input  wire [23:0]  o2_write_sample,

    output wire [23:0]  o2_sample_0,
    output wire [23:0]  o2_sample_1,
    output wire [23:0]  o2_read_sample,

    output wire         channel7_clock,
    output wire [1:0]   channel7_chip_enable,
    output wire         channel7_write_enable,
    output wire [7:0]   channel7_address,
    output wire [239:0] channel7_write_data,
    input  wire [239:0] channel7_read_data
);

    assign o2_sample_0           = 24'd0;
    assign o2_sample_1           = 24'd0;
    assign o2_read_sample        = 24'd0;
    assign channel7_clock        = clk;
    assign channel7_chip_enable  = 2'd0;
    assign channel7_write_enable = 1'b0;
    assign channel7_address      = 8'd0;
    assign channel7_write_data   = 240'd0;

endmodule
