# ----------------------------------------------------------------------------
# capture.sdc  Constraints of the capture mode, 165 Hz speed grade
# ----------------------------------------------------------------------------

set sdc_mode capture
set sdc_grade 165
source constraints/debander.sdc
