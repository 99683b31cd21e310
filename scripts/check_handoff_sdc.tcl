# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl  Hand-off constraints against the project's own
# ----------------------------------------------------------------------------

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set work     $::env(CHECK_WORK)
set sdc      $::env(CHECK_SDC)
set label    "handoff_sdc $mode $corner"

set endpoint_list $::env(CHECK_ENDPOINTS)

foreach path [list $sdc $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $endpoint_list \
                $work/flat_${mode}_$corner.txt $work/written_${mode}_$corner.sdc] {
  if {![file isfile $path]} {
    puts "$label: FAIL, no file $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design of the corner and the hand-off file alone
# ----------------------------------------------------------------------------

set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog $::env(CHECK_NETLIST)
link_design debander
read_spef $::env(CHECK_SPEF)

# The recipe looks for warnings between these two lines.
puts "$label: reading $sdc"
read_sdc $sdc
puts "$label: read"

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

set failed 0
set channel [open $work/flat_${mode}_$corner.txt]
set project [dict create]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "worst"} {
    dict set project [lindex $line 1] [lindex $line 2]
  }
}
close $channel

foreach {check path_delay} {setup max hold min} {
  set own [format %.3f [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]]
  if {![dict exists $project $check]} {
    puts "$label: FAIL, no worst $check slack of the project constraints"
    set failed 1
    continue
  }
  set theirs [dict get $project $check]
  set verdict [expr {abs($own - $theirs) < 0.0015 ? "same" : "DIFFERENT"}]
  if {$verdict ne "same"} {
    set failed 1
  }
  puts [format "%s: worst %-5s %9.3f ps, project constraints %9.3f ps, %s" \
    $label $check $own $theirs $verdict]

  # A miss fails the check even where both files agree on it.
  if {$own < 0 || $theirs < 0} {
    puts "$label: worst $check slack is NEGATIVE"
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# reg_clk through its tree
# ----------------------------------------------------------------------------

# A constant 1 on an enable of the divider's clock gate leaves the timer no
# rising arc through it, and reg_clk then starts at the gate with no latency.
set source [get_property [get_clocks reg_clk] sources]
set early [get_property $source arrival_min_rise]
set late [get_property $source arrival_max_rise]
puts [format "%s: reg_clk rises at %s %.1f to %.1f ps after clk" $label [get_full_name $source] $early $late]
if {!($early > 0)} {
  puts "$label: reg_clk has NO LATENCY through the divider's gate"
  set failed 1
}

# ----------------------------------------------------------------------------
# Unclocked and unconstrained endpoints
# ----------------------------------------------------------------------------

# Each entry of the list names a mode, the ports whose fan-out may end
# unconstrained there, the endpoint pin (or port), and the reason.
set entries {}
set channel [open $endpoint_list]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> entry_mode ports endpoint reason]} {
    puts "$label: FAIL, cannot parse the line '$line' of $endpoint_list"
    exit 1
  }
  if {$entry_mode eq $mode} {
    lappend entries [list $ports $endpoint]
  }
}
close $channel

# An entry with "-" for its ports names endpoints that no port reaches, by
# their full pin names.
set listed [dict create]
set pin_entries {}
foreach entry $entries {
  lassign $entry ports endpoint
  if {$ports eq "-"} {
    lappend pin_entries $entry
    continue
  }
  set sources [get_ports -quiet $ports]
  if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
      if {[sta::object_type $pin] eq "Pin"} {
        set name [get_property $pin lib_pin_name]
      } else {
        set name [get_full_name $pin]
      }
      if {[string match $endpoint $name]} {
        dict set listed [get_full_name $pin] $entry
      }
    }
  }
}

# The timer's own check_setup: register clock pins without a clock, and
# endpoints without a check
set problems {}
set unmatched $entries
foreach {kind flags} {"unclocked register pins" {0 0 0 1 0 0 0}
                      "unconstrained endpoints" {0 0 0 0 1 0 0}} {
  set names {}
  foreach error [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $error 1 end]
  }
  set bad {}
  foreach name $names {
    set entry ""
    if {[dict exists $listed $name]} {
      set entry [dict get $listed $name]
    } else {
      foreach pin_entry $pin_entries {
        if {[string match [lindex $pin_entry 1] $name]} {
          set entry $pin_entry
          break
        }
      }
    }
    if {$entry ne ""} {
      set unmatched [lsearch -all -inline -exact -not $unmatched $entry]
    } else {
      lappend bad $name
    }
  }
  puts [format "%s: %d %s, %d of them listed" $label [llength $names] $kind \
    [expr {[llength $names] - [llength $bad]}]]
  if {[llength $bad]} {
    puts "$label: [llength $bad] $kind NOT LISTED, such as [join [lrange [lsort $bad] 0 2] {, }]"
    lappend problems {*}[lmap name $bad {list $kind $name}]
    set failed 1
  }
}
set channel [open $work/unlisted_${mode}_$corner.txt w]
foreach problem $problems {
  puts $channel [join $problem "  "]
}
close $channel

# An entry that lets nothing through is stale.
foreach entry [lsort -unique $unmatched] {
  puts "$label: listed [lindex $entry 1] from [lindex $entry 0] MATCHES NOTHING in this mode"
  set failed 1
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

write_sdc -no_timestamp $work/written_handoff_${mode}_$corner.sdc
set texts {}
foreach path [list $work/written_${mode}_$corner.sdc $work/written_handoff_${mode}_$corner.sdc] {
  set channel [open $path]
  lappend texts [read $channel]
  close $channel
}
if {[lindex $texts 0] eq [lindex $texts 1]} {
  puts "$label: constraints as written by the timer are equal"
} else {
  puts "$label: constraints as written by the timer DIFFER, see $work/written_handoff_${mode}_$corner.sdc"
  set failed 1
}

puts "$label: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
