// ----------------------------------------------------------------------------
// store_read_tap.v  Word register and sample shifter of one tap
// ----------------------------------------------------------------------------

module store_read_tap #(
    parameter SAMPLE_BITS = 20
) (
    input  wire                   clock,
    input  wire                   load,
    input  wire                   advance,
    input  wire [239:0]           read_word,
    output wire [SAMPLE_BITS-1:0] sample
);

    // The word shifts down one sample at a time, so sample 0 of the register
    // is the tap output and no wide select is needed.
    reg [239:0] word;

    always @(posedge clock) begin
        if (load)
            word <= read_word;
        else if (advance)
            word <= {{SAMPLE_BITS{1'b0}}, word[239:SAMPLE_BITS]};
    end

    assign sample = word[SAMPLE_BITS-1:0];

endmodule
