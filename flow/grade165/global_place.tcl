# ----------------------------------------------------------------------------
# global_place.tcl  Scan chains, then spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
