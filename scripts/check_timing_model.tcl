# ----------------------------------------------------------------------------
# check_timing_model.tcl  Port slacks of the Liberty model against flat timing
# ----------------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts "usage: tclsh check_timing_model.tcl MODEL_DIR FLAT_DIR WORK_DIR"
  puts FAIL
  exit 1
}
lassign $argv model_dir flat_dir work_dir

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set timer sta
if {[info exists ::env(STA_EXE)]} {
  set timer $::env(STA_EXE)
}

# Largest difference of a port slack, in ps, between the model in the
# wrapper and the flat database, derived in the integration notes
set tolerance 3.0

# Clock period and port budgets of the func mode by speed grade, in ps
set grades {
  144 {period 701 pixel_in 280 pixel_out 315 axi 770 scan_in 280 scan_out 315 reset 280 reset_bound 500}
  165 {period 612 pixel_in 245 pixel_out 275 axi 672 scan_in 245 scan_out 275 reset 245 reset_bound 465}
}
set grade 144
if {[info exists ::env(MODEL_GRADE)] && $::env(MODEL_GRADE) ne ""} {
  set grade $::env(MODEL_GRADE)
}
if {![dict exists $grades $grade]} {
  puts "check_timing_model: unknown speed grade $grade"
  puts FAIL
  exit 1
}
set budget [dict get $grades $grade]

set corners {slow fast}

# Known differences between the extraction's timer and the flat one, a row
# each: PORT CHECK CORNER BOUND REASON.  A row passes only where the model
# is pessimistic by more than the tolerance and by no more than BOUND ps.
set waivers [dict create]
if {[info exists ::env(MODEL_WAIVERS)] && $::env(MODEL_WAIVERS) ne ""} {
  if {![file exists $::env(MODEL_WAIVERS)]} {
    puts "check_timing_model: no waiver file $::env(MODEL_WAIVERS)"
    puts FAIL
    exit 1
  }
  set channel [open $::env(MODEL_WAIVERS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(setup|hold)\s+(slow|fast)\s+([0-9.]+)\s+(\S.*)$} $line -> port check corner bound reason]} {
      puts "check_timing_model: cannot parse the waiver line '$line'"
      puts FAIL
      exit 1
    }
    dict set waivers $port,$check,$corner [list $bound $reason]
  }
  close $channel
}
set groups {
  pixel_inputs  "pixel inputs"
  pixel_outputs "pixel outputs"
  axi_inputs    "AXI inputs"
  axi_outputs   "AXI outputs"
  scan          "scan"
  resets        "resets"
  reg_clk_phase "reg_clk_phase"
}

proc stop {text} {
  puts "check_timing_model: $text"
  puts FAIL
  exit 1
}

proc group_of {port direction} {
  switch -glob -- $port {
    pix_in_*      {return pixel_inputs}
    pix_out_*     {return pixel_outputs}
    reg_clk_phase {return reg_clk_phase}
    rst_n         {return resets}
    s_axi_aresetn {return resets}
    s_axi_*       {return [expr {$direction eq "input" ? "axi_inputs" : "axi_outputs"}]}
    scan_*        {return scan}
  }
  stop "port $port belongs to no group"
}

proc number_or_none {text what} {
  if {$text eq "-" || [string is double -strict $text]} {
    return $text
  }
  stop "cannot parse '$text' as $what"
}

# ----------------------------------------------------------------------------
# Flat slacks and clock references
# ----------------------------------------------------------------------------

set clock_pins [dict create]
foreach corner $corners {
  foreach path [list $model_dir/debander_$corner.lib $flat_dir/ports_$corner.txt $flat_dir/flat_func_$corner.txt] {
    if {![file isfile $path]} {
      stop "no file $path"
    }
  }

  set channel [open $flat_dir/ports_$corner.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "clock_pin"} {
      if {[llength $line] != 7} {
        stop "cannot parse the clock pin line '$line'"
      }
      lassign $line - - late late_slew - early early_slew
      foreach value [list $late $late_slew $early $early_slew] {
        if {![string is double -strict $value]} {
          stop "cannot parse the clock pin line '$line'"
        }
      }
      dict set clock_pins $corner [list $late $late_slew $early $early_slew]
      continue
    }
    if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
      stop "cannot parse the flat port line '$line'"
    }
    lassign $line port direction setup hold
    dict set directions $port $direction
    dict set flat $corner $port [list [number_or_none $setup "a flat slack of $port"] \
                                      [number_or_none $hold "a flat slack of $port"]]
  }
  close $channel
  if {![dict exists $clock_pins $corner]} {
    stop "no clock pin line in $flat_dir/ports_$corner.txt"
  }

  set channel [open $flat_dir/flat_func_$corner.txt]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "reference"} continue
    if {[llength $line] != 9} {
      stop "cannot parse the clock reference '$line'"
    }
    lassign $line - clock pin - late - early
    dict set references $corner $clock [list [number_or_none $late latency] [number_or_none $early latency]]
  }
  close $channel
  foreach clock {clk reg_clk} {
    if {![dict exists $references $corner $clock]} {
      stop "no reference of $clock at the $corner corner in $flat_dir/flat_func_$corner.txt"
    }
  }
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

