# ----------------------------------------------------------------------------
# check_route.tcl  Gate of the routed design for continuous integration
# ----------------------------------------------------------------------------
#
# Run in the layout tool from the project root with CHECK_ODB (the routed
# database), CHECK_SDC (the constraints of its layout), CHECK_NAME (the make
# target), DRC_REPORT, PLATFORM_DIR and CHECK_CORNER.  The slow corner also
# checks the structure.  Any miss, or a check that cannot run, exits with 1.
#
# A miss stands only under a row of signoff/pending keyed CHECK_NAME/ITEM
# (clamp-check-route/output_setup/slow), whose text begins with this gate's
# own figure (82.0 ps, 12 endpoints), and only up to that figure.  The rows
# of the sign-off command are not read here.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}
proc pass {text} {
  puts "PASS  $text"
}

foreach name {CHECK_ODB CHECK_SDC DRC_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name is not set or names no file"
    exit 1
  }
}
if {![info exists ::env(CHECK_NAME)] || ![regexp {^[^\s:/]+$} $::env(CHECK_NAME)]} {
  puts "FAIL  CHECK_NAME is not set to a make target"
  exit 1
}
set check_name $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL  CHECK_CORNER is '$corner', not slow or fast"
  exit 1
}

# Rows of signoff/pending
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^([^#\s]\S*)\s*(.*)$} $line -> key text]} {
      dict set pending $key $text
    }
  }
  close $file
}

# listed ITEM UNIT: the figure that the row CHECK_NAME/ITEM allows, "" when
# there is no such row, or "unreadable" when its text does not begin with a
# figure in UNIT
proc listed {item unit} {
  global pending check_name
  set key $check_name/$item
  if {![dict exists $pending $key]} {
    return ""
  }
  if {![regexp {^([0-9]+(?:\.[0-9]+)?) ([a-z]+)} [dict get $pending $key] -> figure text_unit]
      || $text_unit ne $unit} {
    return unreadable
  }
  return $figure
}

# judge ITEM TEXT AMOUNT UNIT: a miss of AMOUNT passes only up to the figure
# of its row
proc judge {item text amount unit} {
  global check_name
  set key $check_name/$item
  set figure [listed $item $unit]
  if {$figure eq ""} {
    fail "$text, and signoff/pending has no row $key"
  } elseif {$figure eq "unreadable"} {
    fail "$text, and the row $key of signoff/pending does not begin with a figure in $unit"
  } elseif {$amount > $figure} {
    fail "$text, beyond the $figure $unit of the row $key in signoff/pending"
  } else {
    pass "$text, within the $figure $unit of the row $key in signoff/pending"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session, as a generated clock's latency would mix them.
set platform $::env(PLATFORM_DIR)
set vt_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${vt_corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  # Macros and cells
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
  } else {
    pass "placement of cells and macros is legal"
  }

  # Supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "$net is not connected throughout: $message"
    } else {
      pass "$net reaches every supply pin"
    }
  }

  # Routing
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
  } else {
    pass "every signal net with two pins or more is routed"
  }

  set file [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    fail "$markers router violations in $::env(DRC_REPORT)"
  } else {
    pass "no router violation"
  }
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(CHECK_SDC)

# The flow writes the constraints that it laid the database out with beside
# it, so a gate that reads another speed grade's file fails here.
set period [get_property [get_clocks clk] period]
set stage_sdc [file rootname $::env(CHECK_ODB)].sdc
set stage_period ""
if {[file exists $stage_sdc]} {
  set file [open $stage_sdc]
  regexp -line {^create_clock -name clk -period ([0-9.]+)} [read $file] -> stage_period
  close $file
}
if {$stage_period eq ""} {
  fail "no clk period in $stage_sdc, the constraints of the layout"
} elseif {abs($period - $stage_period) > 0.01} {
  fail "$::env(CHECK_SDC) gives clk [format %.0f $period] ps, the layout was made at [format %.0f $stage_period] ps"
} else {
  pass "$::env(CHECK_SDC) gives clk [format %.0f $period] ps, as in the layout"
}

source $platform/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF, and a net left
# without parasitics would time as a wire of no delay.
set spef [file rootname $::env(CHECK_ODB)]_$corner.spef
write_spef $spef
read_spef $spef
# Drivers whose net reaches no load, such as the carry outputs of full
# adders that nothing reads, carry no wire and need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers of loaded nets have no parasitics, such as [lrange $bare 0 4]"
} else {
  pass "every loaded net is annotated with extracted parasitics"
}

# An input that reads nothing is listed too, but it has no path to time.
# The structure check of sign-off judges such inputs.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} continue
  }
  lappend unconstrained $name
}
set count [llength $unconstrained]
if {$count} {
  judge constrained "$count unconstrained endpoints, such as [lrange $unconstrained 0 9]" $count endpoints
} else {
  pass "no unconstrained endpoint"
}

# Output ports are judged apart from registers and macros, so that a listed
# port miss excuses no deeper miss inside.
group_path -name output_ports -to [all_outputs]
foreach delay {max min} {
  set kind [dict get {max setup min hold} $delay]
  set worst [dict create $kind "" output_$kind ""]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set item [expr {[llength [get_ports -quiet $endpoint]] ? "output_$kind" : $kind}]
    set slack [get_property $path slack]
    if {[dict get $worst $item] eq "" || $slack < [lindex [dict get $worst $item] 0]} {
      dict set worst $item [list $slack $endpoint]
    }
  }
  dict for {item found} $worst {
    set text "$item slack at the $corner corner"
    if {$found eq ""} {
      fail "$text: no path was timed"
      continue
    }
    lassign $found slack endpoint
    set slack_ps [format %.1f $slack]
    if {$slack >= 0} {
      pass "$text is $slack_ps ps at $endpoint"
    } else {
      judge $item/$corner "$text is $slack_ps ps at $endpoint" [format %.1f [expr {-$slack}]] ps
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_route: $failures checks failed at the $corner corner"
  exit 1
}
puts "check_route: all checks passed at the $corner corner"
