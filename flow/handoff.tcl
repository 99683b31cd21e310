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
  write_timing_model -library_name ${design}_$corner $::env(HANDOFF_MODEL)

  # ----------------------------------------------------------------------------
  # Clock latency at the port registers
  # ----------------------------------------------------------------------------

  # Latencies count from the clk pin with no driver, as in the model, and
  # carry the early and late derates.
  proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
        continue
      }
      foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
          lappend found $other
        }
      }
    }
    return $found
  }

  set latency_file [open $::env(HANDOFF_LATENCY) w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq "clk"} continue
    if {[get_property [get_ports $port] direction] eq "input"} {
      set registers [register_clock_pins [get_fanout -from [get_ports $port] -endpoints_only]]
    } else {
      set registers [register_clock_pins [get_fanin -to [get_ports $port] -startpoints_only]]
    }
    set early {}
    set late {}
    foreach pin $registers {
      set time [get_property $pin arrival_min_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend early $time
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $early]} {
      puts $latency_file [format "%-22s %5d %8s %8s" $port 0 - -]
      continue
    }
    puts $latency_file [format "%-22s %5d %8.2f %8.2f" $port [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  close $latency_file

  # The extraction keeps only the clk registers' arcs of an output that
  # both clocks launch, so the reg_clk arcs come from a second model.
  set_false_path -from [get_clocks clk]
  write_timing_model -library_name ${design}_$corner $::env(HANDOFF_MODEL_REG_CLK)
}
