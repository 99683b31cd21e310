# ----------------------------------------------------------------------------
# spare_plan.tcl  Spare cell mix and cluster sites
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. geometry.tcl]

namespace eval spare {
  # Cells of one cluster, in placement order.  RVT throughout, since the
  # spares idle until an ECO and RVT leaks least of the allowed flavors.
  #   kind  master                  count
  variable mix {
    inv     INVx1_ASAP7_75t_R       2
    inv     INVx3_ASAP7_75t_R       1
    buf     BUFx2_ASAP7_75t_R       2
    buf     BUFx4_ASAP7_75t_R       1
    nand    NAND2x1_ASAP7_75t_R     2
    nor     NOR2x1_ASAP7_75t_R      2
    ao      AO21x1_ASAP7_75t_R      1
    ao      AO22x1_ASAP7_75t_R      1
    oa      OA21x2_ASAP7_75t_R      1
    oa      OA22x2_ASAP7_75t_R      1
    xor     XOR2x1_ASAP7_75t_R      1
    dff     DFFHQNx1_ASAP7_75t_R    1
  }
  variable tie_master TIELOx1_ASAP7_75t_R

  # Clusters per region, columns by rows.  A cluster stands at the middle of
  # each cell of the grid, so that no point of a region is farther than half
  # a column plus half a row (Manhattan) from one: 26.9 um in the central
  # channel, 26.4 in the end zones and 21.0 in the pin channels.
  #   region    columns  rows
  variable grid {
    central        20     2
    end_zone        1    10
    channel_half    1     3
  }

  # Registers may lie no farther than this from a cluster's centre (um).
  variable reach 30.0
}

# Returns the planned clusters as {name x y} in um, for the core
# {lx ly ux uy} in um and the macro halo.
proc spare_targets {core halo_x halo_y} {
  variable ::spare::grid

  set geometry [floorplan_geometry $core]
  lassign $core core_lx core_ly core_ux core_uy
  set pairs [dict get $geometry pairs]
  set macro_width [dict get $geometry macro_width]
  set central_ly [dict get $geometry central_ly]
  set central_uy [dict get $geometry central_uy]
  set west_ux [expr {[dict get $pairs 1 west_x] - $halo_x}]
  set east_lx [expr {[dict get $pairs [dict size $pairs] east_x] + $macro_width + $halo_x}]

  # Regions as prefix, lx, ly, ux, uy
  set regions [list \
    [list w $core_lx $core_ly $west_ux $core_uy end_zone] \
    [list e $east_lx $core_ly $core_ux $core_uy end_zone] \
    [list c $west_ux [expr {$central_ly + $halo_y}] $east_lx [expr {$central_uy - $halo_y}] central]]
  dict for {channel pair} $pairs {
    set lx [expr {[dict get $pair channel_lx] + $halo_x}]
    set ux [expr {[dict get $pair channel_ux] - $halo_x}]
    lappend regions [list p${channel}s $lx $core_ly $ux $central_ly channel_half]
    lappend regions [list p${channel}n $lx $central_uy $ux $core_uy channel_half]
  }

  # Names run from west to east, then from south to north.
  set targets {}
  foreach region $regions {
    lassign $region prefix lx ly ux uy kind
    foreach {name columns rows} $grid {
      if {$name eq $kind} break
    }
    set pitch_x [expr {($ux - $lx) / $columns}]
    set pitch_y [expr {($uy - $ly) / $rows}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        incr index
        set name [format "%s%0*d" $prefix [expr {$columns * $rows > 9 ? 2 : 1}] $index]
        lappend targets [list $name \
          [expr {$lx + ($column + 0.5) * $pitch_x}] \
          [expr {$ly + ($row + 0.5) * $pitch_y}]]
      }
    }
  }
  return $targets
}
