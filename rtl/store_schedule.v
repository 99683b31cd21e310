// ----------------------------------------------------------------------------
// store_schedule.v  Column counter and fixed access schedule of a store
// ----------------------------------------------------------------------------

module store_schedule #(
    parameter                   PERIOD   = 12,
    parameter                   ACCESSES = 8,
    parameter [16*ACCESSES-1:0] OFFSETS  = {16*ACCESSES{1'b0}},
    parameter [ACCESSES-1:0]    WRITES   = {ACCESSES{1'b0}},
    parameter [ACCESSES-1:0]    PACED    = {ACCESSES{1'b0}}
) (
    input  wire                clock,
    input  wire                reset,
    input  wire                line_tick,
    input  wire [11:0]         frame_width,
    input  wire [ACCESSES-1:0] access_enable,

    output reg  [ACCESSES-1:0] line_enable,
    output reg  [11:0]         line_width,
    output reg  [12:0]         column,
    output reg                 line_active,

    output reg                 select_valid,
    output reg  [ACCESSES-1:0] select_access,
    output reg  [8:0]          select_word
);

    // Word w of access k is made in cycle c = PERIOD w + OFFSET k. A read
    // needs its tap until OFFSET + 3 clocks past the row end, and a write its
    // macro clock until OFFSET + 1 - PERIOD past it.
    function integer last_tail;
        input [16*ACCESSES-1:0] offsets;
        integer access;
        integer offset;
        integer tail;
        begin
            last_tail = 0;
            for (access = 0; access < ACCESSES; access = access + 1) begin
                offset = {16'd0, offsets[16*access +: 16]};
                tail   = WRITES[access] ? offset - PERIOD : offset + 2;
                if (tail > last_tail)
                    last_tail = tail;
            end
        end
    endfunction

    localparam integer TAIL_CLOCKS = last_tail(OFFSETS);
    localparam integer FIRST       = 3 % PERIOD;
    localparam [12:0]  TAIL        = TAIL_CLOCKS[12:0];
    localparam [5:0]   FIRST_SLOT  = FIRST[5:0];

    // ------------------------------------------------------------------------
    // Line control
    // ------------------------------------------------------------------------

    // The plan fields are taken in the line-tick cycle, which is the first
    // cycle in which they hold.
    wire [12:0] busy_end = {1'b0, line_width} + TAIL;

    always @(posedge clock) begin
        if (reset) begin
            line_active <= 1'b0;
            line_enable <= {ACCESSES{1'b0}};
            line_width  <= 12'd0;
        end else if (line_tick) begin
            line_active <= |access_enable;
            line_enable <= access_enable;
            line_width  <= frame_width;
        end else if (column == busy_end) begin
            line_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // column is c. The target counters run two cycles ahead, because the
    // access chosen in cycle c is made in cycle c + 2.
    reg [13:0] target_column;
    reg [5:0]  target_slot;
    reg [8:0]  target_period;

    always @(posedge clock) begin
        if (reset) begin
            column        <= 13'd0;
            target_column <= 14'd0;
            target_slot   <= 6'd0;
            target_period <= 9'd0;
        end else if (line_tick) begin
            column        <= 13'd1;
            target_column <= 14'd3;
            target_slot   <= FIRST_SLOT;
            target_period <= 9'd0;
        end else begin
            column        <= column + 1'b1;
            target_column <= target_column + 1'b1;
            if (target_slot == PERIOD - 1) begin
                target_slot   <= 6'd0;
                target_period <= target_period + 1'b1;
            end else begin
                target_slot <= target_slot + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Access selection
    // ------------------------------------------------------------------------

    wire [ACCESSES-1:0] wanted;
    wire [8:0]          access_word [0:ACCESSES-1];

    genvar access;
    generate
        for (access = 0; access < ACCESSES; access = access + 1) begin : g_access
            localparam integer OFFSET   = {16'd0, OFFSETS[16*access +: 16]};
            localparam integer SLOT_OF  = OFFSET % PERIOD;
            localparam integer WORD_OF  = OFFSET / PERIOD;
            localparam [5:0]   SLOT     = SLOT_OF[5:0];
            localparam [8:0]   QUOTIENT = WORD_OF[8:0];
            localparam [13:0]  START    = OFFSET[13:0];

            wire       started = target_column >= START;
            wire [8:0] word    = target_period - QUOTIENT;

            // The first access can be chosen in cycle 1 and made in cycle 3.
            if (OFFSET < 3) begin : g_early
                $error("store_schedule: access %0d at offset %0d comes before cycle 3", access, OFFSET);
            end

            // A paced access takes every slot of its line from its start,
            // because its row may be longer than the width known so far.
            if (PACED[access]) begin : g_paced
                assign wanted[access] = ~line_tick & line_enable[access] & (target_slot == SLOT) & started;
            end else begin : g_bounded
                wire in_row = target_column < {2'b00, line_width} + START;
                assign wanted[access] = ~line_tick & line_active & line_enable[access] & (target_slot == SLOT) & started & in_row;
            end

            assign access_word[access] = word;
        end
    endgenerate

    wire [ACCESSES-1:0] chosen = wanted & (~wanted + 1'b1);

    reg [8:0] chosen_word;
    integer   index;

    always @(*) begin
        chosen_word = 9'd0;
        for (index = 0; index < ACCESSES; index = index + 1)
            chosen_word = chosen_word | (access_word[index] & {9{chosen[index]}});
    end

    always @(posedge clock) begin
        if (reset) begin
            select_valid  <= 1'b0;
            select_access <= {ACCESSES{1'b0}};
            select_word   <= 9'd0;
        end else begin
            select_valid  <= |wanted;
            select_access <= chosen;
            select_word   <= chosen_word;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Two accesses in one slot mean an illegal set of phases.
    always @(posedge clock) begin
        if (!reset) begin
            assert ((wanted & (wanted - 1'b1)) == 0)
            else $error("%m: accesses %b fall in one cycle", wanted);
        end
    end

endmodule
