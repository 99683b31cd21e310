# changes 4
s/^module line_store_level2 /module line_store_level2_mutant /
s/^    store_read_tap #(.SAMPLE_BITS(24)) u_o2_read_tap ($/    store_read_tap_mutant #(.SAMPLE_BITS(24)) u_o2_read_tap (/
