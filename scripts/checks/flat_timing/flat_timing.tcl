# ==============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ==============================================================================

# Port budgets count from sign-off's reference registers, never from the
# flat session's own mean arrival.
if {![info exists ::env(FLAT_PORT_REFERENCE)] || $::env(FLAT_PORT_REFERENCE) eq ""} {
  error "flat: FLAT_PORT_REFERENCE is not set"
}
source [file join [file dirname [info script]] load.tcl]

set report [flat_input FLAT_REPORT]
puts "flat: $flat_top with [llength $flat_copies] block copies"

# Parasitics must reach every loaded net of every copy. Unused inputs (such as
# ahb_hprot) drive nothing and have no parasitics, so they are not counted.
report_parasitic_annotation -report_unannotated > $report.annotation.txt
set handle [open $report.annotation.txt]
set body ""
regexp {unannotated drivers\.\n(.*?)Found} [read $handle] -> body
close $handle
set unannotated 0
foreach name [split [string trim $body] \n] {
  set name [string trim $name]
  set escaped [string map {[ \\[ ] \\]} $name]
  set object ""
  set net ""
  foreach pattern [list $name $escaped] {
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
      set net [get_nets -quiet $pattern]
    }
    if {$object eq ""} {
      set object [get_pins -quiet $pattern]
      set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    }
  }
  if {$object eq ""} {
    incr unannotated
    puts "unannotated $name (not found)"
    continue
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] > 0} {
    incr unannotated
    puts "unannotated $name"
  }
}
puts "ANNOTATION unannotated $unannotated"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach check [flat_input FLAT_CHECKS] {
  set delay [dict get {setup max hold min} $check]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  puts [format "RESULT %s wns %.1f tns %.1f failing %d" $check $worst $total $failing]
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report.$check.paths.txt
}
