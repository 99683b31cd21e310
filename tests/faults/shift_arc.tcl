# ----------------------------------------------------------------------------
# shift_arc.tcl  deliberate test bug: one arc of the SS model 10 ps late
# ----------------------------------------------------------------------------

# deliberate test bug: the setup arc of pix_in_de in the built slow model
# grows by 10 ps, which check-timing-model must report.
set model [expr {$argc > 0 ? [lindex $argv 0] : "build/flow/handoff/debander_slow.lib"}]
set channel [open $model]
set lines [split [read -nonewline $channel] \n]
close $channel

set pin ""
set timing_type ""
set in_table 0
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
    set in_table [expr {$pin eq "pix_in_de" && $timing_type eq "setup_rising"}]
  } elseif {$in_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.2f [expr {$value + 10}]}] ,]$tail
    incr changed
    if {[string match *)\;* $tail]} {
      set in_table 0
    }
  }
  lappend result $line
}
if {!$changed} {
  puts stderr "shift_arc: no setup arc of pix_in_de in $model"
  exit 1
}

set channel [open $model w]
puts $channel [join $result \n]
close $channel
puts "shift_arc: $changed rows of the pix_in_de setup arc moved by 10 ps"
