# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew, hold buffers and SLVT share
# ----------------------------------------------------------------------------

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc stop {text} {
  puts "FAIL  $text"
  puts "clock_report: stopped, the report is incomplete"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {REPORT_ODB REPORT_CORNER REPORT_SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(REPORT_ODB)
set corner   $::env(REPORT_CORNER)
set spef     $::env(REPORT_SPEF)
set platform $::env(PLATFORM_DIR)
set sdc      constraints/func.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set sdc $::env(REPORT_SDC)
}
if {$corner ni {slow fast}} {
  stop "REPORT_CORNER is '$corner', not slow or fast"
}
foreach path [list $database $sdc $platform/rcx_patterns.rules] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Times in ps, shares in percent.  CLOCK_LIMITS overrides any of them, for
# example "skew 40".
set limits [dict create \
  clk_insertion     380 \
  reg_clk_insertion 450 \
  skew               60 \
  hold_area           7 \
  slvt_cells         35]
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {key value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $key] || ![string is double -strict $value]} {
      stop "CLOCK_LIMITS: '$key $value' is no limit, known are [dict keys $limits]"
    }
    dict set limits $key $value
  }
}

set macro_master fakeram7_256x256
set macro_clock  clk
set gate_pattern ICG*
set gate_clock   CLK

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# One corner a session, as a generated clock's latency would mix them.
set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_db $database
set block [ord::get_db_block]

# REPORT_SPEF_IN reads given parasitics in place of a new extraction.
if {[info exists ::env(REPORT_SPEF_IN)] && $::env(REPORT_SPEF_IN) ne ""} {
  if {![file isfile $::env(REPORT_SPEF_IN)]} {
    stop "no file $::env(REPORT_SPEF_IN)"
  }
  set spef $::env(REPORT_SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------

# A driver without parasitics is allowed only on a net that has no load,
# such as the unused carry of an adder or an unused SRAM output bit.  Each
# is counted by master, pin and load count, and one that drives a load or a
# clock fails the report.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "the parasitic annotation report has no count of unannotated drivers"
}
set unannotated_kinds [dict create]
set listed 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      stop "the unannotated driver $name is not found in the design"
    }
    set kind "port $name"
    set net [get_nets -quiet -of_objects $port]
    set is_clock [get_property $port is_clock]
  } else {
    set kind "[get_property [get_property $pin instance] ref_name]/[get_property $pin lib_pin_name]"
    set net [get_nets -quiet -of_objects $pin]
    set is_clock [get_property $pin is_clock]
  }
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads $port
      }
    }
  }
  foreach load $loads {
    if {[get_property $load is_clock]} {
      set is_clock 1
    }
  }
  set load_count [llength $loads]
  dict incr unannotated_kinds [list $kind $load_count $is_clock]
  if {$is_clock} {
    fail "the unannotated driver $name drives a clock net"
  } elseif {$load_count > 0} {
    fail "the unannotated driver $name drives $load_count loads"
  }
}
if {$listed != $unannotated} {
  stop "the annotation report counts $unannotated unannotated drivers and lists $listed"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Latencies count from the edge at the clk port, so reg_clk sinks include
# the path through the divider.  Each sink is read at its active edge with
# the late derate, which adds 5% to every delay of the tree.
set clock_port [get_ports clk]
set edge_time [dict create \
  rise [get_property $clock_port arrival_max_rise] \
  fall [get_property $clock_port arrival_max_fall]]
dict for {edge time} $edge_time {
  if {![string is double -strict $time]} {
    stop "the clk port has no $edge arrival"
  }
}

set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
}

# latency PIN: the late and early latency of the active edge, or "" if no
# clock arrives
proc latency {pin} {
  global edge_time falling
  set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
  set times {}
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return ""
    }
    lappend times [expr {$arrival - [dict get $edge_time $edge]}]
  }
  return $times
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

set groups {clk_flops {} reg_clk_flops {} macros {} gates {}}
set unclocked {}

set macro_cells [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "name == $macro_clock"] {
  set time [latency $pin]
  if {$time eq "" || "clk" ni [clock_names $pin]} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict lappend groups macros [list [get_full_name $pin] {*}$time]
  }
}
set macro_count [llength $macro_cells]