file mkdir $work_dir

# Buses are written whole, with the width of their highest bit.
set names [dict keys $directions]
set widths [dict create clk -1]
foreach name $names {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} {
      dict set widths $bus $bit
    }
  } else {
    dict set widths $name -1
  }
}
set declarations {}
set connections {}
dict for {name high} $widths {
  set direction [expr {$name eq "clk" ? "input" : [dict get $directions [expr {$high < 0 ? $name : "$name\[0\]"}]]}]
  set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $work_dir/debander_wrapper.v w]
puts $channel "module debander_wrapper ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  debander u_debander (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------------------
# Timing of the wrapper at each corner
# ----------------------------------------------------------------------------

proc ports_of {args} {
  global names directions
  set found {}
  foreach name $names {
    if {[group_of $name [dict get $directions $name]] in $args} {
      lappend found $name
    }
  }
  return "\[get_ports {$found}\]"
}

foreach corner $corners {
  lassign [dict get $references $corner clk] clk_late clk_early
  lassign [dict get $references $corner reg_clk] reg_late reg_early
  set vt_corner [dict get {slow SS fast FF} $corner]
  set session $work_dir/time_$corner.tcl

  set lines {}
  lappend lines "read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${vt_corner}_nldm_*.lib*]"
  lappend lines "read_liberty $model_dir/debander_$corner.lib"
  lappend lines "read_verilog $work_dir/debander_wrapper.v"
  lappend lines "link_design debander_wrapper"
  lappend lines ""
  # The clk pin gets the arrival that the port driver gives in the flat
  # block, where it sees the wire to the root buffer, and an ideal edge, as
  # the model was extracted with.
  lassign [dict get $clock_pins $corner] late late_slew early early_slew
  lappend lines "create_clock -name clk -period [dict get $budget period] \[get_ports clk\]"
  lappend lines "set_propagated_clock \[get_clocks clk\]"
  lappend lines "set_clock_latency -source -late $late \[get_clocks clk\]"
  lappend lines "set_clock_latency -source -early $early \[get_clocks clk\]"
  lappend lines "set_input_transition 0 \[get_ports clk\]"
  lappend lines "create_clock -name io -period [dict get $budget period]"
  lappend lines "set_clock_uncertainty -setup 21 \[all_clocks\]"
  lappend lines "set_clock_uncertainty -hold 8 \[all_clocks\]"
  lappend lines "set_case_analysis 0 \[get_ports {scan_en scan_mode}\]"
  lappend lines "set_input_transition 0 \[all_inputs -no_clocks\]"
  lappend lines "set_load 5 \[all_outputs\]"

  # The model's delays carry the block's derates, so the instance is not
  # derated again.
  lappend lines "set_timing_derate -early 0.95 -cell_delay"
  lappend lines "set_timing_derate -late 1.05 -cell_delay"
  lappend lines "set_timing_derate -early 1.0 -cell_delay \[get_cells u_debander\]"
  lappend lines "set_timing_derate -late 1.0 -cell_delay \[get_cells u_debander\]"

  # The block's budgets count from its reference registers, whose latency
  # is added here, late for max and early for min, as in the flat budgets.
  # They refer to a clock without latency, as the port delays of the flat
  # block count from the ideal clk edge.
  set pixel_inputs  [ports_of pixel_inputs]
  set pixel_outputs [ports_of pixel_outputs reg_clk_phase]
  lappend lines "set_input_delay -clock io -max [expr {[dict get $budget pixel_in] + $clk_late}] $pixel_inputs"
  lappend lines "set_input_delay -clock io -min $clk_early $pixel_inputs"
  lappend lines "set_output_delay -clock io -max [expr {[dict get $budget pixel_out] - $clk_late}] $pixel_outputs"
  lappend lines "set_output_delay -clock io -min [expr {-$clk_early}] $pixel_outputs"

  lappend lines "set_input_delay -clock io -max [expr {[dict get $budget axi] + $reg_late}] [ports_of axi_inputs]"
  lappend lines "set_input_delay -clock io -min $reg_early [ports_of axi_inputs]"
  lappend lines "set_output_delay -clock io -max [expr {[dict get $budget axi] - $reg_late}] [ports_of axi_outputs]"
  lappend lines "set_output_delay -clock io -min [expr {-$reg_early}] [ports_of axi_outputs]"
  lappend lines "set_multicycle_path 2 -setup -start -from [ports_of axi_inputs]"
  lappend lines "set_multicycle_path 1 -hold -start -from [ports_of axi_inputs]"
  lappend lines "set_multicycle_path 2 -setup -end -to [ports_of axi_outputs]"
  lappend lines "set_multicycle_path 1 -hold -end -to [ports_of axi_outputs]"

  lappend lines "set_input_delay -clock io -max [expr {[dict get $budget scan_in] + $clk_late}] \[get_ports scan_in*\]"
  lappend lines "set_input_delay -clock io -min $clk_early \[get_ports scan_in*\]"
  lappend lines "set_output_delay -clock io -max [expr {[dict get $budget scan_out] - $clk_late}] \[get_ports scan_out*\]"
  lappend lines "set_output_delay -clock io -min [expr {-$clk_early}] \[get_ports scan_out*\]"
  lappend lines "set_false_path -from \[get_ports scan_in*\]"
  lappend lines "set_false_path -to \[get_ports scan_out*\]"

  lappend lines "set_input_delay -clock io -max [dict get $budget reset] [ports_of resets]"
  lappend lines "set_input_delay -clock io -min 0 [ports_of resets]"
  lappend lines "set_max_delay -ignore_clock_latency [dict get $budget reset_bound] -from [ports_of resets]"
  lappend lines "set_false_path -hold -from [ports_of resets]"
  lappend lines ""

  # One line a port, with full precision
  lappend lines [string map [list @NAMES@ $names] {
proc worst {path_delay key port} {
  set slack -
  foreach path [find_timing_paths $key [get_ports $port] -path_delay $path_delay -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "-" || $value < $slack} {
      set slack [format %.3f $value]
    }
  }
  return $slack
}
foreach port {@NAMES@} {
  set key [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  puts "port $port [worst max $key $port] [worst min $key $port]"
}
puts "ports done"}]

  set channel [open $session w]
  puts $channel [join $lines \n]
  close $channel

  if {[catch {exec $timer -no_splash -threads 1 -exit $session 2>@1} output]} {
    set channel [open $work_dir/time_$corner.log w]
    puts $channel $output
    close $channel
    stop "the timer stopped on the $corner wrapper, see $work_dir/time_$corner.log"
  }
  set channel [open $work_dir/time_$corner.log w]
  puts $channel $output
  close $channel

  set done 0
  foreach line [split $output \n] {
    if {$line eq "ports done"} {
      set done 1
    } elseif {[lindex $line 0] eq "port"} {
      if {[llength $line] != 4 || ![dict exists $directions [lindex $line 1]]} {
        stop "cannot parse the wrapper line '$line'"
      }
      lassign $line - port setup hold
      dict set wrapped $corner $port [list [number_or_none $setup "a wrapper slack of $port"] \
                                           [number_or_none $hold "a wrapper slack of $port"]]
    } elseif {[regexp {^(Error|Warning)} $line]} {
      stop "the $corner wrapper session reports '$line'"
    }
  }
  if {!$done || [dict size [dict get $wrapped $corner]] != [llength $names]} {
    stop "the $corner wrapper session gave no slack for every port"
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures {}
set waived {}
foreach corner $corners {
  foreach {group label} $groups {
    dict set worst $corner $group {setup 0.0 hold 0.0 count 0}
  }
  foreach port $names {
    set group [group_of $port [dict get $directions $port]]
    lassign [dict get $flat $corner $port] setup hold
    lassign [dict get $wrapped $corner $port] model_setup model_hold
    foreach check {setup hold} flat_slack [list $setup $hold] model_slack [list $model_setup $model_hold] {
      if {$flat_slack eq "-" && $model_slack eq "-"} continue
      if {$flat_slack eq "-" || $model_slack eq "-"} {
        lappend failures [format "FAIL  %-20s %-5s %-4s flat %s, model %s" $port $check $corner $flat_slack $model_slack]
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      dict with worst $corner $group {
        incr count
        if {abs($difference) > abs([set $check])} {
          set $check $difference
        }
      }
      set key $port,$check,$corner
      if {[dict exists $waivers $key]} {
        lassign [dict get $waivers $key] bound reason
        dict unset waivers $key
        if {$difference < -$tolerance && -$difference <= $bound} {
          lappend waived [format "WAIVED %-20s %-5s %-4s model %8.2f ps, flat %8.2f ps, difference %+6.2f ps, bound %s ps: %s" \
            $port $check $corner $model_slack $flat_slack $difference $bound $reason]
          continue
        }
        lappend failures [format "FAIL  %-20s %-5s %-4s model %8.2f ps, flat %8.2f ps, difference %+6.2f ps, outside the waiver (pessimistic, %s ps at most)" \
          $port $check $corner $model_slack $flat_slack $difference $bound]
        continue
      }
      if {abs($difference) > $tolerance} {
        lappend failures [format "FAIL  %-20s %-5s %-4s model %8.2f ps, flat %8.2f ps, difference %+6.2f ps" \
          $port $check $corner $model_slack $flat_slack $difference]
      }
    }
  }
}

foreach corner $corners {
  foreach {group label} $groups {
    dict with worst $corner $group {
      puts [format "timing_model %-4s %-14s %3d checks  worst difference setup %+6.2f ps  hold %+6.2f ps" \
        $corner $label $count $setup $hold]
    }
  }
}
foreach key [dict keys $waivers] {
  lappend failures "FAIL  waiver [join [split $key ,] { }] matches no port check"
}
foreach line [concat $waived $failures] {
  puts $line
}
puts [format "tolerance %.1f ps" $tolerance]
if {[llength $failures]} {
  puts FAIL
  exit 1
}
puts PASS
