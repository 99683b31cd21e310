# changes 4
s/^module store_schedule /module store_schedule_mutant /
s/^        end else if (column == busy_end) begin$/        end else if (column == busy_end - 13'd1) begin/
