# changes 9
s/^module store_read_tap /module store_read_tap_mutant /
s/^    reg \[239:0\] word;$/    reg [239:0] word;\
    wire [239:0] seen = word ^ (240'd1 << 2);/
s/^            word <= {{SAMPLE_BITS{1'b0}}, word\[239:SAMPLE_BITS\]};$/            word <= {{SAMPLE_BITS{1'b0}}, seen[239:SAMPLE_BITS]};\
        else\
            word <= seen;/
s/^    assign sample = word\[SAMPLE_BITS-1:0\];$/    assign sample = seen[SAMPLE_BITS-1:0];/
