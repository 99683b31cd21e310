// ----------------------------------------------------------------------------
// line_store_level0.v  Level-0 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level0 #(
    parameter integer PYRAMID_LEVELS = 3,
    parameter integer WRITE_PHASE    = 15,
    parameter integer REDUCE_PHASE_0 = 8,
    parameter integer REDUCE_PHASE_1 = 9,
    parameter integer REDUCE_PHASE_2 = 10,
    parameter integer REDUCE_PHASE_3 = 11,
    parameter integer OUTPUT_PHASE_0 = 12,
    parameter integer OUTPUT_PHASE_1 = 13,
    parameter integer OUTPUT_PHASE_2 = 14
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         line_tick,
    input  wire         frame_start,
    input  wire [11:0]  frame_width,

    // Rows map to slots by their low four bits, or modulo 7 at 2 levels.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         l0_write_enable,
    input  wire [11:0]  l0_write_row,
    input  wire         l0_reduce_enable,
    input  wire [11:0]  l0_reduce_row0,
    input  wire [11:0]  l0_reduce_row1,
    input  wire [11:0]  l0_reduce_row2,
    input  wire [11:0]  l0_reduce_row3,
    input  wire         l0_output_enable,
    input  wire [11:0]  l0_output_row0,
    input  wire [11:0]  l0_output_row1,
    input  wire [11:0]  l0_output_row2,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [239:0] packed_word,
    input  wire         packed_valid,
    input  wire [8:0]   packed_index,

    output wire [19:0]  reduce_sample_0,
    output wire [19:0]  reduce_sample_1,
    output wire [19:0]  reduce_sample_2,
    output wire [19:0]  reduce_sample_3,
    output wire [19:0]  output_sample_0,
    output wire [19:0]  output_sample_1,
    output wire [19:0]  output_sample_2
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Word w of a tap is read in cycle 12 w + phase - READ_LATENCY. Live word
    // w stays in the write register from cycle 12 w + 13 to 12 w + 24, and is
    // written in the cycle of that window whose slot is WRITE_PHASE mod 12.
    // The write slot is kept in every word period of the line and used only
    // when a word has arrived, because the width of line 0 is measured while
    // it is written.
    localparam integer PERIOD       = 12;
    localparam integer READ_LATENCY = 4;
    localparam integer WRITE_SLOT   = WRITE_PHASE % PERIOD;

    localparam integer OFFSET_WRITE    = 13 + (WRITE_SLOT + PERIOD - 1) % PERIOD;
    localparam integer OFFSET_REDUCE_0 = REDUCE_PHASE_0 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_1 = REDUCE_PHASE_1 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_2 = REDUCE_PHASE_2 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_3 = REDUCE_PHASE_3 - READ_LATENCY;
    localparam integer OFFSET_OUTPUT_0 = OUTPUT_PHASE_0 - READ_LATENCY;
    localparam integer OFFSET_OUTPUT_1 = OUTPUT_PHASE_1 - READ_LATENCY;
    localparam integer OFFSET_OUTPUT_2 = OUTPUT_PHASE_2 - READ_LATENCY;

    localparam [127:0] OFFSETS = {
        OFFSET_OUTPUT_2[15:0],
        OFFSET_OUTPUT_1[15:0],
        OFFSET_OUTPUT_0[15:0],
        OFFSET_REDUCE_3[15:0],
        OFFSET_REDUCE_2[15:0],
        OFFSET_REDUCE_1[15:0],
        OFFSET_REDUCE_0[15:0],
        OFFSET_WRITE[15:0]
    };

    // Access 0 is the write, 1 to 4 the reduce taps, 5 to 7 the output taps.
    wire [7:0] access_enable = {
        {3{l0_output_enable}},
        {4{l0_reduce_enable}},
        l0_write_enable
    };

    wire       select_valid;
    wire [7:0] select_access;
    wire [8:0] select_word;

    // The level-0 store runs on clk, so it needs no gate window or column.
    /* verilator lint_off PINCONNECTEMPTY */

    store_schedule #(
        .PERIOD   (PERIOD),
        .ACCESSES (8),
        .OFFSETS  (OFFSETS),
        .WRITES   (8'b0000_0001),
        .PACED    (8'b0000_0001)
    ) u_schedule (
        .clock         (clk),
        .reset         (reset),
        .line_tick     (line_tick),
        .frame_width   (frame_width),
        .access_enable (access_enable),
        .line_enable   (),
        .line_width    (),
        .column        (),
        .line_active   (),
        .select_valid  (select_valid),
        .select_access (select_access),
        .select_word   (select_word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire select_write = select_valid & select_access[0];
    wire write_ready;
    wire write_skip   = select_write & ~write_ready;

    // ------------------------------------------------------------------------
    // Write word
    // ------------------------------------------------------------------------

    // This register is placed near channel 3, so that the half-cycle path to
    // the staging flops of channels 1 to 5 stays short.
    reg [239:0] write_word;
    reg [8:0]   write_index;

    always @(posedge clk) begin
        if (packed_valid) begin
            write_word  <= packed_word;
            write_index <= packed_index;
        end
    end

    // ------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------

    // 15 rows are live at 3 levels and 7 at 2 levels.
    localparam integer SLOTS = PYRAMID_LEVELS > 2 ? 16 : 7;

    // Digit sum in base 8, because 8 is 1 modulo 7.
    function [2:0] modulo7;
        input [11:0] row;
        reg   [4:0]  first;
        reg   [3:0]  second;
        reg   [2:0]  third;
        begin
            first   = {2'b00, row[2:0]} + {2'b00, row[5:3]} + {2'b00, row[8:6]} + {2'b00, row[11:9]};
            second  = {1'b0, first[2:0]} + {2'b00, first[4:3]};
            third   = second[2:0] + {2'b00, second[3]};
            modulo7 = (third == 3'd7) ? 3'd0 : third;
        end
    endfunction

    function [3:0] row_slot;
        input [11:0] row;
        begin
            row_slot = (SLOTS == 16) ? row[3:0] : {1'b0, modulo7(row)};
        end
    endfunction

    wire [3:0] write_slot;
    wire [3:0] reduce_slot0;
    wire [3:0] reduce_slot1;
    wire [3:0] reduce_slot2;
    wire [3:0] reduce_slot3;
    wire [3:0] output_slot0;
    wire [3:0] output_slot1;
    wire [3:0] output_slot2;

    // The rows hold for the whole line time, so a slot modulo 7 is taken
    // once at the line tick and kept off the request path.
    generate
        if (SLOTS == 16) begin : g_slot_bits
            assign write_slot   = l0_write_row[3:0];
            assign reduce_slot0 = l0_reduce_row0[3:0];
            assign reduce_slot1 = l0_reduce_row1[3:0];
            assign reduce_slot2 = l0_reduce_row2[3:0];
            assign reduce_slot3 = l0_reduce_row3[3:0];
            assign output_slot0 = l0_output_row0[3:0];
            assign output_slot1 = l0_output_row1[3:0];
            assign output_slot2 = l0_output_row2[3:0];
        end else begin : g_slot_modulo
            reg [3:0] write_held;
            reg [3:0] reduce_held0;
            reg [3:0] reduce_held1;
            reg [3:0] reduce_held2;
            reg [3:0] reduce_held3;
            reg [3:0] output_held0;
            reg [3:0] output_held1;
            reg [3:0] output_held2;

            always @(posedge clk) begin
                if (reset) begin
                    write_held   <= 4'd0;
                    reduce_held0 <= 4'd0;
                    reduce_held1 <= 4'd0;
                    reduce_held2 <= 4'd0;
                    reduce_held3 <= 4'd0;
                    output_held0 <= 4'd0;
                    output_held1 <= 4'd0;
                    output_held2 <= 4'd0;
                end else if (line_tick) begin
                    write_held   <= row_slot(l0_write_row);
                    reduce_held0 <= row_slot(l0_reduce_row0);
                    reduce_held1 <= row_slot(l0_reduce_row1);
                    reduce_held2 <= row_slot(l0_reduce_row2);
                    reduce_held3 <= row_slot(l0_reduce_row3);
                    output_held0 <= row_slot(l0_output_row0);
                    output_held1 <= row_slot(l0_output_row1);
                    output_held2 <= row_slot(l0_output_row2);
                end
            end

            assign write_slot   = write_held;
            assign reduce_slot0 = reduce_held0;
            assign reduce_slot1 = reduce_held1;
            assign reduce_slot2 = reduce_held2;
            assign reduce_slot3 = reduce_held3;
            assign output_slot0 = output_held0;
            assign output_slot1 = output_held1;
            assign output_slot2 = output_held2;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    // Slot s keeps words 0 to 255 in bank s and words 256 to 319 in bank
    // SLOTS + s/4 at address 64 (s mod 4) + w - 256.
    localparam [4:0] UPPER_BANK = SLOTS[4:0];

    reg [3:0] chosen_slot;

    always @(*) begin
        chosen_slot = 4'd0;
        chosen_slot = chosen_slot | (write_slot   & {4{select_access[0]}});
        chosen_slot = chosen_slot | (reduce_slot0 & {4{select_access[1]}});
        chosen_slot = chosen_slot | (reduce_slot1 & {4{select_access[2]}});
        chosen_slot = chosen_slot | (reduce_slot2 & {4{select_access[3]}});
        chosen_slot = chosen_slot | (reduce_slot3 & {4{select_access[4]}});
        chosen_slot = chosen_slot | (output_slot0 & {4{select_access[5]}});
        chosen_slot = chosen_slot | (output_slot1 & {4{select_access[6]}});
        chosen_slot = chosen_slot | (output_slot2 & {4{select_access[7]}});
    end

    wire       upper_word = select_word[8];
    wire [4:0] bank       = upper_word ? UPPER_BANK + {3'b000, chosen_slot[3:2]} : {1'b0, chosen_slot};
    wire [7:0] address    = upper_word ? {chosen_slot[1:0], select_word[5:0]} : select_word[7:0];

    reg [19:0] request_chip_enable;
    reg        request_write_enable;
    reg [7:0]  request_address;
    reg [6:0]  request_tap;
    reg [8:0]  request_word;

    always @(posedge clk) begin
        if (reset) begin
            request_chip_enable  <= 20'd0;
            request_write_enable <= 1'b0;
            request_address      <= 8'd0;
            request_tap          <= 7'd0;
            request_word         <= 9'd0;
        end else begin
            request_chip_enable  <= (select_valid & ~write_skip) ? (20'd1 << bank) : 20'd0;
            request_write_enable <= select_write & write_ready;
            request_address      <= address;
            request_tap          <= select_valid ? select_access[7:1] : 7'd0;
            request_word         <= select_word;
        end
    end

    // A word waits here from its arrival until its write slot.
    reg write_pending;

    always @(posedge clk) begin
        if (reset || line_tick)
            write_pending <= 1'b0;
        else if (packed_valid)
            write_pending <= 1'b1;
        else if (request_write_enable)
            write_pending <= 1'b0;
    end

    assign write_ready = write_pending | packed_valid;

    // ------------------------------------------------------------------------
    // Channels 1 to 5
    // ------------------------------------------------------------------------

    // The 9 banks of 2 levels fill channels 1 and 2 and one macro of channel 3.
    localparam integer CHANNEL3_MACROS = PYRAMID_LEVELS > 2 ? 4 : 1;
    localparam integer CHANNEL4_MACROS = PYRAMID_LEVELS > 2 ? 4 : 0;
    localparam integer CHANNEL5_MACROS = PYRAMID_LEVELS > 2 ? 4 : 0;

    // An unsplit channel reads through its south port.
    /* verilator lint_off PINCONNECTEMPTY */
    wire [239:0] channel1_read_data;
    wire [239:0] channel2_read_data;
    wire [239:0] channel3_read_data;
    wire [239:0] channel4_read_data;
    wire [239:0] channel5_read_data;

    sram_channel u_channel1 (
        .south_clock        (clk),
        .south_chip_enable  (request_chip_enable[1:0]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_word),
        .south_read_data    (channel1_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[3:2]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );

    sram_channel u_channel2 (
        .south_clock        (clk),
        .south_chip_enable  (request_chip_enable[5:4]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_word),
        .south_read_data    (channel2_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[7:6]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );

    sram_channel #(.MACROS(CHANNEL3_MACROS)) u_channel3 (
        .south_clock        (clk),
        .south_chip_enable  (request_chip_enable[9:8]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_word),
        .south_read_data    (channel3_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[11:10]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );

    sram_channel #(.MACROS(CHANNEL4_MACROS)) u_channel4 (
        .south_clock        (clk),
        .south_chip_enable  (request_chip_enable[13:12]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_word),
        .south_read_data    (channel4_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[15:14]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );

    sram_channel #(.MACROS(CHANNEL5_MACROS)) u_channel5 (
        .south_clock        (clk),
        .south_chip_enable  (request_chip_enable[17:16]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_word),
        .south_read_data    (channel5_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[19:18]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Read bus and taps
    // ------------------------------------------------------------------------

    // Only the channel that was read has a non-zero capture register, so the
    // read bus is the OR of the five.
    reg [239:0] read_bus;

    always @(posedge clk) begin
        read_bus <= channel1_read_data
                  | channel2_read_data
                  | channel3_read_data
                  | channel4_read_data
                  | channel5_read_data;
    end

    reg [6:0] tap_capture;
    reg [6:0] tap_bus;
    reg [6:0] tap_load;

    always @(posedge clk) begin
        if (reset) begin
            tap_capture <= 7'd0;
            tap_bus     <= 7'd0;
            tap_load    <= 7'd0;
        end else begin
            tap_capture <= request_tap;
            tap_bus     <= tap_capture;
            tap_load    <= tap_bus;
        end
    end

    store_read_tap #(.SAMPLE_BITS(20)) u_reduce_tap0 (
        .clock     (clk),
        .load      (tap_load[0]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (reduce_sample_0)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_reduce_tap1 (
        .clock     (clk),
        .load      (tap_load[1]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (reduce_sample_1)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_reduce_tap2 (
        .clock     (clk),
        .load      (tap_load[2]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (reduce_sample_2)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_reduce_tap3 (
        .clock     (clk),
        .load      (tap_load[3]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (reduce_sample_3)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_output_tap0 (
        .clock     (clk),
        .load      (tap_load[4]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (output_sample_0)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_output_tap1 (
        .clock     (clk),
        .load      (tap_load[5]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (output_sample_1)
    );

    store_read_tap #(.SAMPLE_BITS(20)) u_output_tap2 (
        .clock     (clk),
        .load      (tap_load[6]),
        .advance   (1'b1),
        .read_word (read_bus),
        .sample    (output_sample_2)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The write slot is fixed, so the packed words must follow their timing.
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(packed_valid && write_pending && !request_write_enable))
            else $error("%m: word %0d arrived before word %0d was written", packed_index, write_index);
        end

        // A frame that starts right after an abort drops the aborted line's last word.
        if (!reset) begin
            assert (!(line_tick && write_pending && !frame_start))
            else $error("%m: word %0d was not written in its line time", write_index);
        end

        if (!reset) begin
            assert (!(request_write_enable && (request_word != write_index)))
            else $error("%m: word %0d written in the slot of word %0d", write_index, request_word);
        end
    end

    // No row slot is read in the line time in which it is written.
    always @(posedge clk) begin
        if (!reset && line_tick && l0_write_enable) begin
            assert (!(l0_reduce_enable && (row_slot(l0_reduce_row0) == row_slot(l0_write_row)
                    || row_slot(l0_reduce_row1) == row_slot(l0_write_row)
                    || row_slot(l0_reduce_row2) == row_slot(l0_write_row)
                    || row_slot(l0_reduce_row3) == row_slot(l0_write_row))))
            else $error("%m: reduce reads slot %0d while row %0d is written to it", row_slot(l0_write_row), l0_write_row);
            assert (!(l0_output_enable && (row_slot(l0_output_row0) == row_slot(l0_write_row)
                    || row_slot(l0_output_row1) == row_slot(l0_write_row)
                    || row_slot(l0_output_row2) == row_slot(l0_write_row))))
            else $error("%m: output reads slot %0d while row %0d is written to it", row_slot(l0_write_row), l0_write_row);
        end
    end

endmodule
