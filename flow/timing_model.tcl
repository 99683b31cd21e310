# ----------------------------------------------------------------------------
# timing_model.tcl  Final Liberty timing model from the extracted one
# ----------------------------------------------------------------------------

if {[llength $argv] != 6} {
  puts stderr "usage: tclsh timing_model.tcl EXTRACTED EXTRACTED_REG_CLK LATENCIES TIMER_LATENCIES OUTPUT TITLE"
  exit 1
}
lassign $argv extracted extracted_reg_clk latencies timer_latencies output title

# The extraction derates the setup and hold tables but leaves the delay
# tables (clock to output and the clock tree) at their nominal values, which
# made the late clock to output of the pixel outputs 25 ps short against
# flat timing.  They get the block's derates here.
set early_derate 0.95
set late_derate  1.05

# rst_n and s_axi_aresetn enter two-flop synchronizers and are bounded by a
# maximum delay that ignores the clock latency.  Their extracted setup arcs
# have the latency of the first stage taken off, which would let that bound
# pass by about 300 ps, so it is added back.
set reset_ports {rst_n s_axi_aresetn}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

# read_latencies PATH: {port {early late}} of the ports with registers
proc read_latencies {path} {
  set channel [open $path]
  set found [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} {
      puts stderr "timing_model: cannot read the latency line '$line' of $path"
      exit 1
    }
    lassign $line port count early late
    if {$count > 0} {
      dict set found $port [list $early $late]
    }
  }
  close $channel
  return $found
}

# The extraction computes the latency to the port registers with its own
# delay calculation, which gave 7 ps to 9 ps more than the timer at FF.
# Each pin's arcs move by the difference to the timer's latency of its
# registers, early for setup and early outputs, late for hold and late
# outputs.
set latency [read_latencies $latencies]
set timer_latency [read_latencies $timer_latencies]
set shift [dict create]
dict for {port times} $latency {
  if {[dict exists $timer_latency $port]} {
    lassign $times early late
    lassign [dict get $timer_latency $port] timer_early timer_late
    dict set shift $port [list [expr {$timer_early - $early}] [expr {$timer_late - $late}]]
  }
}
foreach port $reset_ports {
  if {![dict exists $latency $port]} {
    puts stderr "timing_model: no register latency for the reset port $port"
    exit 1
  }
}

proc number {value scale offset} {
  set text [format %.2f [expr {$value * $scale + $offset}]]
  regsub {\.?0+$} $text "" text
  if {$text eq "-0" || $text eq ""} {
    set text 0
  }
  return $text
}

# ----------------------------------------------------------------------------
# Extracted model
# ----------------------------------------------------------------------------

set channel [open $extracted]
set lines [split [read -nonewline $channel] \n]
close $channel
if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
  puts stderr "timing_model: $extracted does not open with a comment line"
  exit 1
}

# ----------------------------------------------------------------------------
# Outputs launched from both clocks
# ----------------------------------------------------------------------------

# The extraction keeps only the clk registers' arcs of an output that is
# launched from clk and reg_clk registers alike, such as the AXI VALID and
# READY outputs behind the clk mask flop.  A second extraction with every
# path from clk cut gives the reg_clk arcs.  Such an output takes, entry by
# entry, the earlier of the two early tables and the later of the two late
# ones.  A whole group picked by its mean delay left the fall arc of
# s_axi_bvalid of the speed grade 10.9 ps early against flat timing, since
# the rise arc of one extraction and the fall arc of the other were the
# later.  Where the two groups differ in shape or template indices, the
# group with the earlier or later mean delay is taken, with the templates of
# the second renamed.  Added groups would not serve, as the timer keeps one
# of two groups with equal conditions.

# groups LINES: {pin {clock-to-output groups}} and {template lines} of a model
proc groups {lines} {
  set pins [dict create]
  set templates [dict create]
  set pin ""
  set group {}
  set template ""
  foreach line $lines {
    if {[regexp {^  lu_table_template\((\w+)\) \{} $line -> template]} {
      dict set templates $template [list $line]
      continue
    }
    if {$template ne ""} {
      dict lappend templates $template $line
      if {$line eq "  \}"} {
        set template ""
      }
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
      dict set pins $pin {}
    } elseif {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        if {[lsearch -exact $group "        timing_type : rising_edge;"] >= 0} {
          dict lappend pins $pin $group
        }
        set group {}
      }
    }
  }
  list $pins $templates
}

