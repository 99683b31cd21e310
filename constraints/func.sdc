# ----------------------------------------------------------------------------
# func.sdc  Constraints of the func mode
# ----------------------------------------------------------------------------

set sdc_mode func
source constraints/debander.sdc