set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ $gate_pattern"]
foreach pin [get_pins -quiet -of_objects $gate_cells -filter "name == $gate_clock"] {
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict lappend groups gates [list [get_full_name $pin] {*}$time]
  }
}

# Spare flops have their clocks tied off and are no sinks of the tree,
# until a metal-only change clocks one from a leaf net.
set spare_flops 0
set used_spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
  set clocks [clock_names $pin]
  if {[regexp {^spare_[a-z0-9]+_dff[0-9]+$} [get_full_name [get_cells -of_objects $pin]]]} {
    if {![llength $clocks]} {
      incr spare_flops
      continue
    }
    incr used_spare_flops
  }
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } elseif {"reg_clk" in $clocks} {
    dict lappend groups reg_clk_flops [list [get_full_name $pin] {*}$time]
  } elseif {"clk" in $clocks} {
    dict lappend groups clk_flops [list [get_full_name $pin] {*}$time]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}

# Lack of clock
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins see no clock, such as [lrange $unclocked 0 4]"
}
if {[llength [dict get $groups macros]] != $macro_count} {
  fail "[llength [dict get $groups macros]] of $macro_count $macro_master clock pins are clocked"
}
dict for {group sinks} $groups {
  if {![llength $sinks]} {
    stop "no sinks found in the group $group"
  }
}

# summary SINKS: count, min, mean, max and the first and last sink
proc summary {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr {$total + [lindex $sink 1]}]
  }
  list [llength $sorted] [lindex $sorted 0 1] [expr {$total / [llength $sorted]}] \
    [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]
}

