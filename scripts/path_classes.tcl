# ----------------------------------------------------------------------------
# path_classes.tcl  Worst setup endpoints of a stage by path class
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set endpoint_count 20
if {[info exists ::env(PATH_CLASS_COUNT)]} {
  set endpoint_count $::env(PATH_CLASS_COUNT)
}

foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set clock_state ideal
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  set clock_state propagated
}
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
puts "path_class: stage [file tail $::env(STAGE_ODB)], SS, $clock_state clocks, $parasitics"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc report_class {name args} {
  global endpoint_count
  set paths [find_timing_paths -path_delay max {*}$args \
               -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "path_class: %-34s no paths" $name]
    return
  }
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts [format "path_class: %-34s worst %8.1f ps  endpoints %6d  failing %6d" \
    $name [get_property [lindex $paths 0] slack] [llength $paths] $failing]
  foreach path [lrange $paths 0 [expr {$endpoint_count - 1}]] {
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "  %8.1f  %s  <-  %s" [get_property $path slack] $endpoint $startpoint]
  }
}

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set staging [get_cells -hierarchical -filter "ref_name =~ SDFL*"]
set flops [all_registers -edge_triggered]

report_class "SRAM read to first flop" -from $macros
report_class "staging flops to SRAM inputs" -to $macros
report_class "write word to staging flops" -to $staging
report_class "pixel input" -from [get_ports pix_in_*]
report_class "pixel output" -to [get_ports {pix_out_* reg_clk_phase}]
report_class "AXI4-Lite inputs" -from [get_ports s_axi_*]
report_class "AXI4-Lite outputs" -to [get_ports s_axi_*]
report_class "clk to reg_clk" -from [get_clocks clk] -to [get_clocks reg_clk]
report_class "reg_clk to clk" -from [get_clocks reg_clk] -to [get_clocks clk]

# Each unit by its instance name, at the endpoint
set units {}
foreach cell $flops {
  set name [get_full_name $cell]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    dict lappend units $unit $cell
  }
}
foreach unit [lsort [dict keys $units]] {
  report_class "unit $unit" -to [dict get $units $unit]
}
