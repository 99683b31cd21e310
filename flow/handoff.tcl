# ----------------------------------------------------------------------------
# handoff.tcl  Netlist, parasitics and timing model
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set views    $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)
set design   debander

if {$corner eq ""} {

  # ----------------------------------------------------------------------------
  # Netlist
  # ----------------------------------------------------------------------------

  read_db $::env(HANDOFF_ODB)
  write_verilog $views/$design.v

} else {

  # ----------------------------------------------------------------------------
  # Libraries of the corner
  # ----------------------------------------------------------------------------

  # Each corner has a session of its own.  With both loaded, a generated
  # clock's latency would mix them and the fast model would carry slow delays.
  set vt_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_db $::env(HANDOFF_ODB)

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # The platform's rules hold one model, so both corners get the same wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef

  # ----------------------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------------------

  # The port delays refer to the built tree, so its latency at every port
  # enters the model.
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
