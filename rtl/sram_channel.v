// ----------------------------------------------------------------------------
// sram_channel.v  Four SRAM macros around one pin channel
// ----------------------------------------------------------------------------

// Macros 0 and 1 stand in the south row, macros 2 and 3 in the north row.
// An unsplit channel runs all four from the south request, clock and read
// port. A split channel gives each row its own staging, capture and clock,
// and the two halves may serve different stores. A channel of fewer than
// four macros fills the south row first.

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

    // Only the chip enables of this group are used in an unsplit channel.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         north_clock,
    input  wire [1:0]   north_chip_enable,
    input  wire         north_write_enable,
    input  wire [7:0]   north_address,
    input  wire [239:0] north_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [239:0] north_read_data
);

    generate
        if (SPLIT != 0 && MACROS == 4) begin : g_split
            sram_group #(
                .MACROS (2)
            ) u_south (
                .clock        (south_clock),
                .chip_enable  (south_chip_enable),
                .write_enable (south_write_enable),
                .address      (south_address),
                .write_data   (south_write_data),
                .read_data    (south_read_data)
            );

            sram_group #(
                .MACROS (2)
            ) u_north (
                .clock        (north_clock),
                .chip_enable  (north_chip_enable),
                .write_enable (north_write_enable),
                .address      (north_address),
                .write_data   (north_write_data),
                .read_data    (north_read_data)
            );
        end else if (MACROS == 4) begin : g_whole
            sram_group #(
                .MACROS (4)
            ) u_group (
                .clock        (south_clock),
                .chip_enable  ({north_chip_enable, south_chip_enable}),
                .write_enable (south_write_enable),
                .address      (south_address),
                .write_data   (south_write_data),
                .read_data    (south_read_data)
            );

            assign north_read_data = 240'd0;
        end else if (MACROS != 0) begin : g_part
            // Only the enables of the macros present are used.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0] chip_enable = {north_chip_enable, south_chip_enable};
            /* verilator lint_on UNUSEDSIGNAL */

            sram_group #(
                .MACROS (MACROS)
            ) u_group (
                .clock        (south_clock),
                .chip_enable  (chip_enable[MACROS-1:0]),
                .write_enable (south_write_enable),
                .address      (south_address),
                .write_data   (south_write_data),
                .read_data    (south_read_data)
            );

            assign north_read_data = 240'd0;
        end else begin : g_empty
            wire unused_south = ^{south_clock, south_chip_enable, south_write_enable, south_address, south_write_data};

            assign south_read_data = 240'd0;
            assign north_read_data = 240'd0;
        end
    endgenerate

endmodule
