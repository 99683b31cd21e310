# ----------------------------------------------------------------------------
# worst_paths.tcl  Worst setup and hold paths by kind
# ----------------------------------------------------------------------------

foreach name {PATHS_DEF PATHS_CORNER PATHS_MODE PATHS_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner   $::env(PATHS_CORNER)
set mode     $::env(PATHS_MODE)
set platform $::env(PLATFORM_DIR)
foreach path [list $::env(PATHS_DEF) $::env(PATHS_SPEF)] {
  if {![file isfile $path]} {
    puts "FAIL  no file $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------------

set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Early and late delays on one path need on-chip variation analysis, which
# also removes the common clock path's pessimism.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc section {title} {
  puts ""
  puts "==== $title"
}

set fields {-fields {fanout cap slew} -digits 1}
set macro_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] \
                     -filter "direction == output"]

# ----------------------------------------------------------------------------
# Paths of the mode
# ----------------------------------------------------------------------------

# OpenSTA passes no clock through a clock gate whose enable is held at 1, so
# reg_clk is not timed here in the test modes, whose worst paths come from
# the sign-off reports instead.
if {$mode ne "func"} {
  puts "FAIL  mode $mode: only func is reported here"
  exit 1
}
set ::clock_tree_built 1
set sdc_dir constraints
if {[info exists ::env(PATHS_SDC_DIR)]} {
  set sdc_dir $::env(PATHS_SDC_DIR)
}
source $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

if {$corner eq "slow" && $mode eq "func"} {
  section "$mode $vt_corner setup, five worst endpoints"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 {*}$fields

  section "$mode $vt_corner setup, SRAM output to flop"
  report_checks -path_delay max -through $macro_outputs {*}$fields

  section "$mode $vt_corner setup, reg_clk to clk"
  report_checks -path_delay max -from [get_clocks reg_clk] -to [get_clocks clk] {*}$fields

  section "$mode $vt_corner setup, clk to reg_clk"
  report_checks -path_delay max -from [get_clocks clk] -to [get_clocks reg_clk] {*}$fields

  section "$mode $vt_corner setup, from the raster timing"
  report_checks -path_delay max -from [get_cells u_raster_timing.*] {*}$fields
}

if {$corner eq "fast"} {
  section "$mode $vt_corner hold, worst endpoint"
  report_checks -path_delay min {*}$fields

  section "$mode $vt_corner hold, SRAM output to flop"
  report_checks -path_delay min -through $macro_outputs {*}$fields

  section "$mode $vt_corner hold, reg_clk to clk"
  report_checks -path_delay min -from [get_clocks reg_clk] -to [get_clocks clk] {*}$fields

  section "$mode $vt_corner hold, clk to reg_clk"
  report_checks -path_delay min -from [get_clocks clk] -to [get_clocks reg_clk] {*}$fields
}
# Paths through the cells that an ECO added, given by a name pattern
if {[info exists ::env(PATHS_ECO_CELLS)] && $::env(PATHS_ECO_CELLS) ne ""} {
  set eco_cells [get_cells $::env(PATHS_ECO_CELLS)]
  if {[llength $eco_cells] == 0} {
    puts "FAIL  no cell matches $::env(PATHS_ECO_CELLS)"
    exit 1
  }
  set eco_outputs [get_pins -of_objects $eco_cells -filter "direction == output"]
  set eco_inputs [get_pins -of_objects $eco_cells -filter "direction == input"]
  set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]

  section "$mode $vt_corner $check through the ECO's cells, five worst endpoints"
  report_checks -path_delay $path_delay -through $eco_outputs -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay $path_delay -through $eco_outputs {*}$fields

  section "$mode $vt_corner $check into the ECO's cells from the start design"
  report_checks -path_delay $path_delay -to $eco_inputs -group_path_count 5 -endpoint_path_count 1 -format end
}

puts ""
puts "worst_paths: done"
