# changes 9
s/^module datapath_schedule /module datapath_schedule_mutant /
/^      expand2_pair        <= l1_o1_row_odd & ~l1_o2_live_absent;$/d
/^endmodule/i\
  always @(posedge clock) begin\
    if (!line_start) begin\
      expand2_pair <= l1_o1_row_odd & ~l1_o2_live_absent;\
    end\
  end\

