# changes 4
s/^module store_schedule /module store_schedule_mutant /
/^        end else if (column == busy_end) begin$/{n;s/^            line_active <= 1'b0;$/            line_active <= 1'b1;/;}
