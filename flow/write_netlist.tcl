# ----------------------------------------------------------------------------
# write_netlist.tcl  A stage database written as a netlist
# ----------------------------------------------------------------------------

# Taps and fill hold no logic and are left out.
read_db $::env(STAGE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
