# changes 4
s/^module line_store_level1 /module line_store_level1_mutant /
s/^                  & (column\[0\] == G1_WRITE_PHASE\[0\]);$/                  ;/
