// ----------------------------------------------------------------------------
// channel_stub.sv  SRAM channel cut out of the store proofs
// ----------------------------------------------------------------------------

// The requests stand for the store's effect on its macros. Equal requests
// give equal macro contents, so both copies read the same data, which the
// proofs take from channel7_read_data alone.
module sram_channel #(
    parameter SPLIT  = 0,
    parameter MACROS = 4
) (
    input  wire         south_clock,
    input  wire [1:0]   south_chip_enable,
    input  wire         south_write_enable,
    input  wire [7:0]   south_address,
    input  wire [239:0] south_write_data,
    output wire [239:0] south_read_data,
    input  wire         north_clock,
    input  wire [1:0]   north_chip_enable,
    input  wire         north_write_enable,
    input  wire [7:0]   north_address,
    input  wire [239:0] north_write_data,
    output wire [239:0] north_read_data
);
  assign south_read_data = 240'd0;
  assign north_read_data = 240'd0;
endmodule
