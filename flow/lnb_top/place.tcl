# ==============================================================================
# place.tcl : lnb_top global placement, scan chains and repair
# ==============================================================================

source flow/lnb_top/common.tcl
source flow/common/scan.tcl
load_stage 2_4_scan

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers go first, and repair sizes the nets again once placed.
# The repair inside timing-driven placement strings the scan enable's loads
# along one chain of buffers, so that net is left alone until its own tree is
# built below.
remove_buffers
set_max_fanout 24 [current_design]
set scan_enable [get_nets scan_en]
set_dont_touch $scan_enable
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each partition's four chains pass through its own scan ports. The top adds
# two clk chains, split at the median x of the clk flops, and one hclk chain,
# on the last three scan ports.
proc domain_flops {clock} {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The first stage of a data synchronizer must not drive a scan output, so a
# chain that would end on one starts with it instead.
proc chain_order {flops} {
    set order [scan_serpentine $flops [ord::microns_to_dbu 10.8] 1]
    set last [lindex $order end]
    if {[regexp {_sync\.stage1} [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    return $order
}

proc stitch_chain {port flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $net
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [scan_net_of [$inst findITerm QN]]
    }
    scan_drive_port "scan_out\[$port\]" $net
    puts [format "scan: chain %d has %d flops, from %s to %s" $port [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set core_flops   [domain_flops clk]
set fabric_flops [domain_flops hclk]
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $fabric_flops] != $scan_flops} {
    error "scan: [llength $core_flops] clk and [llength $fabric_flops] hclk flops of $scan_flops scan flops"
}

set keyed [lmap inst $core_flops {list [lindex [scan_flop_centre $inst] 0] $inst}]
set core_flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set half [expr {[llength $core_flops] / 2}]

set first_port [expr {[llength [get_ports scan_in[*]]] - 3}]
stitch_chain $first_port                [chain_order [lrange $core_flops 0 [expr {$half - 1}]]]
stitch_chain [expr {$first_port + 1}]   [chain_order [lrange $core_flops $half end]]
stitch_chain [expr {$first_port + 2}]   [chain_order $fabric_flops]

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Three levels of buffers, each serving the loads of one square of the die:
# 20 um for the flops, then 100 um and 300 um, at most 20 loads a
# buffer so that fanout repair adds no chains. Repair then sizes them.
# A buffer and its net must not share a name, which Verilog forbids.
proc buffer_by_area {net size cell} {
    set squares {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set key [list [expr {$x / $size}] [expr {$y / $size}]]
        dict lappend squares $key [list $pin $x $y]
    }
    set groups {}
    dict for {key members} $squares {
        set members [lsort -integer -index 1 $members]
        set parts [expr {([llength $members] + 19) / 20}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $members] / $parts}]
            set last  [expr {($part + 1) * [llength $members] / $parts - 1}]
            lappend groups [lrange $members $first $last]
        }
    }
    set count 0
    foreach members $groups {
        set x [expr {round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members])}]
        set name [get_full_name $net]_${size}_$count
        insert_buffer -net [get_full_name $net] -buffer_cell $cell \
            -load_pins [lmap member $members {lindex $member 0}] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_buf -net_name $name
        incr count
    }
    return $count
}

set leaves   [buffer_by_area $scan_enable [ord::microns_to_dbu 20]  BUFx4f_ASAP7_75t_R]
set branches [buffer_by_area $scan_enable [ord::microns_to_dbu 100] BUFx8_ASAP7_75t_R]
set roots    [buffer_by_area $scan_enable [ord::microns_to_dbu 300] BUFx12f_ASAP7_75t_R]
puts "scan enable tree: $roots root, $branches branch and $leaves leaf buffers"

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

# Long nets get repeaters every 150 um. This also buffers rst_n on its way
# from the west edge to the four handshake outputs on the south edge.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 150
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Setup is repaired with the test enables held low, as the func mode holds
# them, so that repair does not chase test paths that no mode times.
set test_enables [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_enables
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
unset_case_analysis $test_enables

check_placement -verbose
global_connect

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup reports the problems above"
}

save_stage 3_place
