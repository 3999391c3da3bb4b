# ==============================================================================
# hold.tcl : lnb_top hold repair of the paths that a partition launches
# ==============================================================================

# The partition's fast timing view gives each output one clock-to-output
# arc, and write_timing_model takes it with the late derate (1.05). A hold
# path launched inside a partition is timed with the early derate (0.95) in
# flat timing, so the top's own stages read such paths too well: in run
# signoff-14, g_part[1].u_part/dx_data[9] to u_gather.slot_data_q[25] read
# +12.3 ps of hold at FF by the views and -1.4 ps in flat timing. The arc is
# 228.8 ps in the view; the flat path from the partition's clock pin to the
# same output took 203.8 ps. On that run's fixed database, an early derate
# of 0.89 on the partitions' arcs gave -1.4, -0.1 and +0.7 ps at the three
# endpoints that flat timing read at -1.4, 0.0 and +0.8 ps. This stage times
# hold with that derate and repairs it on the routed database; only the
# nets whose pins change are routed again.

source flow/lnb_top/common.tcl
source flow/common/eco.tcl
source flow/lnb_top/repair.tcl

load_stage 5_4_fix {ss ff}
annotate 5_4_fix
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc
set test_enables [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_enables

set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]

set partition_early_derate 0.89
set hold_target 5.0
set_timing_derate -early -cell_delay $partition_early_derate [get_cells g_part*]

# ------------------------------------------------------------------------------
# Endpoints under the target, in both modes
# ------------------------------------------------------------------------------

proc short_endpoints {target} {
    global test_enables
    set endpoints {}
    foreach value {0 1} {
        unset_case_analysis $test_enables
        set_case_analysis $value $test_enables
        foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 500 \
                          -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$slack >= $target} break
            set name [get_full_name [get_property $path endpoint]]
            puts [format "hold: %s %.1f ps from %s (scan_en %d)" $name $slack \
                [get_full_name [get_property $path startpoint]] $value]
            dict set endpoints $name 1
        }
    }
    unset_case_analysis $test_enables
    set_case_analysis 0 $test_enables
    return [dict keys $endpoints]
}

summary hold "before"
set short [short_endpoints $hold_target]
puts "hold: [llength $short] endpoints under $hold_target ps with the partitions' arcs derated by $partition_early_derate"

# ------------------------------------------------------------------------------
# Repair, legalization, routing of the changed nets and extraction
# ------------------------------------------------------------------------------

set before [eco_snapshot $block]
global_route -start_incremental
repair_hold_in_modes $hold_target 2
eco_legalize $block $before
set changed [eco_changed $block $before]
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_5_hold_congestion.rpt
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "hold: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
if {[dict size $nets]} {
    route_nets $block [dict values $nets] $build_dir/5_5_hold_drc.rpt
}
save_stage 5_5_hold
extract 5_5_hold
annotate 5_5_hold

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set figures [summary hold "extracted"]
set left [short_endpoints 0.0]
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators
lassign $figures setup hold_ss hold_ff slews loads
if {[llength $left] || $setup < 0 || $slews + $loads > 0} {
    error "hold: [llength $left] hold misses, setup $setup ps, $slews slew and $loads load violations after repair"
}
