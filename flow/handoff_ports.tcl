# ----------------------------------------------------------------------------
# handoff_ports.tcl  Flat slack of every port under the func budgets
# ----------------------------------------------------------------------------

set corner   $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set work     $::env(HANDOFF_WORK)
package require json

set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog $::env(HANDOFF_NETLIST)
link_design debander
read_spef $::env(HANDOFF_SPEF)
read_sdc $work/budget_$corner.sdc

# ----------------------------------------------------------------------------
# Clock at the clk pin
# ----------------------------------------------------------------------------

# The model's arcs start at the clk pin, so the check gives the model the
# arrival and transition that the port driver gives here: early from the
# capture clock of an input, late from the launch clock of an output.
proc clock_at_pin {key port path_delay} {
  global work corner
  set report $work/check_$corner.json
  report_checks $key [get_ports $port] -path_delay $path_delay -format json > $report
  set channel [open $report]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  set clock_path [dict get [lindex $checks 0] [expr {$key eq "-from" ? "target_clock_path" : "source_clock_path"}]]
  if {[dict get [lindex $clock_path 0] pin] ne "clk"} {
    error "the clock path of $port does not start at the clk port"
  }
  list [expr {[dict get [lindex $clock_path 1] arrival] * 1e12}] \
       [expr {[dict get [lindex $clock_path 0] slew] * 1e12}]
}

set channel [open $work/ports_$corner.txt w]
puts $channel [format "clock_pin late %.3f %.3f early %.3f %.3f" \
  {*}[clock_at_pin -to pix_out_de max] {*}[clock_at_pin -from pix_in_de max]]

# ----------------------------------------------------------------------------
# Latency from the clk pin to the port registers
# ----------------------------------------------------------------------------

# The extraction's own latencies differed from the timer's by up to 9 ps
# at FF, so the model takes these.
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

set clock_pin_late  [lindex [clock_at_pin -to pix_out_de max] 0]
set clock_pin_early [lindex [clock_at_pin -from pix_in_de max] 0]
set latency_file [open $work/latency_flat_$corner.txt w]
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
      lappend early [expr {$time - $clock_pin_early}]
      lappend late [expr {[get_property $pin arrival_max_rise] - $clock_pin_late}]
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

# ----------------------------------------------------------------------------
# Worst setup and hold slack of every port
# ----------------------------------------------------------------------------

proc worst {key port path_delay} {
  set slack -
  foreach path [find_timing_paths $key [get_ports $port] -path_delay $path_delay -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "-" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq "-"} {
    return -
  }
  format %.3f $slack
}

foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port eq "clk"} continue
  set direction [get_property [get_ports $port] direction]
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $channel [format "%-22s %-6s %10s %10s" $port $direction [worst $key $port max] [worst $key $port min]]
}
close $channel
