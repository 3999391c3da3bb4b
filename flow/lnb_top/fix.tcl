# ==============================================================================
# fix.tcl : lnb_top router shorts left after the ECO, routed again
# ==============================================================================

# The detailed router can leave a short that its own iterations do not clear.
# In signoff-5 it left net14631 touching the east end of a partition's M6
# supply strap (the straps stop 0.54 um inside the partition's edge): 2
# markers after the first route and 3 after the ECO's reroute, and sign-off's
# layout trace read the short from VDD to net14631. Each short between a
# signal net and a partition or a supply is taken here: the layer is blocked
# for the top's routing over the marker, 1 um round it, and the net is routed
# again along its guides. A blockage is no layout shape and does not reach
# the GDS.

source flow/lnb_top/common.tcl
source flow/common/eco.tcl
load_stage 5_3_eco

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(TOP_THREADS)

# Violations of a router report: {type layer {x0 y0 x1 y1} {source ...}}
proc read_markers {report} {
    set markers {}
    set handle [open $report]
    set type ""
    set sources {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
            set sources [split [string trim $text]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $sources]
        } elseif {[string trim $line] ne ""} {
            close $handle
            error "fix: unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}

# The routed top as the ECO left it, routed once more so that the router
# reports what it cannot clear
set before $build_dir/5_4_fix_before_drc.rpt
eco_detailed_route $block $before
set markers [read_markers $before]
puts "fix: [llength $markers] router violations on the ECO's top"

set nets {}
foreach marker $markers {
    lassign $marker type layer box sources
    set signal {}
    set other 0
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
            if {$name in {VDD VSS}} {
                set other 1
            } else {
                lappend signal $name
            }
        } elseif {[regexp {^inst:} $source]} {
            set other 1
        }
    }
    if {$type ne "Short" || !$other || [llength $signal] != 1} {
        puts "fix: left for sign-off: $type on $layer at $box ($sources)"
        continue
    }
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
        [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]
    dict set nets [lindex $signal 0] 1
    puts "fix: $layer blocked round $box, [lindex $signal 0] routed again"
}

if {[dict size $nets]} {
    foreach name [dict keys $nets] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "fix: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set after $build_dir/5_4_fix_drc.rpt
    eco_detailed_route $block $after
    set left [read_markers $after]
    puts "fix: [llength $left] router violations after routing [dict size $nets] nets again"
} else {
    file copy -force $before $build_dir/5_4_fix_drc.rpt
}

save_stage 5_4_fix
