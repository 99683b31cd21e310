# ----------------------------------------------------------------------------
# report_timing.tcl  Setup and hold of a stage database by clock
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} {
  set vt_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary by clock
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check corner} {max slow min fast} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -corner $corner -to $clock \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set kind [dict get {max setup min hold} $check]
    if {$worst eq ""} {
      puts [format "timing: %-8s %-5s %-4s  no paths" $name $kind $corner]
    } else {
      puts [format "timing: %-8s %-5s %-4s  worst %8.1f ps  total %10.1f ps  failing %6d" \
        $name $kind $corner $worst $total $failing]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
