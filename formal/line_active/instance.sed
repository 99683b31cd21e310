# changes 4
s/^module line_store_level1 /module line_store_level1_mutant /
s/^    store_schedule #($/    store_schedule_mutant #(/
