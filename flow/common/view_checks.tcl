# ==============================================================================
# view_checks.tcl : a timing view's input setup and hold figures with derates
# ==============================================================================

# write_timing_model sets the SDC's derates aside while it times the block, so
# the setup and hold figure that it writes for each input holds nominal delays:
# the data path is not made 5% slower nor the register's clock 5% faster (for
# setup; the other way round for hold). The top cannot add that back, because
# a check figure is not a delay that its own derates scale. In run signoff-11
# the partition view's setup figure at col_valid read -84.8 ps where the
# derated paths give -63.3 ps, and flat timing failed by 2.9 ps on a path
# that the top read at +7.3 ps. The view's clock-to-output arcs are delays and
# take the top's derates like any cell's.
#
# view_derate_checks times every input of the loaded block again in the
# current session, with the derates in place and otherwise as the model does:
# an input delay of 0 on the ideal edge of a clock, no clock uncertainty and
# no output timed. A setup figure is then the clock period less the input's
# worst setup slack, and a hold figure the negative of its worst hold slack,
# for a rising and a falling input each. Each clock of the list is timed in a
# pass of its own, with the inputs launched on it and the paths to the other
# clocks' registers left out, and gives the figures of the arcs whose related
# pin is that clock. Each figure is timed at each input slew of the list and
# written as a table over the slew at the input (constrained_pin_transition),
# so that the next level reads it at the slew that it brings. The model timed
# setup at model_slews' first entry and hold at its second, and so the
# partition's single figures read the top's setup up to 15 ps worse than the
# derated path at the slew that the top brought there (same run).
#
# The inputs named in keep keep the model's single figures. They suit an
# input whose paths end under a set_max_delay, which the period does not
# bound.
#
# The procedure rewrites the figures in the view file and fails where a
# figure at the model's slew comes out smaller than the model's (derates only
# add) or more than a tenth of the period above it, where an input with a
# check in the view has no timed path, or where the file's layout is not the
# one that it reads. It returns the largest change at the model's slew in ps.
# The session's port delays, input slews, uncertainty and exceptions are
# changed: call it last.
proc view_derate_checks {view_file clocks slews model_slews {keep {}}} {
  set inputs [all_inputs -no_clocks]
  foreach clock $clocks {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  set_false_path -to [all_outputs]
  set model_index {}
  foreach kind {setup hold} slew $model_slews {
    set at [lsearch -exact -real $slews $slew]
    if {$at < 0} {
      error "view_derate_checks: the model's $kind slew $slew ps is not one of $slews"
    }
    dict set model_index $kind $at
  }

  # Setup and hold figures of every input, rising and falling, by clock and
  # slew
  set figures [dict create]
  set periods [dict create]
  foreach clock $clocks {
    dict set periods $clock [get_property [get_clocks $clock] period]
    # An input delay on the same clock is replaced, also one with a reference
    # pin, which may not be unset; the previous pass's delays are unset.
    if {[info exists previous]} {
      unset_input_delay -clock [get_clocks $previous] $inputs
    }
    set_input_delay 0 -clock $clock $inputs
    set previous $clock
    foreach other $clocks {
      if {$other ne $clock} {
        set_false_path -from [get_clocks $clock] -to [get_clocks $other]
      }
    }
    foreach slew $slews {
      set_input_transition $slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach side {max min} kind {setup hold} {
          foreach edge {rise fall} {
            set slack [get_property $port slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
              set figure ""
            } else {
              set figure [expr {$kind eq "setup" ? [dict get $periods $clock] - $slack : -$slack}]
            }
            dict lappend figures "$name $clock $kind $edge" $figure
          }
        }
      }
    }
  }

  set handle [open $view_file]
  set lines [split [read $handle] "\n"]
  close $handle

  set pin ""
  set related ""
  set kind ""
  set edge ""
  set changed 0
  set largest 0.0
  set template 0
  set out {}
  foreach line $lines {
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(view_input_slew) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"[join [lmap slew $slews {format %.5f $slew}] {, }]\");"
      lappend out "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set kind ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set kind [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
      set edge ""
    } elseif {$pin in $keep} {
      # left as the model wrote it
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent which]} {
      set edge $which
      set line "${indent}${which}_constraint(view_input_slew) \{"
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
      if {$kind eq "" || $related ni $clocks} {
        error "view_derate_checks: $pin: a constraint outside a setup or hold arc of a listed clock in $view_file"
      }
      set key "$pin $related $kind $edge"
      if {![dict exists $figures $key]} {
        error "view_derate_checks: no input port $pin for $view_file"
      }
      set row [dict get $figures $key]
      if {"" in $row} {
        error "view_derate_checks: $pin ($edge) has a $kind arc to $related but no timed path"
      }
      set model [lindex $row [dict get $model_index $kind]]
      set ceiling [expr {$old + 0.1 * [dict get $periods $related]}]
      if {$model < $old - 0.01 || $model > $ceiling} {
        error [format "view_derate_checks: %s %s %s to %s %.3f ps with derates, against the model's %.3f ps" \
                 $pin $edge $kind $related $model $old]
      }
      set largest [expr {max($largest, $model - $old)}]
      set line "$head[join [lmap figure $row {format %.5f $figure}] {, }]$tail"
      incr changed
      set edge ""
    }
    lappend out $line
  }
  if {!$template || $changed == 0} {
    error "view_derate_checks: no table template or no setup and hold figure in $view_file"
  }

  set handle [open $view_file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "view_derate_checks: %d setup and hold figures of %s written with derates at input slews of %s ps, largest change %.1f ps at the model's slews" \
          $changed $view_file [join $slews {, }] $largest]
  return $largest
}
