# ----------------------------------------------------------------------------
# shift.sdc  Constraints of the shift mode, 165 Hz speed grade
# ----------------------------------------------------------------------------

set sdc_mode shift
set sdc_grade 165
source constraints/debander.sdc
