# ==============================================================================
# pdn.tcl : lnb_top power grid on M8 and M9
# ==============================================================================

source flow/lnb_top/common.tcl
source $::env(PART_OUTLINE)
load_stage 2_2_pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Partition rows
# ------------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set south_row 1e9
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lnb_part"} {
        set box [$inst getBBox]
        set south_row [expr {min($south_row, double([$box yMin]) / $dbu)}]
        lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails of the strip, channel and band rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# M5 straps take the rails up to M8 wherever the top has rows. The column
# pitch is a whole number of strap pitches, and a pair of straps stands either
# side of the middle of each channel between columns, so that no cell in a
# channel is more than a third of its width from a strap.
set columns     [lsort -unique -real -index 0 $columns]
set west_column [lindex $columns 0]
set next_column [lindex $columns 1]
set column_pitch [expr {[lindex $next_column 0] - [lindex $west_column 0]}]
set channel_middle [expr {([lindex $west_column 1] + [lindex $next_column 0]) / 2}]
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   [expr {$column_pitch / round($column_pitch / 5.4)}]
set core_left  [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set first_pair [expr {fmod($channel_middle - $m5_pitch / 2 - $core_left, $m5_pitch)}]
set m5_offset  [expr {round(($first_pair - $m5_width - $m5_spacing / 2) * 1000) / 1000.0}]
if {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $m5_pitch}]
}
puts [format "M5 straps every %.3f um from %.3f um, channel middle at %.3f um" $m5_pitch $m5_offset $channel_middle]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid top -layers {M2 M5}
# The stacked vias between M5 and M8 need the wider cut pitch on V6, as in
# the partition's own M6 to M7 connection, or the deck's V6 spacing fails.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078

# M8 straps lie exactly over the partitions' M6 straps, with their width,
# spacing and pitch. The row pitch is a whole number of strap pitches, so the
# offset taken from the south row serves the north row too.
set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
set m8_offset   [expr {fmod($south_row + $part_m6_vss_centre - $core_bottom, $part_m6_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $part_m6_width -spacing $part_m6_spacing \
    -pitch $part_m6_pitch -offset $m8_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 5.4 -extend_to_boundary

# A partition's supply current enters at its M6 straps, and sign-off's static
# IR check draws it at one node at the partition's centre. On the 21.6 um
# grid alone that node lies 9.1 um of M6 from the nearest M7 strap, which
# reads 6.12% (VDD) and 5.64% (VSS). So each column gets a feed on its centre
# line as well: a VDD and a VSS M9 strap either side of it, 0.48 um wide, the
# widest that the deck spaces at 0.04 um, over a VDD and a VSS M7 strap in
# each partition (below). pdngen's offset runs from the core's left edge to
# the centre of the first strap, VDD first.
set centre_m9_width   0.48
set centre_m9_spacing 0.04
set west_centre [expr {([lindex $west_column 0] + [lindex $west_column 1]) / 2}]
set centre_m9_offset [expr {$west_centre - ($centre_m9_width + $centre_m9_spacing) / 2 - $core_left}]
add_pdn_stripe -grid top -layer M9 -width $centre_m9_width -spacing $centre_m9_spacing \
    -pitch $column_pitch -offset $centre_m9_offset -number_of_straps [llength $columns] \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# M6 and M8 run in the same direction, so M7 straps over each partition carry
# the V6 and V7 stacks between them.
define_pdn_grid -name partition -macro -cells lnb_part -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 2.156 -pitch 21.6 -offset 10.8
# The centre feed's M7 pair, VDD west of the centre line and VSS east of it at
# the 0.096 um between two M7 tracks' straps; the offset runs from the
# partition's left edge to the centre of the VDD strap.
set centre_m7_width   0.544
set centre_m7_spacing 0.096
add_pdn_stripe -grid partition -layer M7 -width $centre_m7_width -spacing $centre_m7_spacing \
    -pitch $part_width -offset [expr {($part_width - $centre_m7_width - $centre_m7_spacing) / 2}] \
    -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every partition's M6 straps must lie under M8 straps of the same net
set m8_centres {}
foreach wire [[[ord::get_db_block] findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            dict set m8_centres [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lnb_part"} {
        continue
    }
    set strap_centre [expr {round([lindex [$inst getOrigin] 1] + $part_m6_vss_centre * $dbu)}]
    if {![dict exists $m8_centres $strap_centre]} {
        error "[$inst getName]: no M8 strap over its M6 strap at [expr {$strap_centre / $dbu}] um"
    }
}

# Every partition has its centre feed: on M7 and M9, a VDD strap ending west
# of the centre line and a VSS strap starting east of it, each within 0.6 um
proc centre_feed_straps {net layer} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}
set feed_reach [expr {round(0.6 * $dbu)}]
foreach layer {M7 M9} {
    set straps [dict create VDD [centre_feed_straps VDD $layer] VSS [centre_feed_straps VSS $layer]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "lnb_part"} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach net {VDD VSS} {
            set fed 0
            foreach strap [dict get $straps $net] {
                lassign $strap x0 y0 x1 y1
                if {$y0 > $middle || $y1 < $middle} {
                    continue
                }
                if {($net eq "VDD" && $x1 <= $centre && $x1 >= $centre - $feed_reach) ||
                    ($net eq "VSS" && $x0 >= $centre && $x0 <= $centre + $feed_reach)} {
                    set fed 1
                }
            }
            if {!$fed} {
                error "[$inst getName]: no $net $layer strap of the centre feed at [expr {double($centre) / $dbu}] um"
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
