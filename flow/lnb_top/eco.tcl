# ==============================================================================
# eco.tcl : lnb_top repair on the routed, extracted top
# ==============================================================================

source flow/lnb_top/common.tcl
source flow/common/eco.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session of its own
# on the database as written.
if {[info exists ::env(TOP_ECO_EXTRACT)]} {
    set stage $::env(TOP_ECO_EXTRACT)
    load_stage $stage
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    exit
}

proc extract {stage} {
    exec env TOP_ECO_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) \
        [info script] >@ stdout 2>@ stderr
}

proc annotate {stage} {
    global build_dir
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$stage.spef
    }
}

# The fanout count is left out: sta::max_fanout_violation_count crashed in
# CheckFanouts::check on this design, and sign-off counts fanout itself.
proc eco_summary {label} {
    set figures [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [format "eco %-14s setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  slew %d  load %d" \
        $label {*}$figures]
    return $figures
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract 5_2_route
load_stage 5_2_route {ss ff}
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc
annotate 5_2_route

# Repair sees the test enables held as each sign-off mode holds them.
set test_enables [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_enables
eco_summary "before"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Rounds of repair, reroute and extraction
# ------------------------------------------------------------------------------

# A repeater sized on a net without wires can miss its slew once routed, so
# each round is judged on the extraction of its own routing. No repeater
# drives more than 100 um of wire, under the reach of the smallest buffer.
for {set round 1} {$round <= 2} {incr round} {
    set before [eco_snapshot $block]
    global_route -start_incremental

    unset_case_analysis $test_enables
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
    set_case_analysis 0 $test_enables
    repair_timing -setup -skip_last_gasp -setup_margin 5
    repair_hold_in_modes 8 10
    eco_summary "round $round, estimate"

    eco_legalize $block $before
    set changed [eco_changed $block $before]
    puts "eco: round $round changed [llength $changed] cells"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/5_3_eco_congestion.rpt

    # An incremental detailed route stopped twice with DRT-1231, on a scan
    # input and on a data pin of untouched cells, each time after 25
    # minutes. Every wire is routed again instead, along the global route's
    # guides, which takes less time than the incremental attempts did.
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 30 -verbose 1
    if {![design_is_routed]} {
        error "nets left unrouted"
    }
    save_stage 5_3_eco_round$round

    extract 5_3_eco_round$round
    annotate 5_3_eco_round$round
    lassign [eco_summary "round $round, extracted"] setup hold_ss hold_ff slews loads
    if {$slews + $loads == 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
if {$slews + $loads > 0} {
    error "eco: $slews slew and $loads load violations left after the last round"
}

report_design_area
save_stage 5_3_eco
