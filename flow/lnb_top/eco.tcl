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

# A round's merit: the sum of the negative worst slacks (ps), and 1 ps more
# for each slew or load violation. A round is kept only if it improves on the
# best database so far, which begins as the routed one.
proc merit {figures} {
    lassign $figures setup hold_ss hold_ff slews loads
    expr {min($setup, 0) + min($hold_ss, 0) + min($hold_ff, 0) - $slews - $loads}
}

# An incremental detailed route stopped with DRT-1231 on a scan enable pin
# of an untouched flop, 20 um or more from any changed cell, whatever the
# margin of wires released around the changes (1, 3 and 6 um). Every wire
# is routed again instead, along the incremental global route.
proc route_changes {block} {
    global build_dir
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The detailed router takes its top layer from the global router's
    # range, and M8 stays for the supply.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set failed [catch {eco_detailed_route $block $build_dir/5_3_eco_drc.rpt} message]
    set_routing_layers -signal M2-M8 -clock M4-M7
    if {$failed} {
        error $message
    }
}

set best_stage 5_2_route
set best_merit [merit [eco_summary "routed"]]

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

# Pins over their slew limit, as the timer reports them
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

# A buffer or inverter that drives a pin over its slew limit is taken two
# sizes up. Repair_design would add repeaters instead, and one that it put on
# the drain_ready fan-out in an earlier attempt cost 100 ps of setup. A
# driver that cannot grow (an AND2x6 on that fan-out) gets a repeater half
# way to the load pin that is over its limit, driving that pin alone.
set size_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc larger_size {inst} {
    global size_ladders
    set master [get_property $inst ref_name]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        return ""
    }
    foreach ladder $size_ladders {
        set step [lsearch -exact $ladder $size]
        if {$step < 0} continue
        set bigger [lindex $ladder [expr {min($step + 2, [llength $ladder] - 1)}]]
        if {$bigger ne $size} {
            return [lindex [get_lib_cells */${bigger}_ASAP7_75t_$flavour] 0]
        }
    }
    return ""
}
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
# Partition outlines in um: no repeater can stand inside one.
proc partition_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "lnb_part"} continue
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    return $boxes
}
proc inside_partition {boxes x y} {
    foreach box $boxes {
        lassign $box xl yl xh yh
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
            return 1
        }
    }
    return 0
}

# Half way along an L-shaped route from the driver to the load, on the L
# whose corner and half-way point lie outside the partitions, the vertical
# leg first. In run signoff-3 the straight line's middle fell inside a
# partition, and the legalizer moved the repeater three quarters along a
# 213 um route, where it cost 160 ps of setup.
proc repeater_location {x0 y0 x1 y1} {
    set boxes [partition_boxes]
    set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        lassign $corner xc yc
        if {[inside_partition $boxes $xc $yc]} continue
        set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
        if {$half <= $first} {
            set t [expr {$first > 0 ? $half / $first : 0.0}]
            set point [list [expr {$x0 + ($xc - $x0) * $t}] [expr {$y0 + ($yc - $y0) * $t}]]
        } else {
            set t [expr {($half - $first) / max(abs($x1 - $xc) + abs($y1 - $yc), 1e-3)}]
            set point [list [expr {$xc + ($x1 - $xc) * $t}] [expr {$yc + ($y1 - $yc) * $t}]]
        }
        if {![inside_partition $boxes {*}$point]} {
            return $point
        }
    }
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc mend_slew {} {
    set resized 0
    set repeaters 0
    set drivers {}
    set partition_pins {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] eq "input" &&
            [get_property [get_cells -of_objects $pin] ref_name] eq "lnb_part"} {
            lappend partition_pins $pin
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict lappend drivers [get_full_name $driver] [list $driver $pin]
        }
    }
    dict for {name entries} $drivers {
        set driver [lindex $entries 0 0]
        set inst [get_cells -of_objects $driver]
        set bigger [larger_size $inst]
        if {$bigger ne ""} {
            replace_cell $inst $bigger
            incr resized
            continue
        }
        foreach entry $entries {
            set load [lindex $entry 1]
            if {[get_property $load direction] ne "input"} continue
            lassign [pin_location $driver] x0 y0
            lassign [pin_location $load] x1 y1
            insert_buffer -net [get_full_name [get_nets -of_objects $load]] -buffer_cell BUFx6f_ASAP7_75t_R \
                -load_pins [list $load] -location [repeater_location $x0 $y0 $x1 $y1] \
                -buffer_name slew_eco_buf -net_name slew_eco
            incr repeaters
        }
    }
    # A partition input holds the 100 ps budget of the partition's view, which
    # a long wire misses whatever drives it. A buffer just outside the
    # partition's south edge, under the pin, drives that pin alone.
    foreach pin $partition_pins {
        lassign [pin_location $pin] x y
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell BUFx4f_ASAP7_75t_R \
            -load_pins [list $pin] -location [list $x [expr {$y - 1.0}]] \
            -buffer_name slew_pin_buf -net_name slew_pin
    }
    puts "eco: $resized slew drivers sized up, $repeaters repeaters added,\
        [llength $partition_pins] partition inputs buffered beside their pins"
}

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
    eco_summary "round $round, estimate"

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
    set figures [eco_summary "round $round, extracted"]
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
