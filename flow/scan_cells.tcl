# ----------------------------------------------------------------------------
# scan_cells.tcl  Scan twins of the kit's flip-flops
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN have scan twins SDFH and SDFL of the same drive and
# threshold, with the same QN output.  Any other flop has none.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}
