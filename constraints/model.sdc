# ----------------------------------------------------------------------------
# model.sdc  Functional constraints for the timing model, without drivers
# ----------------------------------------------------------------------------

set sdc_mode func
set port_drivers 0
source constraints/debander.sdc
