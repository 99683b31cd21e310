# ----------------------------------------------------------------------------
# capture.sdc  Constraints of the capture mode
# ----------------------------------------------------------------------------

set sdc_mode capture
source constraints/debander.sdc
