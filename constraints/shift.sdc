# ----------------------------------------------------------------------------
# shift.sdc  Constraints of the shift mode
# ----------------------------------------------------------------------------

set sdc_mode shift
source constraints/debander.sdc
