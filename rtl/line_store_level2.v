// ----------------------------------------------------------------------------
// line_store_level2.v  Level-2 line store, schedule and read taps
// ----------------------------------------------------------------------------

module line_store_level2 #(
    parameter integer G2_WRITE_PHASE = 10,
    parameter integer O2_WRITE_PHASE = 11,
    parameter integer O2_PHASE_0     = 8,
    parameter integer O2_PHASE_1     = 9,
    parameter integer O2_READ_PHASE  = 10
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

    // Digit sum in base 4, because 4 is 1 modulo 3.
    function [1:0] modulo3;
        input [9:0] row;
        reg   [3:0] first;
        reg   [2:0] second;
        reg   [1:0] third;
        begin
            first   = {2'b00, row[1:0]} + {2'b00, row[3:2]} + {2'b00, row[5:4]} + {2'b00, row[7:6]} + {2'b00, row[9:8]};
            second  = {1'b0, first[1:0]} + {1'b0, first[3:2]};
            third   = second[1:0] + {1'b0, second[2]};
            modulo3 = (third == 2'd3) ? 2'd0 : third;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Sample i of a stream is at c = 4 i + phase. Word w of a tap is read in
    // cycle 40 w + phase - READ_LATENCY. Word w of a write stream is written
    // in cycle 40 w + phase + 37, the first cycle in which it is complete.
    localparam integer PERIOD       = 40;
    localparam integer READ_LATENCY = 4;
    localparam integer WRITE_DELAY  = 37;

    localparam integer OFFSET_G2_WRITE = G2_WRITE_PHASE + WRITE_DELAY;
    localparam integer OFFSET_O2_WRITE = O2_WRITE_PHASE + WRITE_DELAY;
    localparam integer OFFSET_O2_0     = O2_PHASE_0 - READ_LATENCY;
    localparam integer OFFSET_O2_1     = O2_PHASE_1 - READ_LATENCY;
    localparam integer OFFSET_O2_READ  = O2_READ_PHASE - READ_LATENCY;

    localparam [79:0] OFFSETS = {
        OFFSET_O2_READ[15:0],
        OFFSET_O2_1[15:0],
        OFFSET_O2_0[15:0],
        OFFSET_O2_WRITE[15:0],
        OFFSET_G2_WRITE[15:0]
    };

    // Access 0 is the G2 write, 1 the O2 write, 2 and 3 the O2-stage taps
    // and 4 the O2 tap.
    wire [4:0] access_enable = {
        l2_o2_read_enable,
        {2{l2_o2_enable}},
        l2_o2_enable,
        l2_g2_write_enable
    };

    // Only the two write enables pace logic outside the schedule.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  line_enable;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] line_width;
    wire [12:0] column;
    wire        line_active;
    wire        select_valid;
    wire [4:0]  select_access;
    wire [8:0]  select_word;

    store_schedule #(
        .PERIOD   (PERIOD),
        .ACCESSES (5),
        .OFFSETS  (OFFSETS),
        .WRITES   (5'b0_0011)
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

    // The gate is open over the store's own busy window, so the O2 tap also
    // runs in line times in which level 2 produces nothing.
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

    localparam [1:0] O2_SLOT = 2'd3;

    wire [1:0] g2_write_slot_next = modulo3(l2_g2_write_row);
    wire [1:0] o2_slot0_next      = modulo3(l2_o2_row0);
    wire [1:0] o2_slot1_next      = modulo3(l2_o2_row1);

    reg [1:0] g2_write_slot;
    reg [1:0] o2_slot0;
    reg [1:0] o2_slot1;

    always @(posedge clk) begin
        if (reset) begin
            g2_write_slot <= 2'd0;
            o2_slot0      <= 2'd0;
            o2_slot1      <= 2'd0;
        end else if (line_tick) begin
            g2_write_slot <= g2_write_slot_next;
            o2_slot0      <= o2_slot0_next;
            o2_slot1      <= o2_slot1_next;
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    reg [1:0] chosen_slot;

    always @(*) begin
        chosen_slot = 2'd0;
        chosen_slot = chosen_slot | (g2_write_slot & {2{select_access[0]}});
        chosen_slot = chosen_slot | (O2_SLOT       & {2{select_access[1]}});
        chosen_slot = chosen_slot | (o2_slot0      & {2{select_access[2]}});
        chosen_slot = chosen_slot | (o2_slot1      & {2{select_access[3]}});
        chosen_slot = chosen_slot | (O2_SLOT       & {2{select_access[4]}});
    end

    // Linear address 96 slot + word, bank = address / 256.
    wire [8:0] linear = {1'b0, chosen_slot, 6'd0} + {2'b00, chosen_slot, 5'd0} + select_word;

    reg [1:0] request_chip_enable;
    reg       request_write_enable;
    reg       request_write_o2;
    reg [7:0] request_address;
    reg [2:0] request_tap;

    always @(posedge clk) begin
        if (reset) begin
            request_chip_enable  <= 2'd0;
            request_write_enable <= 1'b0;
            request_write_o2     <= 1'b0;
            request_address      <= 8'd0;
            request_tap          <= 3'd0;
        end else begin
            request_chip_enable  <= select_valid ? (2'd1 << linear[8]) : 2'd0;
            request_write_enable <= select_valid & (select_access[0] | select_access[1]);
            request_write_o2     <= select_access[1];
            request_address      <= linear[7:0];
            request_tap          <= select_valid ? select_access[4:2] : 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Write streams
    // ------------------------------------------------------------------------

    // New samples enter at the top, so after ten shifts sample 0 of the word
    // sits in bits 23:0.
    wire g2_shift = line_enable[0]
                  & (column >= G2_WRITE_PHASE[12:0])
                  & (column < {1'b0, line_width} + G2_WRITE_PHASE[12:0])
                  & (column[1:0] == G2_WRITE_PHASE[1:0]);

    wire o2_shift = line_enable[1]
                  & (column >= O2_WRITE_PHASE[12:0])
                  & (column < {1'b0, line_width} + O2_WRITE_PHASE[12:0])
                  & (column[1:0] == O2_WRITE_PHASE[1:0]);

    reg [239:0] g2_word;
    reg [239:0] o2_word;

    always @(posedge store_clock) begin
        if (g2_shift)
            g2_word <= {g2_write_sample, g2_word[239:24]};
        if (o2_shift)
            o2_word <= {o2_write_sample, o2_word[239:24]};
    end

    // ------------------------------------------------------------------------
    // Channel 7, north half
    // ------------------------------------------------------------------------

    assign channel7_clock        = store_clock;
    assign channel7_chip_enable  = request_chip_enable;
    assign channel7_write_enable = request_write_enable;
    assign channel7_address      = request_address;
    assign channel7_write_data   = request_write_o2 ? o2_word : g2_word;

    // ------------------------------------------------------------------------
    // Read bus and taps
    // ------------------------------------------------------------------------

    // This stage keeps the read latency equal to that of the other stores.
    reg [239:0] read_bus;

    always @(posedge store_clock) begin
        read_bus <= channel7_read_data;
    end

    reg [2:0] tap_capture;
    reg [2:0] tap_bus;
    reg [2:0] tap_load;

    always @(posedge clk) begin
        if (reset) begin
            tap_capture <= 3'd0;
            tap_bus     <= 3'd0;
            tap_load    <= 3'd0;
        end else begin
            tap_capture <= request_tap;
            tap_bus     <= tap_capture;
            tap_load    <= tap_bus;
        end
    end

    // A tap moves to its next sample at the end of the fourth cycle of each.
    localparam integer O2_ADVANCE_0    = O2_PHASE_0 + 3;
    localparam integer O2_ADVANCE_1    = O2_PHASE_1 + 3;
    localparam integer O2_READ_ADVANCE = O2_READ_PHASE + 3;

    store_read_tap #(.SAMPLE_BITS(24)) u_o2_tap0 (
        .clock     (store_clock),
        .load      (tap_load[0]),
        .advance   (column[1:0] == O2_ADVANCE_0[1:0]),
        .read_word (read_bus),
        .sample    (o2_sample_0)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_o2_tap1 (
        .clock     (store_clock),
        .load      (tap_load[1]),
        .advance   (column[1:0] == O2_ADVANCE_1[1:0]),
        .read_word (read_bus),
        .sample    (o2_sample_1)
    );

    store_read_tap #(.SAMPLE_BITS(24)) u_o2_read_tap (
        .clock     (store_clock),
        .load      (tap_load[2]),
        .advance   (column[1:0] == O2_READ_ADVANCE[1:0]),
        .read_word (read_bus),
        .sample    (o2_read_sample)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // O2 is replaced in place, so each word must be read before it is written.
    reg [6:0] o2_written;

    always @(posedge clk) begin
        if (reset || line_tick)
            o2_written <= 7'd0;
        else if (select_valid && select_access[1])
            o2_written <= o2_written + 1'b1;
    end

    always @(posedge clk) begin
        if (!reset) begin
            assert (!(select_valid && select_access[4] && ({2'b00, select_word[6:0]} < {2'b00, o2_written})))
            else $error("%m: O2 word %0d read after it was overwritten", select_word);
        end
    end

    // No G2 slot is read in the line time in which it is written.
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(line_tick && l2_g2_write_enable && l2_o2_enable && (o2_slot0_next == g2_write_slot_next || o2_slot1_next == g2_write_slot_next)))
            else $error("%m: O2 stage reads slot %0d while G2 row %0d is written to it", g2_write_slot_next, l2_g2_write_row);
        end
    end

endmodule
