# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the debander to ASAP7 cells
# ----------------------------------------------------------------------------
#
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# PLATFORM_DIR and NUM_CORES come from the environment, and SYNTH_PARAMETERS
# too where it is set.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and sets the units, RVT may be mixed in.  SLVT is left to
# repair in the layout, and the macro's only view is read last.
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs $lib_dir/fakeram7_256x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram7_256x256.lef

# Flops without a scan twin (the Q-output and set/reset flops), latches and
# the small drive strengths stay out.  Clock gates are only instantiated.
set_dont_use {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_*  DFFLQx4_*  DFFASRHQNx1_*  DHLx*  DLLx*
  SDF*  ICG*
}

set_tie_cells -per_port \
  -high {TIEHIx1_ASAP7_75t_L H} \
  -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Top parameters as NAME=VALUE words, for the sizing runs only
set parameter_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameter_options -parameter $setting
  }
}

read_rtl -top debander -blackbox fakeram7_256x256 {*}$parameter_options {*}$rtl_files

# Every register of the source keeps its name and polarity, so that the
# sign-off RTL check and the scan swap see them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# A mode file of a speed grade sources the common file from the project's
# constraints folder.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] -read_dir [file normalize constraints] $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

write_netlist -flat $out_dir/debander.v
