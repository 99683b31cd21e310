# changes 4
s/^module line_store_level1 /module line_store_level1_mutant /
s/^    wire g1_shift = line_enable\[0\]$/    wire g1_shift = 1'b1/
