# ==============================================================================
# fix.tcl : lnb_top router shorts left after the ECO, routed again
# ==============================================================================

# The detailed router can leave a short that its own iterations do not clear.
# In signoff-5 it left net14631 touching the east end of a partition's M6
# supply strap (the straps stop 0.54 um inside the partition's edge): 2
# markers after the first route and 3 after the ECO's reroute, and sign-off's
# layout trace read the short from VDD to net14631. Each short between a
# signal net and a partition or a supply is taken here: the layer is blocked
# for the top's routing round the marker, and the net is routed
# again along its guides, twice at most. A blockage is no layout shape and
# does not reach the GDS.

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

# Each short of one signal net against a partition or a supply gets the
# layer blocked over the marker, 1.5 um to either side and 6 um along the
# partition's edge: in signoff-5 a blockage of 1 um round the marker only
# moved the net's M6 jog to the next strap end (3 violations after). The
# nets are routed again along their guides.
proc block_markers {markers} {
    global block dbu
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
            [expr {round(($x0 - 1.5) * $dbu)}] [expr {round(($y0 - 6.0) * $dbu)}] \
            [expr {round(($x1 + 1.5) * $dbu)}] [expr {round(($y1 + 6.0) * $dbu)}]
        dict set nets [lindex $signal 0] 1
        puts "fix: $layer blocked round $box, [lindex $signal 0] routed again"
    }
    return [dict keys $nets]
}

proc route_again {names report} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "fix: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eco_detailed_route $block $report
    return [read_markers $report]
}

# The ECO's last reroute wrote the router's report. Where the ECO kept an
# earlier round, that report belongs to another routing and its markers only
# place blockages; sign-off judges the result either way.
set markers [read_markers $build_dir/5_3_eco_drc.rpt]
puts "fix: [llength $markers] router violations in the ECO's last report"
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set names [block_markers $markers]
    if {![llength $names]} {
        break
    }
    set markers [route_again $names $build_dir/5_4_fix_drc.rpt]
    puts "fix: attempt $attempt, [llength $markers] router violations after routing [llength $names] nets again"
}

save_stage 5_4_fix
