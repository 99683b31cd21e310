# changes 4
s/^module line_store_level0 /module line_store_level0_mutant /
s/^    wire write_skip   = select_write & ~write_ready;$/    wire write_skip   = select_write;/