proc table_values {group} {
  lsearch -all -inline -regexp $group {^\s*(values\(|")}
}

set channel [open $extracted_reg_clk]
lassign [groups [split [read -nonewline $channel] \n]] reg_clk_pins reg_clk_templates
close $channel
lassign [groups $lines] clk_pins clk_templates

# envelope FIRST SECOND EARLY: the group whose every table entry is the
# earlier (EARLY 1) or later of the two groups', or "" where they differ
proc envelope {first second early} {
  global clk_templates reg_clk_templates
  if {[llength $first] != [llength $second]} {
    return ""
  }
  set table {^(\s*\w+\()(\w+)(\) \{)$}
  set row {^(\s*(?:values\()?")([^"]*)("(?:\);|,\\)?)$}
  set result {}
  foreach line $first other $second {
    if {$line eq $other} {
      lappend result $line
    } elseif {[regexp $table $line -> head template tail] && [regexp $table $other -> other_head other_template]
              && $head eq $other_head} {
      if {[lrange [dict get $clk_templates $template] 1 end] ne [lrange [dict get $reg_clk_templates $other_template] 1 end]} {
        return ""
      }
      lappend result $line
    } elseif {[regexp $row $line -> head values tail] && [regexp $row $other -> other_head other_values other_tail]
              && $head eq $other_head && $tail eq $other_tail} {
      set firsts [split $values ,]
      set seconds [split $other_values ,]
      if {[llength $firsts] != [llength $seconds]} {
        return ""
      }
      set merged [lmap x $firsts y $seconds {expr {$early ? min($x, $y) : max($x, $y)}}]
      lappend result "$head[join $merged ,]$tail"
    } else {
      return ""
    }
  }
  return $result
}

# mean_delay GROUP: mean of the clock-to-output delays of a group
proc mean_delay {group} {
  set values {}
  set in_delay 0
  foreach line $group {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set in_delay 1
    } elseif {[regexp {^\s*\w+\(\w+\) \{} $line]} {
      set in_delay 0
    } elseif {$in_delay && [regexp {"([^"]*)"} $line -> row]} {
      lappend values {*}[split $row ,]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc is_early {group} {
  expr {[lsearch -regexp $group {^\s*sdf_cond : }] >= 0}
}

set chosen_groups [dict create]
set added_templates {}
dict for {pin reg_clk_groups} $reg_clk_pins {
  if {![llength $reg_clk_groups] || ![dict exists $clk_pins $pin]} continue
  set clk_groups [dict get $clk_pins $pin]
  if {[lmap group $clk_groups {table_values $group}] eq [lmap group $reg_clk_groups {table_values $group}]} continue
  foreach early {1 0} {
    set candidates {}
    foreach group $clk_groups {
      if {[is_early $group] == $early} {
        lappend candidates [list [mean_delay $group] clk $group]
      }
    }
    foreach group $reg_clk_groups {
      if {[is_early $group] == $early} {
        lappend candidates [list [mean_delay $group] reg_clk $group]
      }
    }
    if {[llength $candidates] != 2} {
      puts stderr "timing_model: $pin has [llength $candidates] [expr {$early ? "early" : "late"}] groups in the two extractions"
      exit 1
    }
    set combined [envelope [lindex $candidates 0 2] [lindex $candidates 1 2] $early]
    if {[llength $combined]} {
      dict lappend chosen_groups $pin [list both $combined]
      continue
    }
    set ranked [lsort -real -index 0 $candidates]
    lassign [lindex $ranked [expr {$early ? 0 : "end"}]] - source group
    if {$source eq "reg_clk"} {
      foreach line $group {
        if {[regexp {\((template_\w+)\) \{} $line -> template] && $template ni $added_templates} {
          lappend added_templates $template
        }
      }
      set group [split [string map {(template_ (reg_clk_template_} [join $group \n]] \n]
    }
    dict lappend chosen_groups $pin [list $source $group]
  }
}

set merged {}
set pin ""
set group {}
foreach line $lines {
  if {[regexp {^  type \(} $line] && [llength $added_templates]} {
    foreach template $added_templates {
      lappend merged [string map {(template_ (reg_clk_template_} [join [dict get $reg_clk_templates $template] \n]]
    }
    set added_templates {}
  }
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
  } elseif {[dict exists $chosen_groups $pin] && $line eq "      timing() \{"} {
    set group [list $line]
    continue
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      if {[lsearch -exact $group "        timing_type : rising_edge;"] < 0} {
        lappend merged {*}$group
      }
      set group {}
    }
    continue
  } elseif {$line eq "    \}" && [dict exists $chosen_groups $pin]} {
    foreach choice [dict get $chosen_groups $pin] {
      lappend merged {*}[lindex $choice 1]
    }
  }
  lappend merged $line
}
set lines [split [join $merged \n] \n]
set added_groups [dict map {pin choices} $chosen_groups {lmap choice $choices {lindex $choice 0}}]
set merged_outputs [dict keys $added_groups]

# ----------------------------------------------------------------------------
# Templates and the early clock tree delay
# ----------------------------------------------------------------------------

# The early latency grows with the transition at the clk pin.  Its growth
# is read from the early clock tree table of the clk pin, so that each row
# of a reset table, which is one clk transition, gets its own latency.
# Early times stand in the groups with an sdf_cond.
set templates [dict create]
set template ""
set pin ""
set tree_template ""
set tree_delays {}
foreach line $lines {
  if {[regexp {^  lu_table_template\((\w+)\)} $line -> template]} {
  } elseif {$template ne "" && [regexp {^    index_1\("([^"]*)"\);} $line -> index]} {
    dict set templates $template [split $index ,]
    set template ""
  } elseif {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {$pin eq "clk" && $timing_type eq "min_clock_tree_path"
            && [regexp {^\s*cell_rise\((\w+)\)} $line -> tree_template]} {
  } elseif {$pin eq "clk" && $tree_template ne "" && ![llength $tree_delays]
            && [regexp {^\s*values\("([^"]*)"\);} $line -> row]} {
    set tree_delays [lmap delay [split $row ,] {expr {$delay * $early_derate}}]
  }
}
if {![llength $tree_delays] || ![dict exists $templates $tree_template]} {
  puts stderr "timing_model: no early clock tree table on the clk pin of $extracted"
  exit 1
}
set tree_index [dict get $templates $tree_template]

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

set result [list "/* $title */"]
set pin ""
set timing_type ""
set early 0
set transform {}
set defined 0
set annotated 0
set shifted_tables 0
set scaled_tables 0
set known_types {rising_edge setup_rising hold_rising min_pulse_width minimum_period
                 min_clock_tree_path max_clock_tree_path}
foreach line [lrange $lines 1 end] {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set early 0
  } elseif {[regexp {^\s*sdf_cond : } $line]} {
    set early 1
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    if {$timing_type ni $known_types} {
      puts stderr "timing_model: $pin has an arc of type $timing_type, which this step does not know"
      exit 1
    }
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> kind template]} {
    set transform {}
    set row 0
    lassign [expr {[dict exists $shift $pin] ? [dict get $shift $pin] : {0 0}}] early_shift late_shift
    if {$kind in {cell_rise cell_fall}} {
      if {$timing_type eq "min_clock_tree_path"} {
        set transform [list $early_derate 0]
      } elseif {$timing_type eq "max_clock_tree_path"} {
        set transform [list $late_derate 0]
      } elseif {$early} {
        set transform [list $early_derate $early_shift]
      } else {
        set transform [list $late_derate $late_shift]
      }
      incr scaled_tables
    } elseif {$kind in {rise_constraint fall_constraint} && $pin ni $reset_ports
              && $timing_type in {setup_rising hold_rising}} {
      if {$timing_type eq "setup_rising"} {
        set transform [list 1 [expr {-$early_shift}]]
      } else {
        set transform [list 1 $late_shift]
      }
    } elseif {$kind in {rise_constraint fall_constraint} && $pin in $reset_ports
              && $timing_type eq "setup_rising"} {
      if {[dict get $templates $template] ne $tree_index} {
        puts stderr "timing_model: the clk transitions of $pin differ from those of the clock tree table"
        exit 1
      }
      set transform reset
      incr shifted_tables
    }
  } elseif {$transform ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    if {$transform eq "reset"} {
      set scale 1
      set offset [expr {[lindex [dict get $latency $pin] 0] + [lindex $tree_delays $row] - [lindex $tree_delays 0]}]
    } else {
      lassign $transform scale offset
    }
    set line $head[join [lmap value [split $values ,] {number $value $scale $offset}] ,]$tail
    incr row
    if {[string match *)\;* $tail]} {
      set transform {}
    }
  }
  lappend result $line

  if {[regexp {^  define \(same_signal, pin, string\);} $line]} {
    lappend result "  define (register_clock_latency_early, pin, float);"
    lappend result "  define (register_clock_latency_late, pin, float);"
    set defined 1
  }
  if {$pin ne "" && [regexp {^      direction : } $line] && [dict exists $timer_latency $pin]} {
    lassign [dict get $timer_latency $pin] early late
    lappend result "      register_clock_latency_early : $early;"
    lappend result "      register_clock_latency_late : $late;"
    incr annotated
  }
}

# Every reset port has one rise and one fall setup table.
if {!$defined || !$annotated || !$scaled_tables || $shifted_tables != 2 * [llength $reset_ports]} {
  puts stderr "timing_model: unexpected layout of $extracted (defines $defined, annotated pins $annotated, delay tables $scaled_tables, reset tables $shifted_tables)"
  exit 1
}

set channel [open $output w]
puts $channel [join $result \n]
close $channel
puts "timing_model: early and late groups of outputs launched from both clocks: $added_groups"
