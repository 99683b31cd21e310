# ----------------------------------------------------------------------------
# flow.sdc  Constraints of the flow mode
# ----------------------------------------------------------------------------

set sdc_mode flow
source constraints/debander.sdc
