# changes 4
s/^module datapath_schedule /module datapath_schedule_mutant /
s/^      expand2_pair        <= l1_o1_row_odd & ~l1_o2_live_absent;$/      expand2_pair        <= l1_o1_row_odd;/
