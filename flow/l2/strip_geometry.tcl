# ----------------------------------------------------------------------------
# strip_geometry.tcl  Macro row, pin channels and logic band of the strip
# ----------------------------------------------------------------------------

namespace eval strip {
  variable pairs      6
  variable pair_gap   2.16
  variable end_margin 1.08
}

# Returns a dict of the strip geometry for the core {lx ly ux uy} in um.
proc strip_geometry {core} {
  variable ::strip::pairs
  variable ::strip::pair_gap
  variable ::strip::end_margin

  lassign $core core_lx core_ly core_ux core_uy
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster fakeram7_256x256]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set site_width 0.054

  # The pin channels share what the macros, gaps and end margins leave.
  set core_width [expr {$core_ux - $core_lx}]
  set free [expr {$core_width - 2 * $pairs * $macro_width - ($pairs - 1) * $pair_gap - 2 * $end_margin}]
  set channel [expr {floor($free / $pairs / $site_width) * $site_width}]
  set end_zone [expr {($core_width - 2 * $pairs * $macro_width - ($pairs - 1) * $pair_gap - $pairs * $channel) / 2.0}]

  # Pair k (1 to 6) from west to east
  set pair_list {}
  set pair_width [expr {2 * $macro_width + $channel}]
  for {set k 1} {$k <= $pairs} {incr k} {
    set west [expr {$core_lx + $end_zone + ($k - 1) * ($pair_width + $pair_gap)}]
    set channel_lx [expr {$west + $macro_width}]
    set channel_ux [expr {$channel_lx + $channel}]
    dict set pair_list $k [dict create \
      west_x $west \
      east_x $channel_ux \
      channel_lx $channel_lx \
      channel_ux $channel_ux \
      channel_x [expr {($channel_lx + $channel_ux) / 2.0}]]
  }

  set row_y [expr {$core_uy - $macro_height}]
  return [dict create \
    macro_width $macro_width \
    macro_height $macro_height \
    channel $channel \
    gap $pair_gap \
    end_zone $end_zone \
    row_y $row_y \
    band_ly $core_ly \
    band_uy $row_y \
    pairs $pair_list]
}
