# ----------------------------------------------------------------------------
# check_route.tcl  Gate of the routed design for continuous integration
# ----------------------------------------------------------------------------
#
# Run in the layout tool from the project root with CHECK_ODB (the routed
# database), CHECK_SDC (the constraints of its layout), DRC_REPORT (the
# router's violations), PLATFORM_DIR and CHECK_CORNER.  The slow corner
# checks the structure and setup, the fast one hold.  Any miss, or a check
# that cannot run, exits with 1.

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
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL  CHECK_CORNER is '$corner', not slow or fast"
  exit 1
}

# Rows of signoff/pending that let a miss stand
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $file
}
# A row stands for the check it names, or for an item of it that begins
# with the given kind, under the configuration's name (CHECK_NAME, debander
# by default).
set check_name [expr {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne "" ? $::env(CHECK_NAME) : "debander"}]
proc is_pending {check {kind ""}} {
  global pending check_name
  foreach row $pending {
    if {$row eq "$check_name:$check" || [string match "$check_name:$check:$kind*" $row]} {
      return 1
    }
  }
  return 0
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
if {[llength $unconstrained] && ![is_pending constrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, and signoff/pending lists none: [lrange $unconstrained 0 9]"
} else {
  pass "no unconstrained endpoint[expr {[llength $unconstrained] ? " beyond those listed in signoff/pending" : ""}]"
}

foreach check [dict get {slow max fast min} $corner] {
  set kind [dict get {max setup min hold} $check]
  set worst [worst_slack -$check]
  set worst_ps [format %.1f $worst]
  if {$worst < 0 && ![is_pending slack $kind]} {
    fail "$kind slack at the $corner corner is $worst_ps ps, and signoff/pending lists no such miss"
  } else {
    pass "$kind slack at the $corner corner is $worst_ps ps[expr {$worst < 0 ? ", listed in signoff/pending" : ""}]"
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
