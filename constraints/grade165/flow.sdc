# ----------------------------------------------------------------------------
# flow.sdc  Constraints of the flow mode, 165 Hz speed grade
# ----------------------------------------------------------------------------

set sdc_mode flow
set sdc_grade 165
source constraints/debander.sdc
