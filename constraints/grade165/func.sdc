# ----------------------------------------------------------------------------
# func.sdc  Constraints of the func mode, 165 Hz speed grade
# ----------------------------------------------------------------------------

set sdc_mode func
set sdc_grade 165
source constraints/debander.sdc
