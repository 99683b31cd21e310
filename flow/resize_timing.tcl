# ----------------------------------------------------------------------------
# resize_timing.tcl  Setup repair of the placed cells
# ----------------------------------------------------------------------------

# The stock resize step repairs only slew, load and fanout.  Setup is mended
# here on ideal clocks, ahead of legalization, so that the tree starts from
# a placement that meets the clock.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
report_worst_slack -max
report_tns
