# ==============================================================================
# repair.tcl : lnb_top procedures of the ECO and fix stages on the routed top
# ==============================================================================

# Sourced by eco.tcl and fix.tcl after flow/lnb_top/common.tcl and
# flow/common/eco.tcl.

# ------------------------------------------------------------------------------
# Extraction, parasitics and figures
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session of its own
# on the database as written: the stage's script runs again with
# TOP_EXTRACT naming the database, and stops here.
if {[info exists ::env(TOP_EXTRACT)]} {
    set stage $::env(TOP_EXTRACT)
    load_stage $stage
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    exit
}

proc extract {stage} {
    exec env TOP_EXTRACT=$stage openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) \
        [info script] >@ stdout 2>@ stderr
}

proc annotate {stage} {
    global build_dir
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$stage.spef
    }
}

# Worst setup and hold slack, and the slew and load violations. The fanout
# count is left out: sta::max_fanout_violation_count crashed in
# CheckFanouts::check on this design, and sign-off counts fanout itself.
proc summary {stage label} {
    set figures [list [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [format "%s %-20s setup SS %7.1f ps  hold SS %7.1f ps  hold FF %7.1f ps  slew %d  load %d" \
        $stage $label {*}$figures]
    return $figures
}

# A round's merit: the shortfall of setup against a target and the hold
# misses (ps), and 1 ps more for each slew or load violation.
proc merit {figures {setup_target 0.0}} {
    lassign $figures setup hold_ss hold_ff slews loads
    expr {min($setup - $setup_target, 0) + min($hold_ss, 0) + min($hold_ff, 0) - $slews - $loads}
}

# ------------------------------------------------------------------------------
# Detailed route of the given nets
# ------------------------------------------------------------------------------

# The nets lose their wires and are routed again along the incremental
# global route. The detailed router takes its top layer from the global
# router's range, and M8 stays for the supply.
proc route_nets {block nets report} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set failed [catch {eco_detailed_route $block $report} message]
    set_routing_layers -signal M2-M8 -clock M4-M7
    if {$failed} {
        error $message
    }
}

# ------------------------------------------------------------------------------
# Slew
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
    puts "slew: $resized drivers sized up, $repeaters repeaters added,\
        [llength $partition_pins] partition inputs buffered beside their pins"
}
