# changes 4
s/^module raster_timing /module raster_timing_mutant /
s/plan_due <= timed && !next_line_tick && column == due_column;/plan_due <= !timed \&\& !next_line_tick \&\& column == due_column;/
