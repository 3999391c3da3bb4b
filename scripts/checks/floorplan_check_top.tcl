# ==============================================================================
# floorplan_check_top.tcl : placed top against floorplan and scan targets
# ==============================================================================

# Run as: CHECK_ODB=build/lnb_top/3_place.odb openroad -exit floorplan_check_top.tcl

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow lnb_part outline.tcl]
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "pass  $message"
}
proc um {value} {
    ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set columns       3
set rows          2
set channel_max   12.0
set origin_grid   0.432
set max_layer     M7
set supply_layer  M9
set top_chains    3
set west_pins     {^ahb_ ^clk$ ^hclk$ ^rst_n$ ^hresetn$ ^test_mode$ ^scan_}

# ------------------------------------------------------------------------------
# Die and partition array
# ------------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.001} {
    fail [format "die %.3f x %.3f um is not 2:1" [um [$die dx]] [um [$die dy]]]
} else {
    pass [format "die %.3f x %.3f um, 2:1" [um [$die dx]] [um [$die dy]]]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lnb_part"} {
        regexp {g_part\\?\[(\d+)} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $columns * $rows} {
    fail "[llength $partitions] partitions, the plan has [expr {$columns * $rows}]"
}

# g_part[0..2] form the south row and g_part[3..5] the north row, west to east
set array_faults 0
foreach entry $partitions {
    lassign $entry index inst
    set box [$inst getBBox]
    set origin_x [um [$box xMin]]
    set origin_y [um [$box yMin]]
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getOrient], [$inst getPlacementStatus]"
        incr array_faults
    }
    if {abs($origin_x / $origin_grid - round($origin_x / $origin_grid)) > 1e-6} {
        fail "[$inst getName] at x $origin_x um is off the $origin_grid um origin grid"
        incr array_faults
    }
    if {abs([um [$box getDX]] - $part_width) > 0.001 || abs([um [$box getDY]] - $part_height) > 0.001} {
        fail "[$inst getName] is [um [$box getDX]] x [um [$box getDY]] um, the outline $part_width x $part_height"
        incr array_faults
    }
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set west   [lindex [lindex $partitions [expr {$row * $columns}]] 1]
    set south  [lindex [lindex $partitions $column] 1]
    set pitch_x [expr {$column ? ($origin_x - [um [[$west getBBox] xMin]]) / $column : 0}]
    set pitch_y [expr {$row ? $origin_y - [um [[$south getBBox] yMin]] : 0}]
    if {($column && $pitch_x - $part_width > $channel_max + 0.001) || ($row && $pitch_y - $part_height > $channel_max + 0.001)} {
        fail [format "%s stands in a channel wider than %.1f um" [$inst getName] $channel_max]
        incr array_faults
    }
    if {$row && abs($origin_y - [um [[$south getBBox] yMin]] - $part_row_pitch) > 0.001} {
        fail "[$inst getName] is not one row pitch ($part_row_pitch um) above [$south getName]"
        incr array_faults
    }
    if {$column && [um [[$west getBBox] yMin]] != $origin_y} {
        fail "[$inst getName] is not level with [$west getName]"
        incr array_faults
    }
}
if {!$array_faults} {
    pass [format "%d partitions in %d rows of %d, R0, row pitch %.2f um, channels at most %.1f um" \
        [llength $partitions] $rows $columns $part_row_pitch $channel_max]
}

# ------------------------------------------------------------------------------
# Supply: M8 straps over every partition's M6 straps
# ------------------------------------------------------------------------------

set m8_centres {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            dict set m8_centres [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
}
set missed 0
foreach entry $partitions {
    set inst [lindex $entry 1]
    set centre [expr {[[$inst getBBox] yMin] + round($part_m6_vss_centre * 1000)}]
    if {![dict exists $m8_centres $centre]} {
        fail "[$inst getName]: no M8 strap over its first M6 strap"
        incr missed
    }
}
if {!$missed} {
    pass "M8 straps lie over the M6 straps of every partition"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set wanted south
    foreach pattern $west_pins {
        if {[regexp $pattern [$bterm getName]]} {
            set wanted west
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on [expr {$wanted eq "west" ? [$box xMin] <= [$die xMin] : [$box yMin] <= [$die yMin]}]
            if {!$on} {
                incr misplaced
                if {$misplaced <= 5} {
                    fail "pin [$bterm getName] is not on the $wanted edge"
                }
            }
        }
    }
}
if {!$misplaced} {
    pass "$pins signal pins on their edges (west: AHB-Lite, clocks, resets, test)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_net_of {inst} {
    [$inst findITerm CLK] getNet
}

# Trace back from a flop's clock pin through buffers and clock gates to a port.
proc clock_root {inst} {
    set net [clock_net_of $inst]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

proc next_scan_load {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {rst_sync\.} [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops off scan that are no reset synchronizer, first [lindex $plain_flops 0]"
}

set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set first_top [expr {$ports - $top_chains}]
set chain_faults 0
set lengths {}

# Partition chains pass straight through their partition's scan ports
for {set chain 0} {$chain < $first_top} {incr chain} {
    set part [expr {$chain / 4}]
    set bit  [expr {$chain % 4}]
    set found 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "lnb_part" && [[$iterm getMTerm] getName] eq "scan_in\[$bit\]"
                && [regexp "g_part\\\\?\\\[$part\\\\?\\\]" [$inst getName]]} {
                set found 1
            } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {!$found} {
        fail "scan_in\[$chain\] does not reach scan_in\[$bit\] of partition $part"
        incr chain_faults
    }
}

for {set chain $first_top} {$chain < $ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set last ""
    while 1 {
        set loads [next_scan_load $net]
        if {[llength $loads] != 1} {
            fail "chain $chain branches or breaks after $length flops"
            incr chain_faults
            break
        }
        set load [lindex $loads 0]
        if {[string match "*dbBTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$load getName]"
                incr chain_faults
            }
            break
        }
        set inst [$load getInst]
        if {[dict get $scan_flops [$inst getName]]} {
            fail "chain $chain meets [$inst getName] twice"
            incr chain_faults
            break
        }
        dict set scan_flops [$inst getName] 1
        dict set roots [clock_root $inst] 1
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {[dict size $roots] != 1} {
        fail "chain $chain spans the clocks [dict keys $roots]"
        incr chain_faults
    }
    if {[regexp {_sync\.stage1} $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
        incr chain_faults
    }
    puts [format "      chain %d: %d flops on %s" $chain $length [join [dict keys $roots]]]
}
set unchained [llength [lmap {flop used} $scan_flops {expr {$used ? [continue] : $flop}}]]
if {$unchained} {
    fail "$unchained scan flops on no chain"
}
if {!$chain_faults && !$unchained && ![llength $plain_flops]} {
    pass "$first_top partition chains pass through, $top_chains top chains of [join $lengths {, }] flops"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

proc routing_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
proc shape_level {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getRoutingLevel]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    [$via getTopLayer] getRoutingLevel
}

set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[shape_level $box] > [routing_level $supply_layer]} { incr high }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [routing_level $max_layer]} { incr high }
    }
}
if {$high} {
    fail "$high shapes above $max_layer (supply above $supply_layer)"
} else {
    pass "signal wiring within $max_layer, supply within $supply_layer"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "floorplan check lnb_top: FAIL ($failures)"
    exit 1
}
puts "floorplan check lnb_top: PASS"
exit 0
