// ----------------------------------------------------------------------------
// sram_group.v  SRAM macros sharing one staging and capture set
// ----------------------------------------------------------------------------

module sram_group #(
    parameter MACROS = 4
) (
    input  wire              clock,
    input  wire [MACROS-1:0] chip_enable,
    input  wire              write_enable,
    input  wire [7:0]        address,
    input  wire [239:0]      write_data,
    output reg  [239:0]      read_data
);

    // ------------------------------------------------------------------------
    // Input staging
    // ------------------------------------------------------------------------

    // Every macro input is launched on the falling edge, so the macro sees
    // half a cycle of setup and of hold without hold buffers.
    reg [MACROS-1:0] stage_chip_enable;
    reg              stage_write_enable;
    reg [7:0]        stage_address;
    reg [239:0]      stage_write_data;

    always @(negedge clock) begin
        stage_chip_enable  <= chip_enable;
        stage_write_enable <= write_enable;
        stage_address      <= address;
        stage_write_data   <= write_data;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [239:0] macro_read_data [0:MACROS-1];

    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
            sram_256x256 u_sram (
                .clock        (clock),
                .chip_enable  (stage_chip_enable[macro]),
                .write_enable (stage_write_enable),
                .address      (stage_address),
                .write_data   (stage_write_data),
                .read_data    (macro_read_data[macro])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // The capture register is zero after a cycle without a read, so the
    // store's read bus merges its groups with a plain OR.
    reg [MACROS-1:0] read_select;

    always @(posedge clock) begin
        read_select <= stage_chip_enable & {MACROS{~stage_write_enable}};
    end

    reg [239:0] selected_data;
    integer     index;

    always @(*) begin
        selected_data = 240'd0;
        for (index = 0; index < MACROS; index = index + 1)
            selected_data = selected_data | (macro_read_data[index] & {240{read_select[index]}});
    end

    always @(posedge clock) begin
        read_data <= selected_data;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // One writer or reader per staging set and cycle. The enables are unknown
    // until the store's reset has reached them, so the check waits for a known
    // value rather than fail at power-up.
    wire several_enables = (chip_enable & (chip_enable - 1'b1)) != 0;

    always @(negedge clock) begin
        if (several_enables) begin
            assert (!several_enables)
            else $error("%m: %b enables more than one macro in one cycle", chip_enable);
        end
    end

endmodule
