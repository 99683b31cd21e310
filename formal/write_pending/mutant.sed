# changes 4
s/^module line_store_level0 /module line_store_level0_mutant /
s/^        if (reset || line_tick)$/        if (reset || 1'b0)/
