# ==============================================================================
# hold.tcl : lnb_part last hold endpoints on the routed partition
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set routed [file join $build 5_3_eco.odb]
set result [file join $build 5_4_hold.odb]
set spef   [file join $build 5_3_eco.spef]
set target 2.0

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session of its own.
if {[info exists ::env(PART_HOLD_EXTRACT)]} {
  part_load 5_3_eco.odb {ss}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::kit_platform rcx_patterns.rules]
  write_spef $spef
  exit
}
exec env PART_HOLD_EXTRACT=1 openroad -no_init -no_splash -exit -threads [thread_count] \
  [info script] >@ stdout 2>@ stderr

part_load 5_3_eco.odb {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------

# A hold repair on nets that had no wires yet can leave an endpoint a few ps
# short once routed. Each endpoint under the target at FF, in either mode's
# hold, gets one delay buffer ahead of its pin.
set block  [ord::get_db_block]
set before [eco_snapshot $block]
set_global_routing_layer_adjustment $part_min_layer-$part_max_layer 0.25
global_route -start_incremental

set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  if {[get_property $path slack] >= $target} break
  dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
}
set count 0
dict for {name pin} $endpoints {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [list $pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_last_buf -net_name hold_last
  puts "hold: delay buffer ahead of $name"
  incr count
}
if {$count == 0} {
  puts [format "hold: every endpoint at least %.1f ps, nothing to change" $target]
  file copy -force $routed $result
  exit
}

eco_legalize $block $before

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

set touched {}
foreach inst [eco_changed $block $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion
eco_detailed_route $block [file join $reports 5_4_hold_drc.rpt]

write_db $result