proc verdict {value limit} {
  expr {$value <= $limit ? "PASS" : "FAIL"}
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set reg_clk_source [get_full_name [get_property [get_clocks reg_clk] sources]]
puts ""
puts "Clock report, $corner corner ($vt_corner)"
# Paths inside the checkout are shown from its root, so that the report
# reads the same in every clone.
puts [format "  %-22s %s" database [string map [list "[pwd]/" ""] $database]]
puts [format "  %-22s %s" constraints $sdc]
puts [format "  %-22s %s" parasitics "$spef, $unannotated unannotated drivers"]
puts [format "  %-22s %s" "reg_clk source" $reg_clk_source]
puts [format "  %-22s %s" arrivals "late, from the clk port edge, active edge of each sink"]

puts ""
puts "Unannotated drivers by kind"
puts [format "  %-34s %6s %6s %6s" "master/pin" loads clock count]
foreach key [lsort [dict keys $unannotated_kinds]] {
  lassign $key kind load_count is_clock
  puts [format "  %-34s %6d %6s %6d" $kind $load_count [expr {$is_clock ? "yes" : "no"}] \
    [dict get $unannotated_kinds $key]]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

puts ""
puts "Insertion delay by sink group (ps)"
puts [format "  %-20s %6s %8s %8s %8s %7s  %s" group sinks min mean max limit result]
foreach {group label limit_key} {
  clk_flops     "flops on clk"     clk_insertion
  reg_clk_flops "flops on reg_clk" reg_clk_insertion
  macros        "SRAM clock pins"  clk_insertion
  gates         "clock gate pins"  ""
} {
  lassign [summary [dict get $groups $group]] count low mean high first last
  if {$limit_key eq ""} {
    set limit --
    set result info
  } else {
    set limit [dict get $limits $limit_key]
    set result [verdict $high $limit]
    if {$result eq "FAIL"} {
      fail "insertion delay of $label is [format %.1f $high] ps, above $limit ps"
    }
  }
  puts [format "  %-20s %6d %8.1f %8.1f %8.1f %7s  %s" $label $count $low $mean $high $limit $result]
  dict set extremes $group [list $first $low $last $high]
}

puts ""
puts "Earliest and latest sink of each group"
dict for {group extreme} $extremes {
  lassign $extreme first low last high
  puts [format "  %-14s %8.1f  %s" $group $low $first]
  puts [format "  %-14s %8.1f  %s" "" $high $last]
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Clock gate pins are no sinks of the tree and stay out of the skew.
set skew_limit [dict get $limits skew]
puts ""
puts "Skew by domain (ps)"
puts [format "  %-28s %6s %8s %8s %8s %7s  %s" domain sinks min max skew limit result]
foreach {label members judged} {
  "clk with SRAM pins"    {clk_flops macros} 1
  "clk without SRAM pins" {clk_flops}        0
  "reg_clk"               {reg_clk_flops}    1
} {
  set sinks {}
  foreach group $members {
    lappend sinks {*}[dict get $groups $group]
  }
  lassign [summary $sinks] count low mean high
  set skew [expr {$high - $low}]
  if {$judged} {
    set limit $skew_limit
    set result [verdict $skew $limit]
    if {$result eq "FAIL"} {
      fail "skew of $label is [format %.1f $skew] ps, above $limit ps"
    }
  } else {
    set limit --
    set result info
  }
  puts [format "  %-28s %6d %8.1f %8.1f %8.1f %7s  %s" $label $count $low $high $skew $limit $result]
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
  dict set spreads $label [expr {$high - $earliest}]
}

# The spread from the earliest early arrival to the latest late one carries
# both derates and no common path credit, so it is shown only as a bound.
puts ""
puts "Early to late spread by domain, without common path credit (ps)"
dict for {label spread} $spreads {
  puts [format "  %-28s %8.1f" $label $spread]
}

# ----------------------------------------------------------------------------
# Hold buffers and threshold voltage
# ----------------------------------------------------------------------------

# Logic cells exclude macros, fillers and well taps.  Hold repair names each
# buffer it inserts hold followed by a number, and no other step uses that
# name.
set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set slvt_count 0
set slvt_area  0.0
set spare_count 0
set spare_area  0.0
set hold_masters {}
set tap_count 0
set tap_area  0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  }
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {!$cell_count || $cell_area <= 0} {
  stop "no logic cells found in $database"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_cell_share [expr {100.0 * $slvt_count / $cell_count}]
set slvt_area_share [expr {100.0 * $slvt_area / $cell_area}]

puts ""
puts "Cells (logic cells without macros, fillers and well taps)"
puts [format "  %-34s %7s %10s %8s %7s  %s" item cells "area um2" share limit result]
puts [format "  %-34s %7d %10.1f %8s %7s  %s" "logic cells" $cell_count $cell_area -- -- info]
puts [format "  %-34s %7d %10.1f %8s %7s  %s" "well taps, not counted" $tap_count $tap_area -- -- info]
if {$spare_count} {
  puts [format "  %-34s %7d %10.1f %7.2f%% %7s  %s" "spare cells (spare_*), counted" \
    $spare_count $spare_area [expr {100.0 * $spare_count / $cell_count}] -- info]
  puts [format "  %-34s %7d %10s %8s %7s  %s" "spare flops, tied clocks, no sinks" \
    $spare_flops "" -- -- info]
  if {$used_spare_flops} {
    puts [format "  %-34s %7d %10s %8s %7s  %s" "spare flops on leaf nets, sinks" \
      $used_spare_flops "" -- -- info]
  }
}

set limit [dict get $limits hold_area]
set result [expr {$hold_share < $limit ? "PASS" : "FAIL"}]
if {$result eq "FAIL"} {
  fail "hold buffers take [format %.2f $hold_share]% of the cell area, not under $limit%"
}
puts [format "  %-34s %7d %10.1f %7.2f%% %6s%%  %s" "hold buffers (named hold<N>), area" \
  $hold_count $hold_area $hold_share "<$limit" $result]

set limit [dict get $limits slvt_cells]
set result [verdict $slvt_cell_share $limit]
if {$result eq "FAIL"} {
  fail "SLVT cells are [format %.2f $slvt_cell_share]% of the cells, above $limit%"
}
puts [format "  %-34s %7d %10.1f %7.2f%% %6s%%  %s" "SLVT cells (masters *_SL), cells" \
  $slvt_count $slvt_area $slvt_cell_share $limit $result]
puts [format "  %-34s %7s %10s %7.2f%% %7s  %s" "SLVT cells (masters *_SL), area" \
  "" "" $slvt_area_share -- info]

puts ""
puts "Hold buffers by master"
dict for {master count} $hold_masters {
  puts [format "  %-28s %6d" $master $count]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach text $failures {
  puts "FAIL  $text"
}
if {[llength $failures]} {
  puts "clock_report: [llength $failures] checks failed at the $corner corner"
  exit 1
}
puts "clock_report: every target met at the $corner corner"
