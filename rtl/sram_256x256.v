// ----------------------------------------------------------------------------
// sram_256x256.v  Wrapper of one 256x256 SRAM macro
// ----------------------------------------------------------------------------

module sram_256x256 (
    input  wire         clock,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [239:0] write_data,
    output wire [239:0] read_data
);

    // Bits 255:240 are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeram7_256x256 u_macro (
        .rd_out  (macro_read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   ({16'd0, write_data}),
        .clk     (clock),
        .ce_in   (chip_enable)
    );

    assign read_data = macro_read_data[239:0];

endmodule
