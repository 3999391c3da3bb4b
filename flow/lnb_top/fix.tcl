# ==============================================================================
# fix.tcl : lnb_top last repairs on the ECO's routed, extracted database
# ==============================================================================

# The ECO's rounds size and swap Vt only, and route every net again each
# round, which moved setup by 22 ps between two rounds (run top-route-10).
# What they leave is repaired here in rounds, and only the nets whose pins
# changed are routed again, so that every other wire keeps its extracted
# parasitics.
#
# In top-route-10 the ECO left u_drain.drn_addr[4] to g_part[2] at
# -19.4 ps with every repeater on it at its largest size, and the resizer's
# own buffering failed on each of its drivers (RSZ-0075). The path doubles
# back: wire20569 in the middle channel drove place14374 60 um south in the
# channel between g_part[1] and g_part[2], whose other load, wire17470,
# stood back in the middle channel 46 um from wire20569. Such a load is
# moved onto the net ahead of the buffer that it doubles back through.

source flow/lnb_top/common.tcl
source flow/common/eco.tcl
source flow/lnb_top/repair.tcl

# The parasitics come before the SDC, as in the ECO, so that the port
# budgets' reference register is the one that sign-off takes.
load_stage 5_3_eco {ss ff}
annotate 5_3_eco
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc
set test_enables [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_enables

set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# On each failing setup path, a buffer B between a driver D and the next
# stage's input L on the path is a detour when D to B to L is at least 40 um
# and half as long again as D to L, and B keeps another load. L then moves
# onto D's net. D is the net's driver as the netlist stands after the
# moves before it. Returns the nets whose pins changed.
proc remove_detours {paths} {
    set nets {}
    set moved {}
    foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                      -sort_by_slack] {
        if {[get_property $path slack] >= 0} break
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        # Points alternate between a stage's input and its output: D/Y B/A B/Y L/A
        for {set i 0} {$i + 3 < [llength $pins]} {incr i} {
            lassign [lrange $pins $i [expr {$i + 3}]] d_out b_in b_out l_in
            if {[get_property $d_out direction] ne "output" || [get_property $b_in direction] ne "input"} continue
            set buffer [get_cells -of_objects $b_in]
            if {[get_cells -of_objects $b_out] ne $buffer ||
                ![get_property [get_lib_cells -of_objects $buffer] is_buffer]} continue
            if {[get_property $l_in direction] ne "input" || [dict exists $moved [get_full_name $l_in]]} continue
            set out_net [get_nets -of_objects $b_out]
            set loads [get_pins -of_objects $out_net -filter "direction==input"]
            if {[llength $loads] < 2} continue
            # The driver as the netlist now stands, after earlier moves
            set in_net [get_nets -of_objects $b_in]
            set driver [get_pins -of_objects $in_net -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set d [pin_location $driver]
            set b [pin_location $b_in]
            set l [pin_location $l_in]
            set through [expr {[distance $d $b] + [distance $b $l]}]
            set direct [distance $d $l]
            if {$through < 40.0 || $through < 1.5 * $direct} continue
            set iterm [sta::sta_to_db_pin $l_in]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $in_net]
            dict set moved [get_full_name $l_in] 1
            dict set nets [get_full_name $in_net] 1
            dict set nets [get_full_name $out_net] 1
            puts [format "fix: %s moved from %s onto %s (%.1f um through %s, %.1f um direct)" \
                [get_full_name $l_in] [get_full_name $out_net] [get_full_name $in_net] $through \
                [get_full_name $buffer] $direct]
        }
    }
    return [dict keys $nets]
}

# ------------------------------------------------------------------------------
# Rounds of repair, reroute of the changed nets, and extraction
# ------------------------------------------------------------------------------

# In signoff-6 one round left place14541/A at 320.2 ps against 320 ps: the
# pin ends a 131 um hop from the middle channel to the south strip, driven
# by a BUFx6f, and repair_design, which added a buffer elsewhere, left it
# (run top-fix-2). The timer's slew violators are mended first by sizing
# their drivers, as in the ECO. A round with margins of 12 ps for setup
# and 5% for slew changed 37 cells, and its routes read -32.9 ps (place14506
# at the end of another such hop, 334.5 ps of slew at its input). So the
# margins stay small, each round is judged on its own extraction, and the
# next round repairs what that extraction shows; the best round is kept.
set fix_setup_target 0.0
set fix_setup_margin 5.0
set fix_hold_margin 2.0
set fix_rounds 3

proc route_changed {block rewired changed} {
    global build_dir
    set nets {}
    foreach name $rewired {
        dict set nets $name [$block findNet $name]
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    puts "fix: [dict size $nets] nets routed again"
    route_nets $block [dict values $nets] $build_dir/5_4_fix_drc.rpt
}

set best_stage 5_3_eco
set best_merit [merit [summary fix "before"] $fix_setup_target]
for {set round 1} {$round <= $fix_rounds} {incr round} {
    set before [eco_snapshot $block]
    global_route -start_incremental
    set rewired [remove_detours 20]
    unset_case_analysis $test_enables
    mend_slew
    set_case_analysis 0 $test_enables
    # From the second round on, repair_design stops on the global routes that
    # the round before left (RSZ-0074 in signoff-12's second round: "found
    # route to 1 pins, expected 9" on net11608). On that run's ECO database,
    # with the setup target raised to 20 ps so that a second round runs, the
    # stage stopped there the same way, and with repair_design left out of
    # the second round (no slew or load violation) the round ran through.
    # It runs there only where the timer still reads such a violation, and
    # can then still stop.
    if {$round == 1 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        repair_design -slew_margin 2 -cap_margin 2
    }
    repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp
    # The ECO leaves a hold endpoint alone when its setup slack cannot pay
    # for every delay buffer that the endpoint wants: in signoff-12 it left
    # u_drain.u_fifo.read_ptr[3] (from drain_ready) at -0.4 ps of hold at FF,
    # with 46.6 ps of setup against the 60 ps that two buffers ask, and this
    # stage then repaired setup only. The resizer's hold repair mends such an
    # endpoint without breaking setup.
    repair_timing -hold -hold_margin $fix_hold_margin
    summary fix "round $round, estimate"
    eco_legalize $block $before
    set changed [eco_changed $block $before]
    puts "fix: round $round, [llength $changed] cells new, resized or moved, [llength $rewired] nets rewired"
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_4_fix_congestion.rpt
    if {![llength $changed] && ![llength $rewired]} {
        puts "fix: round $round changed nothing; the rounds stop"
        break
    }
    route_changed $block $rewired $changed
    save_stage 5_4_fix_round$round

    extract 5_4_fix_round$round
    annotate 5_4_fix_round$round
    set figures [summary fix "round $round, extracted"]
    set round_merit [merit $figures $fix_setup_target]
    if {$round_merit > $best_merit} {
        set best_stage 5_4_fix_round$round
        set best_merit $round_merit
    }
    puts [format "fix: round %d merit %.1f, best %s (%.1f)" $round $round_merit $best_stage $best_merit]
    if {$round_merit >= 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The rounds' own databases stay for reading; the stage's result is the best.
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -digits 1
puts [format "fix: the result is %s (merit %.1f)" $best_stage $best_merit]
file copy -force $build_dir/$best_stage.odb $build_dir/5_4_fix.odb
file copy -force $build_dir/$best_stage.spef $build_dir/5_4_fix.spef
