# ==============================================================================
# eco.tcl : lnb_part hold, slew and load repair on the routed partition
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set routed   [file join $build 5_2_route.odb]
set result   [file join $build 5_3_eco.odb]
set spef     [file join $build 5_2_route.spef]
set target   5.0
set margin   10.0
set slew_margin 10

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session of its own
# and the repair below starts from the routed database as written.
if {[info exists ::env(PART_ECO_EXTRACT)]} {
  part_load 5_2_route.odb {ss}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::kit_platform rcx_patterns.rules]
  write_spef $spef
  exit
}
exec env PART_ECO_EXTRACT=1 openroad -no_init -no_splash -exit -threads [thread_count] \
  [info script] >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Hold on extracted parasitics
# ------------------------------------------------------------------------------

part_load 5_2_route.odb {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
part_timing_report [file join $reports 5_3_eco_before.txt] "routed, extracted, before the hold ECO"

# The placed estimate of the scan enable's long nets was up to 50 ps under
# their extracted slew, so slew and load are judged here too.
proc eco_electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ------------------------------------------------------------------------------
# Early registers
# ------------------------------------------------------------------------------

# A register whose clock arrives more than 35 ps ahead of the mean at SS gets
# delay buffers ahead of its clock pin, since the port budgets hold every
# port register to within 5% of the period of the mean.
set block  [ord::get_db_block]
set before [eco_snapshot $block]
set_global_routing_layer_adjustment $part_min_layer-$part_max_layer 0.25
global_route -start_incremental
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend arrivals [list $pin [expr {[dict get $corners ss] * 1e12}]]
}
set mean_arrival [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
set early 0
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival >= $mean_arrival - 35.0} continue
  set pads [expr {max(1, int(round(($mean_arrival - $arrival) / 22.0)))}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set pad 0} {$pad < $pads} {incr pad} {
    set net [get_full_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clk_early_buf -net_name clk_early]
    set pin [get_pins -of_objects $buffer -filter "name == A"]
  }
  puts [format "eco: %s clocked %.1f ps ahead of the mean, %d delay buffers" [get_full_name [lindex $entry 0]] [expr {$mean_arrival - $arrival}] $pads]
  incr early
}

file delete [file join $reports 5_3_eco_drc.rpt]
set hold [worst_slack -min]
lassign [eco_electrical] slews caps
puts [format "eco: hold %.1f ps, %d slew and %d load violations, %d early registers" $hold $slews $caps $early]
if {$hold >= $target && $slews == 0 && $caps == 0 && $early == 0} {
  puts [format "eco: hold at least %.1f ps, nothing to repair" $target]
  file copy -force $routed $result
  exit
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Slew and load are repaired too, on the extracted parasitics, since the
# touched nets are routed again anyway.
# Delay buffers on a clock pin take hold margin from the paths into that
# register, so hold is repaired after them whatever the slack before.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {$hold < $target || $early > 0} {
  repair_timing -hold -hold_margin $margin
}
lassign [eco_electrical] slews caps
puts [format "eco: after repair, hold %.1f ps, %d slew and %d load violations" [worst_slack -min] $slews $caps]

eco_legalize $block $before

# ------------------------------------------------------------------------------
# Reroute the touched nets
# ------------------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires and is routed
# again, and so does every net on the cells beside it. An untouched
# neighbour's pin otherwise kept its old wires and could be left without
# an access point (DRT-1231 on a scan input, after 17 minutes).
set changed [eco_changed $block $before]
set buckets {}
set bucket_size [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    dict lappend buckets "$x,[expr {[$box yMin] / $bucket_size}]" $inst
  }
}

set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  set neighbours {}
  for {set x [expr {[$box xMin] / $bucket_size - 1}]} {$x <= [$box xMax] / $bucket_size + 1} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_size - 1}]} {$y <= [$box yMin] / $bucket_size + 1} {incr y} {
      if {[dict exists $buckets "$x,$y"]} {
        lappend neighbours {*}[dict get $buckets "$x,$y"]
      }
    }
  }
  foreach neighbour [lsort -unique $neighbours] {
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells changed"

# Scan inputs lost their access points in the first ECO, so every scan
# connection is routed again too.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental route can report a few edges over capacity, which the
# detailed router then clears.
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]

eco_detailed_route $block [file join $reports 5_3_eco_drc.rpt]

report_design_area
write_db $result
