# ==============================================================================
# eco.tcl : lnb_top repair on the routed, extracted top
# ==============================================================================

source flow/lnb_top/common.tcl
source flow/common/eco.tcl
source flow/lnb_top/repair.tcl

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract 5_2_route
# The parasitics come before the SDC: the port budgets' reference register
# is the one whose clock arrival is nearest the mean when the SDC is read,
# and sign-off reads it with the parasitics annotated. In signoff-4 the SDC
# was read first, took another register, and read +13.8 ps of hold at
# in_data[92] where sign-off read -17.6 ps; read after the parasitics, the
# same session reads -15.6 ps there.
load_stage 5_2_route {ss ff}
annotate 5_2_route
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc

# Repair sees the test enables held as each sign-off mode holds them.
set test_enables [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_enables

# A round is kept only if its merit improves on the best database so far,
# which begins as the routed one.
#
# An incremental detailed route stopped with DRT-1231 on a scan enable pin
# of an untouched flop, 20 um or more from any changed cell, whatever the
# margin of wires released around the changes (1, 3 and 6 um). Every wire
# is routed again instead, along the incremental global route.
proc route_changes {block} {
    global build_dir
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    route_nets $block $nets $build_dir/5_3_eco_drc.rpt
}

set best_stage 5_2_route
set best_merit [merit [summary eco "routed"]]

# As in the global route: M8 named as top layer with no capacity, so that
# M7 over the partitions is routable.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Targeted repairs
# ------------------------------------------------------------------------------

# Hold endpoints under the target get delay buffers right ahead of their
# pins, one for each 10 ps short and three at most, so that no shared fan-out
# is delayed. An endpoint without 25 ps of setup slack for each buffer and
# 10 ps more is left alone.
proc delay_hold_endpoints {target} {
    global test_enables
    set endpoints {}
    foreach value {0 1} {
        unset_case_analysis $test_enables
        set_case_analysis $value $test_enables
        foreach path [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
                          -sort_by_slack] {
            set slack [get_property $path slack]
            if {$slack >= $target} break
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {![dict exists $endpoints $name] || [lindex [dict get $endpoints $name] 0] > $slack} {
                dict set endpoints $name [list $slack $pin]
            }
        }
    }
    unset_case_analysis $test_enables
    set_case_analysis 0 $test_enables
    set added 0
    dict for {name entry} $endpoints {
        lassign $entry slack pin
        set count [expr {min(3, int(ceil(($target - $slack) / 10.0)))}]
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 25 * $count + 10} {
            puts [format "eco: hold endpoint %s left alone, setup slack %.1f ps" $name \
                [get_property [lindex $paths 0] slack]]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [list $pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_eco_buf -net_name hold_eco
            incr added
        }
    }
    puts "eco: [dict size $endpoints] hold endpoints under $target ps, $added delay buffers"
}

# ------------------------------------------------------------------------------
# Rounds of repair, reroute and extraction
# ------------------------------------------------------------------------------

# Each round is judged on the extraction of its own routing. Slew is mended
# by sizing, setup by sizing and Vt only, and hold by buffers beside the
# endpoints, so that no net of a met path moves.
for {set round 1} {$round <= 4} {incr round} {
    set before [eco_snapshot $block]
    global_route -start_incremental

    unset_case_analysis $test_enables
    mend_slew
    set_case_analysis 0 $test_enables
    repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
    # Flat timing reads hold about 5 ps worse than the partition's views where
    # a partition launches (release-1: -1.4 ps flat at u_gather.slot_data_q[66]
    # against at least +4.5 ps by the views), so the target keeps 10 ps.
    delay_hold_endpoints 10.0
    summary eco "round $round, estimate"

    eco_legalize $block $before
    set changed [eco_changed $block $before]
    puts "eco: round $round changed [llength $changed] cells"
    if {![llength $changed]} {
        break
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/5_3_eco_congestion.rpt
    if {[catch {route_changes $block} message]} {
        puts "eco: round $round could not be routed ($message); the rounds stop"
        break
    }
    save_stage 5_3_eco_round$round

    extract 5_3_eco_round$round
    annotate 5_3_eco_round$round
    set figures [summary eco "round $round, extracted"]
    set round_merit [merit $figures]
    if {$round_merit <= $best_merit} {
        puts [format "eco: round %d (%.1f) is no better than %s (%.1f); the rounds stop" \
            $round $round_merit $best_stage $best_merit]
        break
    }
    set best_stage 5_3_eco_round$round
    set best_merit $round_merit
    lassign $figures setup hold_ss hold_ff slews loads
    if {$slews + $loads == 0 && min($setup, $hold_ss, $hold_ff) >= 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The rounds' own databases stay for reading; the stage's result is the best.
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
puts [format "eco: the result is %s (merit %.1f)" $best_stage $best_merit]
file copy -force $build_dir/$best_stage.odb $build_dir/5_3_eco.odb
file copy -force $build_dir/$best_stage.spef $build_dir/5_3_eco.spef
