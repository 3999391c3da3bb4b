# ==============================================================================
# eco.tcl : lnb_top repair on the routed, extracted top
# ==============================================================================

source flow/lnb_top/common.tcl

set spef $build_dir/5_2_route.spef

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session of its own
# and the repair below starts from the routed database as written.
if {[info exists ::env(TOP_ECO_EXTRACT)]} {
    load_stage 5_2_route
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $spef
    exit
}
exec env TOP_ECO_EXTRACT=1 openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) \
    [info script] >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

load_stage 5_2_route {ss ff}
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# The partitions' scan_en pins ask a setup time that only the free scan
# enable of the flow's timing sees. Sign-off holds scan_en in every mode.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == lnb_part"] -filter "name == scan_en"]

proc eco_summary {label} {
    puts [format "eco %-7s setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  slew %d  load %d" $label \
        [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_summary before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -setup_margin 5
repair_timing -hold -hold_margin 8 -max_buffer_percent 10

eco_summary after

# Only new and resized cells move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend unchanged [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $unchanged {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/5_3_eco_congestion.rpt

# An incremental detailed route stopped twice with DRT-1231, on a scan input
# and on a data pin of untouched cells, each time after 25 minutes. Every
# wire is routed again instead, along the global route's guides, which
# takes less time than the incremental attempts did.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_thread_count $::env(TOP_THREADS)
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 30 -verbose 1
if {![design_is_routed]} {
    error "nets left unrouted"
}

report_design_area
save_stage 5_3_eco
