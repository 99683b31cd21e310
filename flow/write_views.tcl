# ----------------------------------------------------------------------------
# write_views.tcl  Hand-off views of the final database
# ----------------------------------------------------------------------------

# One corner or one mode a session, as a session with several corners mixes
# their clock latencies.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $::env(VIEW_DIR)
switch $::env(VIEW_KIND) {
  model {
    write_timing_model -library_name debander_$corner $out/debander_$corner.lib
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/debander.lef
  }
  sdc {
    write_sdc -digits 3 $out/debander_[file rootname [file tail $::env(VIEW_SDC)]].sdc
  }
}
