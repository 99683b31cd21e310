// ----------------------------------------------------------------------------
// line_store_level1.v  Level-1 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level1 #(
    parameter integer PYRAMID_LEVELS = 3,
    parameter integer G1_WRITE_PHASE = 13,
    parameter integer S1_WRITE_PHASE = 14,
    parameter integer REDUCE_PHASE_0 = 8,
    parameter integer REDUCE_PHASE_1 = 9,
    parameter integer REDUCE_PHASE_2 = 10,
    parameter integer REDUCE_PHASE_3 = 11,
    parameter integer O1_PHASE_0     = 12,
    parameter integer O1_PHASE_1     = 13,
    parameter integer O1_PHASE_2     = 14,
    parameter integer S1_READ_PHASE  = 15
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         line_tick,
    input  wire [11:0]  frame_width,

    input  wire         l1_g1_write_enable,
    input  wire [10:0]  l1_g1_write_row,
    input  wire         l1_reduce_enable,
    input  wire [10:0]  l1_reduce_row0,
    input  wire [10:0]  l1_reduce_row1,
    input  wire [10:0]  l1_reduce_row2,
    input  wire [10:0]  l1_reduce_row3,
    input  wire         l1_o1_enable,
    input  wire [10:0]  l1_o1_row0,
    input  wire [10:0]  l1_o1_row1,
    input  wire [10:0]  l1_o1_row2,
    input  wire         l1_s1_read_enable,

    input  wire [23:0]  g1_write_sample,
    input  wire [23:0]  s1_write_sample,

    output wire [23:0]  reduce_sample_0,
    output wire [23:0]  reduce_sample_1,
    output wire [23:0]  reduce_sample_2,
    output wire [23:0]  reduce_sample_3,
    output wire [23:0]  o1_sample_0,
    output wire [23:0]  o1_sample_1,
    output wire [23:0]  o1_sample_2,
    output wire [23:0]  s1_sample,

    output wire         channel7_clock,
    output wire [1:0]   channel7_chip_enable,
    output wire         channel7_write_enable,
    output wire [7:0]   channel7_address,
    output wire [239:0] channel7_write_data,
    input  wire [239:0] channel7_read_data
);

    // Digit sum in base 8, because 8 is 1 modulo 7.
    function [2:0] modulo7;
        input [10:0] row;
        reg   [4:0]  first;
        reg   [3:0]  second;
        reg   [2:0]  third;
        begin
            first   = {2'b00, row[2:0]} + {2'b00, row[5:3]} + {2'b00, row[8:6]} + {3'b000, row[10:9]};
            second  = {1'b0, first[2:0]} + {2'b00, first[4:3]};
            third   = second[2:0] + {2'b00, second[3]};
            modulo7 = (third == 3'd7) ? 3'd0 : third;
        end
    endfunction

    // Digit sum in base 4, because 4 is 1 modulo 3.
    function [1:0] modulo3;
        input [10:0] row;
        reg   [4:0]  first;
        reg   [3:0]  second;
        reg   [2:0]  third;
        begin
            first   = {3'b000, row[1:0]} + {3'b000, row[3:2]} + {3'b000, row[5:4]} + {3'b000, row[7:6]}
                    + {3'b000, row[9:8]} + {4'b0000, row[10]};
            second  = {2'b00, first[1:0]} + {2'b00, first[3:2]} + {3'b000, first[4]};
            third   = {1'b0, second[1:0]} + {1'b0, second[3:2]};
            modulo3 = (third >= 3'd3) ? third[1:0] - 2'd3 : third[1:0];
        end
    endfunction

    // 7 G1 rows are held at 3 levels and 3 at 2 levels, where the O1 stage
    // also reads the G1 row that is written in the same line time.
    localparam integer G1_SLOTS = PYRAMID_LEVELS > 2 ? 7 : 3;

    function [2:0] row_slot;
        input [10:0] row;
        begin
            row_slot = (G1_SLOTS == 7) ? modulo7(row) : {1'b0, modulo3(row)};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Sample i of a stream is at c = 2 i + phase. Word w of a tap is read in
    // cycle 20 w + phase - READ_LATENCY. Word w of a write stream is written
    // in cycle 20 w + phase + 19, the first cycle in which it is complete.
    localparam integer PERIOD       = 20;
    localparam integer READ_LATENCY = 4;
    localparam integer WRITE_DELAY  = 19;

    localparam integer OFFSET_G1_WRITE = G1_WRITE_PHASE + WRITE_DELAY;
    localparam integer OFFSET_S1_WRITE = S1_WRITE_PHASE + WRITE_DELAY;
    localparam integer OFFSET_REDUCE_0 = REDUCE_PHASE_0 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_1 = REDUCE_PHASE_1 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_2 = REDUCE_PHASE_2 - READ_LATENCY;
    localparam integer OFFSET_REDUCE_3 = REDUCE_PHASE_3 - READ_LATENCY;
    localparam integer OFFSET_O1_0     = O1_PHASE_0 - READ_LATENCY;
    localparam integer OFFSET_O1_1     = O1_PHASE_1 - READ_LATENCY;
    localparam integer OFFSET_O1_2     = O1_PHASE_2 - READ_LATENCY;
    localparam integer OFFSET_S1_READ  = S1_READ_PHASE - READ_LATENCY;

    localparam [159:0] OFFSETS = {
        OFFSET_S1_READ[15:0],
        OFFSET_O1_2[15:0],
        OFFSET_O1_1[15:0],
        OFFSET_O1_0[15:0],
        OFFSET_REDUCE_3[15:0],
        OFFSET_REDUCE_2[15:0],
        OFFSET_REDUCE_1[15:0],
        OFFSET_REDUCE_0[15:0],
        OFFSET_S1_WRITE[15:0],
        OFFSET_G1_WRITE[15:0]
    };

    // Access 0 is the G1 write, 1 the S1 write, 2 to 5 the reduce taps,
    // 6 to 8 the O1 taps and 9 the S1 tap. S1 row j is made with O1 row j.
    wire [9:0] access_enable = {
        l1_s1_read_enable,
        {3{l1_o1_enable}},
        {4{l1_reduce_enable}},
        l1_o1_enable,
        l1_g1_write_enable
    };

    // Only the two write enables pace logic outside the schedule.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  line_enable;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] line_width;
    wire [12:0] column;
    wire        line_active;
    wire        select_valid;
    wire [9:0]  select_access;
    wire [8:0]  select_word;

    store_schedule #(
        .PERIOD   (PERIOD),
        .ACCESSES (10),
        .OFFSETS  (OFFSETS),
        .WRITES   (10'b00_0000_0011)
    ) u_schedule (
        .clock         (clk),
        .reset         (reset),
        .line_tick     (line_tick),
        .frame_width   (frame_width),
        .access_enable (access_enable),
        .line_enable   (line_enable),
        .line_width    (line_width),
        .column        (column),
        .line_active   (line_active),
        .select_valid  (select_valid),
        .select_access (select_access),
        .select_word   (select_word)
    );

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The gate is open over the store's own busy window, so the S1 tap also
    // runs in line times in which level 1 produces nothing.
    wire store_clock;

    clock_gate u_clock_gate (
        .clock       (clk),
        .enable      (line_active),
        .test_enable (scan_en),
        .gated_clock (store_clock)
    );

    // ------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------

    localparam [2:0] S1_SLOT = G1_SLOTS[2:0];

    wire [2:0] g1_write_slot_next = row_slot(l1_g1_write_row);
    wire [2:0] reduce_slot0_next  = row_slot(l1_reduce_row0);
    wire [2:0] reduce_slot1_next  = row_slot(l1_reduce_row1);
    wire [2:0] reduce_slot2_next  = row_slot(l1_reduce_row2);
    wire [2:0] reduce_slot3_next  = row_slot(l1_reduce_row3);
    wire [2:0] o1_slot0_next      = row_slot(l1_o1_row0);
    wire [2:0] o1_slot1_next      = row_slot(l1_o1_row1);
    wire [2:0] o1_slot2_next      = row_slot(l1_o1_row2);

    reg [2:0] g1_write_slot;
    reg [2:0] reduce_slot0;
    reg [2:0] reduce_slot1;
    reg [2:0] reduce_slot2;
    reg [2:0] reduce_slot3;
    reg [2:0] o1_slot0;
    reg [2:0] o1_slot1;
    reg [2:0] o1_slot2;

    always @(posedge clk) begin
        if (reset) begin
            g1_write_slot <= 3'd0;
            reduce_slot0  <= 3'd0;
            reduce_slot1  <= 3'd0;
            reduce_slot2  <= 3'd0;
            reduce_slot3  <= 3'd0;
            o1_slot0      <= 3'd0;
            o1_slot1      <= 3'd0;
            o1_slot2      <= 3'd0;
        end else if (line_tick) begin
            g1_write_slot <= g1_write_slot_next;
            reduce_slot0  <= reduce_slot0_next;
            reduce_slot1  <= reduce_slot1_next;
            reduce_slot2  <= reduce_slot2_next;
            reduce_slot3  <= reduce_slot3_next;
            o1_slot0      <= o1_slot0_next;
            o1_slot1      <= o1_slot1_next;
            o1_slot2      <= o1_slot2_next;
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    reg [2:0] chosen_slot;

    always @(*) begin
        chosen_slot = 3'd0;
        chosen_slot = chosen_slot | (g1_write_slot & {3{select_access[0]}});
        chosen_slot = chosen_slot | (S1_SLOT       & {3{select_access[1]}});
        chosen_slot = chosen_slot | (reduce_slot0  & {3{select_access[2]}});
        chosen_slot = chosen_slot | (reduce_slot1  & {3{select_access[3]}});
        chosen_slot = chosen_slot | (reduce_slot2  & {3{select_access[4]}});
        chosen_slot = chosen_slot | (reduce_slot3  & {3{select_access[5]}});
        chosen_slot = chosen_slot | (o1_slot0      & {3{select_access[6]}});
        chosen_slot = chosen_slot | (o1_slot1      & {3{select_access[7]}});
        chosen_slot = chosen_slot | (o1_slot2      & {3{select_access[8]}});
        chosen_slot = chosen_slot | (S1_SLOT       & {3{select_access[9]}});
    end

    // Linear address 192 slot + word, bank = address / 256. The 4 slots of
    // 2 levels fill 3 banks.
    wire [10:0] linear = {1'b0, chosen_slot, 7'd0} + {2'b00, chosen_slot, 6'd0} + {2'b00, select_word};

    reg [5:0] request_chip_enable;
    reg       request_write_enable;
    reg       request_write_s1;
    reg [7:0] request_address;
    reg [7:0] request_tap;

    always @(posedge clk) begin
        if (reset) begin
            request_chip_enable  <= 6'd0;
            request_write_enable <= 1'b0;
            request_write_s1     <= 1'b0;
            request_address      <= 8'd0;
            request_tap          <= 8'd0;
        end else begin
            request_chip_enable  <= select_valid ? (6'd1 << linear[10:8]) : 6'd0;
            request_write_enable <= select_valid & (select_access[0] | select_access[1]);
            request_write_s1     <= select_access[1];
            request_address      <= linear[7:0];
            request_tap          <= select_valid ? select_access[9:2] : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Write streams
    // ------------------------------------------------------------------------

    // New samples enter at the top, so after ten shifts sample 0 of the word
    // sits in bits 23:0.
    wire g1_shift = line_enable[0]
                  & (column >= G1_WRITE_PHASE[12:0])
                  & (column < {1'b0, line_width} + G1_WRITE_PHASE[12:0])
                  & (column[0] == G1_WRITE_PHASE[0]);

    wire s1_shift = line_enable[1]
                  & (column >= S1_WRITE_PHASE[12:0])
                  & (column < {1'b0, line_width} + S1_WRITE_PHASE[12:0])
                  & (column[0] == S1_WRITE_PHASE[0]);

    reg [239:0] g1_word;
    reg [239:0] s1_word;

    always @(posedge store_clock) begin
        if (g1_shift)
            g1_word <= {g1_write_sample, g1_word[239:24]};
        if (s1_shift)
            s1_word <= {s1_write_sample, s1_word[239:24]};
    end

    wire [239:0] write_data = request_write_s1 ? s1_word : g1_word;

    // ------------------------------------------------------------------------
    // Channels 6 and 7
    // ------------------------------------------------------------------------

    localparam integer CHANNEL6_MACROS = PYRAMID_LEVELS > 2 ? 4 : 3;

    wire [239:0] channel6_read_data;

    // An unsplit channel reads through its south port.
    /* verilator lint_off PINCONNECTEMPTY */
    sram_channel #(.MACROS(CHANNEL6_MACROS)) u_channel6 (
        .south_clock        (store_clock),
        .south_chip_enable  (request_chip_enable[1:0]),
        .south_write_enable (request_write_enable),
        .south_address      (request_address),
        .south_write_data   (write_data),
        .south_read_data    (channel6_read_data),
        .north_clock        (1'b0),
        .north_chip_enable  (request_chip_enable[3:2]),
        .north_write_enable (1'b0),
        .north_address      (8'd0),
        .north_write_data   (240'd0),
        .north_read_data    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign channel7_clock        = store_clock;
    assign channel7_chip_enable  = request_chip_enable[5:4];
    assign channel7_write_enable = request_write_enable;
    assign channel7_address      = request_address;
    assign channel7_write_data   = write_data;

    // ------------------------------------------------------------------------
    // Read bus and taps
    // ------------------------------------------------------------------------

    reg [239:0] read_bus;

    always @(posedge store_clock) begin
        read_bus <= channel6_read_data | channel7_read_data;
    end

    reg [7:0] tap_capture;
    reg [7:0] tap_bus;
    reg [7:0] tap_load;

    always @(posedge clk) begin
        if (reset) begin
            tap_capture <= 8'd0;
            tap_bus     <= 8'd0;
            tap_load    <= 8'd0;
        end else begin
            tap_capture <= request_tap;
            tap_bus     <= tap_capture;
            tap_load    <= tap_bus;
        end
    end

    // A tap moves to its next sample at the end of the second cycle of each.
    store_read_tap #(.SAMPLE_BITS(24)) u_reduce_tap0 (
        .clock     (store_clock),
        .load      (tap_load[0]),
        .advance   (column[0] != REDUCE_PHASE_0[0]),
        .read_word (read_bus),
        .sample    (reduce_sample_0)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_reduce_tap1 (
        .clock     (store_clock),
        .load      (tap_load[1]),
        .advance   (column[0] != REDUCE_PHASE_1[0]),
        .read_word (read_bus),
        .sample    (reduce_sample_1)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_reduce_tap2 (
        .clock     (store_clock),
        .load      (tap_load[2]),
        .advance   (column[0] != REDUCE_PHASE_2[0]),
        .read_word (read_bus),
        .sample    (reduce_sample_2)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_reduce_tap3 (
        .clock     (store_clock),
        .load      (tap_load[3]),
        .advance   (column[0] != REDUCE_PHASE_3[0]),
        .read_word (read_bus),
        .sample    (reduce_sample_3)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_o1_tap0 (
        .clock     (store_clock),
        .load      (tap_load[4]),
        .advance   (column[0] != O1_PHASE_0[0]),
        .read_word (read_bus),
        .sample    (o1_sample_0)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_o1_tap1 (
        .clock     (store_clock),
        .load      (tap_load[5]),
        .advance   (column[0] != O1_PHASE_1[0]),
        .read_word (read_bus),
        .sample    (o1_sample_1)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_o1_tap2 (
        .clock     (store_clock),
        .load      (tap_load[6]),
        .advance   (column[0] != O1_PHASE_2[0]),
        .read_word (read_bus),
        .sample    (o1_sample_2)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_s1_tap (
        .clock     (store_clock),
        .load      (tap_load[7]),
        .advance   (column[0] != S1_READ_PHASE[0]),
        .read_word (read_bus),
        .sample    (s1_sample)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // S1 is replaced in place, so each word must be read before it is written.
    reg [7:0] s1_written;

    always @(posedge clk) begin
        if (reset || line_tick)
            s1_written <= 8'd0;
        else if (select_valid && select_access[1])
            s1_written <= s1_written + 1'b1;
    end

    always @(posedge clk) begin
        if (!reset) begin
            assert (!(select_valid && select_access[9] && ({1'b0, select_word[7:0]} < {1'b0, s1_written})))
            else $error("%m: S1 word %0d read after it was overwritten", select_word);
        end
    end

    // No G1 slot is read in the line time in which it is written.
    always @(posedge clk) begin
        if (!reset && line_tick && l1_g1_write_enable) begin
            assert (!(l1_reduce_enable && (reduce_slot0_next == g1_write_slot_next
                    || reduce_slot1_next == g1_write_slot_next
                    || reduce_slot2_next == g1_write_slot_next
                    || reduce_slot3_next == g1_write_slot_next)))
            else $error("%m: reduce reads slot %0d while G1 row %0d is written to it", g1_write_slot_next, l1_g1_write_row);
            assert (!(l1_o1_enable && (o1_slot0_next == g1_write_slot_next
                    || o1_slot1_next == g1_write_slot_next
                    || (G1_SLOTS == 7 && o1_slot2_next == g1_write_slot_next))))
            else $error("%m: O1 stage reads slot %0d while G1 row %0d is written to it", g1_write_slot_next, l1_g1_write_row);
        end
    end

    // At 2 levels O1 tap 2 reads each word of the new G1 row after its write.
    generate
        if (G1_SLOTS != 7 && OFFSET_O1_2 <= OFFSET_G1_WRITE) begin : g_early_o1
            $error("line_store_level1: O1 tap 2 at offset %0d reads before the G1 write at %0d", OFFSET_O1_2, OFFSET_G1_WRITE);
        end
    endgenerate

endmodule
