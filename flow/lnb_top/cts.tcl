# ==============================================================================
# cts.tcl : lnb_top clock trunk, taps, local trees and repair
# ==============================================================================

source flow/lnb_top/common.tcl
source flow/lnb_top/clock_report.tcl
source flow/lnb_part/clock.tcl
source flow/common/scan.tcl

# The repair runs in a session of its own on the saved tree: in the session
# that built the tree through the database, repair_design stopped on a
# segmentation fault, and on the saved tree it ran clean.
if {[info exists ::env(TOP_CTS_REPAIR)]} {
    load_stage 4_cts_tree {ss ff}
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # Propagated clocks and port budgets, read on estimated wires so that
    # the budgets' reference register is taken from clock arrivals with wires,
    # as sign-off takes it (see common.tcl and eco.tcl)
    read_sdc_after_tree

    # Repair: setup in func, hold in func and shift

    # Timing repair sees the test enables held as each sign-off mode holds them,
    # so it does not chase test paths that no mode times. Slew and load are
    # repaired with the enables free, since case analysis leaves their nets
    # out, and sign-off still holds their pins to the slew limit.
    set test_enables [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 $test_enables
    # No buffer removal: on the placement estimate it took out the planned
    # repeaters of long nets (see global_route.tcl).
    repair_timing -setup -skip_last_gasp -skip_buffer_removal
    repair_hold_in_modes 0 20

    detailed_placement
    check_placement -verbose
    global_connect

    estimate_parasitics -placement
    clock_report "clock tree, after repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area

    save_stage 4_cts
    exit
}

load_stage 3_place {ss ff}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

set root_cell  BUFx24_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set feed_cell  BUFx8_ASAP7_75t_L
set pad_cell   BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_net {port} {
    get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}

proc input_pins {net} {
    get_pins -of_objects $net -filter "direction == input"
}

# The clk port drives the top's registers, its clock gates and the
# partitions' clock pins directly after synthesis.
set registers  {}
set gates      {}
set partitions {}
foreach pin [input_pins [port_net clk]] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "lnb_part"} {
        lappend partitions $pin
    } elseif {[string match ICG* $ref]} {
        lappend gates $pin
    } else {
        lappend registers $pin
    }
}
puts [format "clock: %d registers, %d clock gates and %d partitions on clk" \
    [llength $registers] [llength $gates] [llength $partitions]]

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------

# The trunk runs along the south strip, a few rows below the partitions
# clock pins, from the port at the south end of the west edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_top  1e9
set array_west 1e9
set array_east 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lnb_part"} {
        set box [$inst getBBox]
        set strip_top  [expr {min($strip_top, double([$box yMin]) / $dbu)}]
        set array_west [expr {min($array_west, double([$box xMin]) / $dbu)}]
        set array_east [expr {max($array_east, double([$box xMax]) / $dbu)}]
    }
}
set trunk_y [expr {$strip_top - 12.0}]

# The partitions' columns, the channels between them, and the middle channel
# between the rows, which begins at the south row's north edge.
set partition_columns {}
set south_row_top 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lnb_part"} {
        set box [$inst getBBox]
        lappend partition_columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        if {[$box yMin] > $strip_top * $dbu + 1} {
            set north_row [expr {double([$box yMin]) / $dbu}]
        } else {
            set south_row_top [expr {max($south_row_top, double([$box yMax]) / $dbu)}]
        }
    }
}
set partition_columns [lsort -unique -real -index 0 $partition_columns]
set risers {}
for {set index 1} {$index < [llength $partition_columns]} {incr index} {
    lappend risers [expr {([lindex $partition_columns [expr {$index - 1}] 1] + [lindex $partition_columns $index 0]) / 2}]
}

# The index of the value nearest to x in a list
proc nearest_index {x values} {
    set best 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {abs($x - [lindex $values $index]) < abs($x - [lindex $values $best])} {
            set best $index
        }
    }
    return $best
}

proc nearest_riser {x} {
    nearest_index $x $::risers
}

