# ----------------------------------------------------------------------------
# geometry.tcl  Macro columns, pin channels and end zones
# ----------------------------------------------------------------------------

namespace eval floorplan {
  # Signals that cross one pin channel: the read words of one half (240), the
  # write word fanned to four macros (240) and the address and controls (40).
  variable channel_signals 520

  # Vertical routing layers in a channel and the share of their tracks that
  # signals may take beside straps, pin access and blockages.
  variable channel_layers      {M3 M5 M7}
  variable channel_track_share 0.5

  variable macro_pairs 7
  variable pair_gap    2.0
}

# Returns a dict of the macro row geometry for the core {lx ly ux uy} in um.
proc floorplan_geometry {core} {
  variable ::floorplan::channel_signals
  variable ::floorplan::channel_layers
  variable ::floorplan::channel_track_share
  variable ::floorplan::macro_pairs
  variable ::floorplan::pair_gap

  lassign $core core_lx core_ly core_ux core_uy
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  set master [[ord::get_db] findMaster fakeram7_256x256]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set site_width 0.054

  # Channel width from routing demand
  set tracks_per_um 0.0
  foreach name $channel_layers {
    set layer [$tech findLayer $name]
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
  }
  set channel_min [expr {$channel_signals / ($tracks_per_um * $channel_track_share)}]
  set channel [expr {ceil($channel_min / $site_width) * $site_width}]

  # End zones take what is left of the core width
  set core_width [expr {$core_ux - $core_lx}]
  set pair_width [expr {2 * $macro_width + $channel}]
  set rows_width [expr {$macro_pairs * $pair_width + ($macro_pairs - 1) * $pair_gap}]
  set end_zone [expr {($core_width - $rows_width) / 2.0}]
  if {$end_zone < $channel} {
    error "floorplan_geometry: end zones of [format %.2f $end_zone] um are narrower than a channel"
  }

  # Pair k (1 to 7) from west to east
  set pairs {}
  for {set k 1} {$k <= $macro_pairs} {incr k} {
    set west [expr {$core_lx + $end_zone + ($k - 1) * ($pair_width + $pair_gap)}]
    set channel_lx [expr {$west + $macro_width}]
    set channel_ux [expr {$channel_lx + $channel}]
    dict set pairs $k [dict create \
      west_x $west \
      east_x $channel_ux \
      channel_lx $channel_lx \
      channel_ux $channel_ux \
      channel_x [expr {($channel_lx + $channel_ux) / 2.0}]]
  }

  return [dict create \
    macro_width $macro_width \
    macro_height $macro_height \
    channel $channel \
    channel_min $channel_min \
    gap $pair_gap \
    end_zone $end_zone \
    south_y $core_ly \
    north_y [expr {$core_uy - $macro_height}] \
    central_ly [expr {$core_ly + $macro_height}] \
    central_uy [expr {$core_uy - $macro_height}] \
    pairs $pairs]
}
