# ----------------------------------------------------------------------------
# pins.tcl  Derivative's block pins by edge and interface
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] strip_geometry.tcl]
set ::strip::pairs $::env(MACRO_PAIRS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set geometry [strip_geometry [list $core_lx \
  [expr {double([$core yMin]) / $dbu}] $core_ux [expr {double([$core yMax]) / $dbu}]]]
set die_ux [expr {double([$die xMax]) / $dbu}]

# Port names of a bus, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Places the ports in a row centred on x along the south edge
proc place_south_row {names center_x pitch} {
  set x [expr {$center_x - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_side_column {names edge_x center_y pitch} {
  set y [expr {$center_y - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set south_pitch 0.144
set side_pitch  0.384
set band_y [expr {([dict get $geometry band_ly] + [dict get $geometry band_uy]) / 2.0}]
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set width [expr {$core_ux - $core_lx}]

# ----------------------------------------------------------------------------
# Pixel interface (height of the band)
# ----------------------------------------------------------------------------

set pixel_in [concat \
  [bus_bits pix_in_y 10] [bus_bits pix_in_c 10] \
  pix_in_de pix_in_line_start pix_in_frame_start]
place_side_column $pixel_in 0 $band_y $side_pitch

set pixel_out [concat \
  [bus_bits pix_out_y 12] [bus_bits pix_out_c 12] \
  pix_out_de pix_out_line_start pix_out_frame_start]
place_side_column $pixel_out $die_ux $band_y $side_pitch

# ----------------------------------------------------------------------------
# Clock and resets (mid-edge)
# ----------------------------------------------------------------------------

place_south_row {reg_clk_phase rst_n clk s_axi_aresetn} $center_x $south_pitch

# ----------------------------------------------------------------------------
# AXI4-Lite (write channels west of the clock, read channels east)
# ----------------------------------------------------------------------------

set axi_write [concat \
  [bus_bits s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
  [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready]
place_south_row $axi_write [expr {$center_x - $width / 8.0}] $south_pitch

set axi_read [concat \
  [bus_bits s_axi_araddr 12] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready]
place_south_row $axi_read [expr {$center_x + $width / 8.0}] $south_pitch

# ----------------------------------------------------------------------------
# Scan (near the west and east ends)
# ----------------------------------------------------------------------------

place_south_row [concat [bus_bits scan_in 16] scan_mode] \
  [expr {$core_lx + $width / 16.0}] $south_pitch
place_south_row [concat [bus_bits scan_out 16] scan_en] \
  [expr {$core_ux - $width / 16.0}] $south_pitch
