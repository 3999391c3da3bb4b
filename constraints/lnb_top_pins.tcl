# ==============================================================================
# lnb_top_pins.tcl : lnb_top pin order and edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# A scalar port, or the bits of a bus in bit order
proc port_bits {name} {
    global block
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach term [$block getBTerms] {
        if {[scan [$term getName] "${name}\[%d\]%s" index rest] == 1} {
            lappend bits [list $index [$term getName]]
        }
    }
    if {![llength $bits]} {
        error "no port matches $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_in_row {names layer edge start pitch} {
    set position $start
    foreach name $names {
        if {$edge eq "south"} {
            set location [list $position 0]
            set size     {0.024 0.240}
        } else {
            set location [list 0 $position]
            set size     {0.240 0.024}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# ------------------------------------------------------------------------------
# South edge: stream, statistics, gradient and drain
# ------------------------------------------------------------------------------

# The cluster stream engine's order, grouped by field from west to east, each
# bus in bit order
set south {}
foreach name {
    in_valid in_ready in_data
    stat_valid stat_ready stat_data
    dx_valid dx_ready dx_data
    drain_valid drain_ready drain_data drain_last
} {
    lappend south {*}[port_bits $name]
}

# The pins spread evenly under the partition array, on M5 tracks of 48 nm
set array_west 1e12
set array_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lnb_part"} {
        set array_west [expr {min($array_west, double([[$inst getBBox] xMin]) / $dbu)}]
        set array_east [expr {max($array_east, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set south_pitch [expr {floor(($array_east - $array_west) / [llength $south] / 0.048) * 0.048}]
set south_start [expr {$array_west + 0.012 + $south_pitch / 2}]
place_in_row $south M5 south $south_start $south_pitch

# ------------------------------------------------------------------------------
# West edge: AHB-Lite, clocks, resets and test
# ------------------------------------------------------------------------------

# From south to north: scan and test, the fabric clock and reset, then
# AHB-Lite
set west {}
foreach name {
    scan_in scan_out scan_en test_mode
    hclk hresetn
    ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready ahb_haddr
    ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata
} {
    lappend west {*}[port_bits $name]
}

# One M4 track of 48 nm in about every micron, centred on the edge
set die_height  [expr {double([[$block getDieArea] yMax]) / $dbu}]
set west_pitch  [expr {round(1.0 / 0.048) * 0.048}]
set west_start  [expr {round(($die_height - [llength $west] * $west_pitch) / 2 / 0.048) * 0.048 + 0.012}]
place_in_row $west M4 west $west_start $west_pitch

# rst_n forces in_ready, stat_ready, dx_valid and drain_valid low within the
# cycle, so it enters at the south end of the west edge, nearest those pins.
# clk enters beside it, at the end of the south strip that holds the top's
# registers and the partitions' clock pins.
place_in_row rst_n M4 west [expr {round(2.0 / 0.048) * 0.048 + 0.012}] 0
place_in_row clk   M4 west [expr {round(4.0 / 0.048) * 0.048 + 0.012}] 0
