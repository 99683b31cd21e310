# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the M1 rails to the M9 pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# layer                                      width   pitch   offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch  2.70 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch  2.70 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.60 -offset 5.40
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.60 -offset 5.40

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays between these straps break the cut spacing rules of
# V6 and V8, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps land on the macro's M4 supply pins, and M6 straps across the
# macro tie them to the M7 straps above every few microns.  The grid's halo
# is half that of the rows, so that the core straps still reach the last
# rail beside each macro, which had no via up with equal halos.
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo [list [expr {$::env(MACRO_ROWS_HALO_X) / 2}] [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 4.32 -offset 2.16

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