# The area of a sink outside the partitions: the strip, the west band, the
# middle channel, or one of the channels between columns. Each area's sinks
# get trees of their own: in signoff-3 one tree took registers of the middle
# channel and of a channel between columns alike, and a leaf net over 64 um
# of the channels gave a register clock pin 92 ps of slew at TT.
proc sink_area {x y} {
    global strip_top array_west array_east south_row_top
    if {$y < $strip_top} {
        return strip
    } elseif {$x < $array_west} {
        return west
    } elseif {$x > $array_east} {
        return east
    } elseif {$y >= $south_row_top} {
        return middle
    }
    return channel[nearest_riser $x]
}

# Trunk nodes stand at each column of partition clock pins and half-way
# between them, from the west band to the east edge of the array.
set pin_columns [lsort -unique -real [lmap pin $partitions {lindex [pin_location $pin] 0}]]
set node_pitch  [expr {([lindex $pin_columns 1] - [lindex $pin_columns 0]) / 2}]
set nodes {}
for {set x [lindex $pin_columns 0]} {$x < $array_east + $node_pitch / 2} {set x [expr {$x + $node_pitch}]} {
    lappend nodes $x
}

proc nearest_node {x} {
    nearest_index $x $::nodes
}

set port_box [[[ord::get_db_block] findBTerm clk] getBBox]
set port_y   [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A clock gate whose registers reach more than three trunk nodes, or lie
# in more than one area, gets a copy beside each share of them,
# with the same enables, so that no gated tree crosses a partition.
set block [ord::get_db_block]
foreach pin $gates {
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gclk [[$gate findITerm GCLK] getNet]
    set shares {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        set band [sink_area [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict lappend shares "[nearest_node [ord::dbu_to_microns $x]] $band" $iterm
    }
    set bands [lsort -unique [lmap key [dict keys $shares] {lindex $key 1}]]
    set columns [lsort -unique [lmap key [dict keys $shares] {lindex $key 0}]]
    if {[llength $columns] <= 3 && [llength $bands] == 1} {
        continue
    }
    set first 1
    dict for {key iterms} $shares {
        lassign $key node band
        set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$first} {
            $gate setLocation $x $y
            set first 0
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_${band}$node]
        foreach port {CLK ENA SE} {
            [$copy findITerm $port] connect [[$gate findITerm $port] getNet]
        }
        set net [odb::dbNet_create $block [$gclk getName]_${band}$node]
        [$copy findITerm GCLK] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "clock: %s copied at node %d, %s, for %d registers" [$gate getName] $node $band [llength $iterms]]
    }
    $gate setPlacementStatus PLACED
}
set gates {}
foreach pin [input_pins [port_net clk]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gates $pin
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Each call puts one buffer between the given pins and their net, so the tree
# is built from the sinks back to the port. The buffer's name and its output
# net's get a number appended.
proc insert_clock_buffer {pins cell location name} {
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    set buffer [insert_buffer -net $net -buffer_cell $cell -load_pins $pins \
        -location $location -buffer_name ${name}_buf -net_name $name]
    return [get_pins -of_objects $buffer -filter "name == A"]
}

proc driven_net {input_pin} {
    set buffer [get_cells -of_objects $input_pin]
    [[sta::sta_to_db_inst $buffer] findITerm Y] getNet
}

# Every head is an input pin on clk that a trunk node drives: {node pin}
set heads {}
set upper_heads {}
set partition_pins {}
set trunk {}

# Ungated registers are tapped at the nearest node, each area apart. Each tap
# has a tree of its own below it.
set register_taps {}
foreach pin $registers {
    lassign [pin_location $pin] x y
    set band [sink_area $x $y]
    dict lappend register_taps "[nearest_node $x] $band" $pin
}
set register_groups {}
dict for {key members} $register_taps {
    lassign $key node band
    set xs [lmap pin $members {lindex [pin_location $pin] 0}]
    set ys [lmap pin $members {lindex [pin_location $pin] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set head [insert_clock_buffer $members $trunk_cell [list $x $y] clk_registers${node}_$band]
    if {$band eq "strip"} {
        lappend heads [list $node $head]
    } else {
        lappend upper_heads [list $x $head]
    }
    dict set register_groups registers${node}_$band [list $head [lmap pin $members {get_full_name $pin}]]
}

# Each clock gate has a feed buffer beside it.
set index 0
foreach pin $gates {
    lassign [pin_location $pin] x y
    set head [insert_clock_buffer [list $pin] $feed_cell [list $x $y] clk_gate$index]
    if {$y < $strip_top} {
        lappend heads [list [nearest_node $x] $head]
    } else {
        lappend upper_heads [list $x $head]
    }
    incr index
}

# Each partition takes its clock from a driver beside its pin, in the strip
# for the south row and in the middle channel for the north row.
set partition_heads {}
foreach pin $partitions {
    regexp {g_part\[(\d+)\]} [get_full_name $pin] -> number
    lassign [pin_location $pin] x y
    if {$y < $strip_top + 1.0} {
        set head [insert_clock_buffer [list $pin] $feed_cell [list $x [expr {$strip_top - 1.5}]] clk_part$number]
        lappend heads [list [nearest_node $x] $head]
    } else {
        set head [insert_clock_buffer [list $pin] $feed_cell [list $x [expr {$y - 6.0}]] clk_part$number]
        lappend upper_heads [list $x $head]
    }
    dict set partition_heads $number [list $pin $head]
    lappend partition_pins $head
}

# ------------------------------------------------------------------------------
# Middle channel trunks
# ------------------------------------------------------------------------------

# The global router takes no wire straight over a partition, so the clock
# reaches the middle channel and the band above the strip through the
# channels between columns. A riser in each channel feeds a trunk along the
# middle channel, with nodes one trunk pitch apart each way, and each head
# above the strip joins the nearest node of the nearest riser's trunk.
set middle_y [expr {$north_row - 6.0}]

set riser_heads {}
foreach head $upper_heads {
    dict lappend riser_heads [nearest_riser [lindex $head 0]] $head
}

dict for {riser members} $riser_heads {
    set riser_x [lindex $risers $riser]
    set inner {}
    foreach side {-1 1} {
        set reach 0
        foreach head $members {
            set step [expr {int(round(([lindex $head 0] - $riser_x) / $node_pitch))}]
            if {$step * $side > $reach} {
                set reach [expr {$step * $side}]
            }
        }
        set outer {}
        for {set step $reach} {$step >= 1} {incr step -1} {
            set loads $outer
            foreach head $members {
                lassign $head x pin
                if {round(($x - $riser_x) / $node_pitch) == $side * $step} {
                    lappend loads $pin
                }
            }
            if {[llength $loads]} {
                set x [expr {$riser_x + $side * $step * $node_pitch}]
                set outer [list [insert_clock_buffer $loads $trunk_cell [list $x $middle_y] clk_middle${riser}_[expr {$side * $step}]]]
                lappend trunk $outer
            }
        }
        lappend inner {*}$outer
    }
    set loads $inner
    foreach head $members {
        lassign $head x pin
        if {round(($x - $riser_x) / $node_pitch) == 0} {
            lappend loads $pin
        }
    }
    set top [insert_clock_buffer $loads $trunk_cell [list $riser_x $middle_y] clk_riser${riser}_top]
    set middle [insert_clock_buffer [list $top] $trunk_cell [list $riser_x [expr {($trunk_y + $middle_y) / 2}]] clk_riser$riser]
    lappend trunk $top $middle
    lappend heads [list [nearest_node $riser_x] $middle]
    lappend partition_pins $middle
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Each node drives its partitions, the next node east and a branch buffer for
# its register taps and clock gates, where the delay that those need beyond
# the partitions' is shared. The root beside the port drives the westmost
# node.
set branches {}
set outer {}
for {set node [expr {[llength $nodes] - 1}]} {$node >= 0} {incr node -1} {
    set loads $outer
    set local {}
    foreach head $heads {
        lassign $head head_node pin
        if {$head_node != $node} continue
        if {$pin in $partition_pins} {
            lappend loads $pin
        } else {
            lappend local $pin
        }
    }
    if {[llength $local]} {
        set branch [insert_clock_buffer $local $trunk_cell [list [lindex $nodes $node] [expr {$trunk_y - 4.0}]] clk_branch$node]
        dict set branches $node [list [list $branch] $local]
        lappend loads $branch
    }
    if {[llength $loads]} {
        set outer [list [insert_clock_buffer $loads $trunk_cell [list [lindex $nodes $node] $trunk_y] clk_trunk$node]]
        lappend trunk $outer
    }
}
lappend trunk [insert_clock_buffer $outer $root_cell [list 2.0 $port_y] clk_root]

# ------------------------------------------------------------------------------
# Local trees
# ------------------------------------------------------------------------------

# The tree builder works only below the taps: the ungated registers, each
# clock gate's registers and the fabric clock.
# The tree builder takes the database's net names, whose brackets are
# escaped, as one plain string.
set tree_nets [list [[[[ord::get_db_block] findBTerm hclk] getNet] getName]]
dict for {name entry} $register_groups {
    lappend tree_nets [[driven_net [lindex $entry 0]] getName]
}
foreach pin $gates {
    set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set gated_registers {}
foreach pin $gates {
    set gate [get_cells -of_objects $pin]
    set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    dict set gated_registers [get_full_name $gate] [lmap load [input_pins $gclk] {get_full_name $load}]
}

# Clock net repair would resize and move the trunk's buffers, so they are
# held. The tree builder may clone a tap, and a clone stays in its tap's
# group below.
set held {}
foreach pin $trunk {
    lappend held [get_cells -of_objects $pin]
}
dict for {node entry} $branches {
    lappend held [get_cells -of_objects [lindex $entry 0 0]]
}
set_dont_touch $held
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load
unset_dont_touch $held
detailed_placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Each group of sinks is padded at its head with delay buffers until its mean
# arrival at SS meets the latest group's. A partition's registers see its
# clock pin plus the insertion delay of its timing view.
set_propagated_clock [all_clocks]
proc with_clones {head} {
    set pins [list $head]
    set name [[sta::sta_to_db_inst [get_cells -of_objects $head]] getName]
    set port [get_property $head lib_pin_name]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clone_*_$name" [$inst getName]]} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $port"]
        }
    }
    return $pins
}

set groups {}
dict for {name entry} $register_groups {
    lassign $entry head members
    regexp {registers(\d+)_(\w+)} $name -> node band
    if {$band ne "strip"} {
        set node {}
    }
    dict set groups $name [list [with_clones $head] registers $members $node]
}
foreach pin $gates {
    set gate [get_full_name [get_cells -of_objects $pin]]
    lassign [pin_location $pin] x y
    set node [expr {$y < $strip_top ? [nearest_node $x] : {}}]
    dict set groups $gate [list [with_clones $pin] registers [dict get $gated_registers $gate] $node]
}
dict for {number entry} $partition_heads {
    lassign $entry pin head
    dict set groups part$number [list [with_clones $head] partition $pin {}]
}

proc group_arrival {arrivals kind members corner} {
    global part_clock_latency_ss part_clock_latency_ff
    if {$kind eq "partition"} {
        return [expr {[clock_pin_arrival $members $corner] + [set part_clock_latency_$corner]}]
    }
    return [mean [lmap name $members {dict get $arrivals $name $corner}]]
}

# The trunk's long wires slow less than cells from SS to FF, so a partition
# balanced at SS is late at FF. Its figure splits the two errors, the FF one
# scaled to SS by the registers' ratio.
proc partition_figure {arrivals pin} {
    set registers_ss [mean [lmap {name corners} $arrivals {dict get $corners ss}]]
    set registers_ff [mean [lmap {name corners} $arrivals {dict get $corners ff}]]
    set error_ss [expr {[group_arrival $arrivals partition $pin ss] - $registers_ss}]
    set error_ff [expr {[group_arrival $arrivals partition $pin ff] - $registers_ff}]
    return [expr {$registers_ss + ($error_ss + $error_ff * $registers_ss / $registers_ff) / 2}]
}

# A pad's delay is measured in each round from the groups padded in the
# round before, and each round aims a little short of the target. The pads
# that every group of a node needs go on the node's branch, where they are
# shared, and the rest on each group's head.
proc add_pads {pins count} {
    global pad_cell pad_count
    for {set pad 0} {$pad < $count} {incr pad} {
        set padded {}
        foreach pin $pins {
            lappend padded [insert_clock_buffer [list $pin] $pad_cell [pin_location $pin] clk_pad$pad_count]
            incr pad_count
        }
        set pins $padded
    }
    return $pins
}

set pad_delay 24.0
set pad_count 0
set padded {}
for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set arrivals [clock_register_arrivals clk]
    set means {}
    dict for {name entry} $groups {
        lassign $entry head kind members
        if {$kind eq "partition"} {
            dict set means $name [partition_figure $arrivals $members]
        } else {
            dict set means $name [group_arrival $arrivals $kind $members ss]
        }
    }
    set steps {}
    dict for {name entry} $padded {
        lassign $entry before pads
        lappend steps [expr {([dict get $means $name] - $before) / $pads}]
    }
    if {[llength $steps]} {
        set pad_delay [mean $steps]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]

    set needed {}
    dict for {name entry} $groups {
        dict set needed $name [expr {int(floor(($target - [dict get $means $name]) / $pad_delay + 0.3))}]
    }
    set shared {}
    dict for {name entry} $groups {
        set node [lindex $entry 3]
        if {$node eq ""} continue
        set pads [dict get $needed $name]
        if {![dict exists $shared $node] || $pads < [dict get $shared $node]} {
            dict set shared $node $pads
        }
    }
    set padded {}
    set added 0
    dict for {node pads} $shared {
        if {$pads <= 0} continue
        lassign [dict get $branches $node] branch local
        dict set branches $node [list [add_pads $branch $pads] $local]
        incr added $pads
    }
    dict for {name entry} $groups {
        lassign $entry head kind members node
        set pads [dict get $needed $name]
        set own [expr {$node eq "" ? $pads : $pads - max(0, [dict get $shared $node])}]
        puts [format "clock balance %d: %-44s %6.1f ps, %d pads, %d of them own" $round $name [dict get $means $name] $pads $own]
        if {$pads > 0} {
            dict set padded $name [list [dict get $means $name] $pads]
        }
        set head [add_pads $head $own]
        incr added $own
        dict set groups $name [list $head $kind $members $node]
    }
    puts [format "clock balance %d: target %.1f ps at SS, pad %.1f ps, %d pads added" $round $target $pad_delay $added]
    if {!$added} {
        break
    }
    detailed_placement
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# The top's two clk chains are stitched again leaf by leaf, so that a shift
# path leaves its leaf only once and most of them need no hold buffer.
set first_chain [expr {[llength [get_ports scan_in[*]]] - 3}]
foreach chain [list $first_chain [expr {$first_chain + 1}]] {
    scan_restitch_by_leaf $chain
}
puts "scan: [scan_remove_unloaded_buffers] buffers of the old links removed"
estimate_parasitics -placement

clock_report "clock tree, before repair"
save_stage 4_cts_tree

# ------------------------------------------------------------------------------
# Repair, in a session of its own
# ------------------------------------------------------------------------------

set repair_log $build_dir/4_cts_repair.log
exec env TOP_CTS_REPAIR=1 openroad -exit -no_init -threads [thread_count] -log $repair_log \
    [info script] >@ stdout 2>@ stderr
set channel [open $repair_log]
puts [read $channel]
close $channel
