# ==============================================================================
# clock_report.tcl : lnb_top clock arrival, spread and skew figures
# ==============================================================================

# The arrival of a clock edge at a register is taken midway between its early
# and late arrival, as the port budgets take it.
source /opt/signoff/sdc.tcl

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# {register clock pin name {corner ps}} for the registers of a clock
proc clock_register_arrivals {clock} {
    set arrivals {}
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $found $clock]} {
        error "no register is clocked by $clock"
    }
    dict for {pin corners} [dict get $found $clock] {
        dict set arrivals [get_full_name $pin] [dict map {corner time} $corners { expr {$time * 1e12} }]
    }
    return $arrivals
}

proc clock_pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        return [expr {[dict get $corners $corner] * 1e12}]
    }
    error "no clock reaches [get_full_name $pin]"
}

# Registers at the data ports of the core clock: the flops that a port
# reaches through buffers and inverters only
proc clock_port_registers {} {
    set block [ord::get_db_block]
    set names {}
    foreach term [$block getBTerms] {
        if {[regexp {^(clk|hclk|rst_n|hresetn|scan_|test_mode|ahb_)} [$term getName]]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set frontier [list $net]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[$inst findITerm CLK] ne "NULL"} {
                        dict set names [$inst getName] 1
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach other [$inst getITerms] {
                            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict keys $names]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc clock_report {label} {
    global part_clock_latency_ss part_clock_latency_ff
    set arrivals [clock_register_arrivals clk]
    set port_registers [clock_port_registers]
    set hold_buffers 0
    set clock_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^hold\d+} $name]} {
            incr hold_buffers
        } elseif {[regexp {^(clk_|clkbuf_|delaybuf_)} $name]} {
            incr clock_buffers
        }
    }

    puts "clock report: $label"
    puts [format "clock report: %d clk registers, %d on port paths, %d clock buffers, %d hold buffers" \
        [dict size $arrivals] [llength $port_registers] $clock_buffers $hold_buffers]
    foreach corner {ss ff} {
        set values [lsort -real [lmap {name corners} $arrivals {dict get $corners $corner}]]
        set average [mean $values]
        set by_instance {}
        dict for {name corners} $arrivals {
            dict set by_instance [string map {\\ {}} [regsub {/[^/]+$} $name {}]] [dict get $corners $corner]
        }
        set port_skew 0.0
        foreach inst $port_registers {
            set inst [string map {\\ {}} $inst]
            if {[dict exists $by_instance $inst]} {
                set port_skew [expr {max($port_skew, abs([dict get $by_instance $inst] - $average))}]
            }
        }
        set ranked [lsort -real -index 1 [lmap {name corners} $arrivals {list $name [dict get $corners $corner]}]]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            puts [format "clock report: %s %-60s %6.1f ps" [string toupper $corner] {*}$entry]
        }
        puts [format "clock report: %s registers mean %.1f ps, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f, spread 5-95%% %.1f ps, port-register skew %.1f ps" \
            [string toupper $corner] $average [lindex $values 0] [percentile $values 0.05] \
            [percentile $values 0.95] [lindex $values end] \
            [expr {[percentile $values 0.95] - [percentile $values 0.05]}] $port_skew]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lnb_part"] -filter "name == clk"] {
            set arrival [clock_pin_arrival $pin $corner]
            set target [expr {$average - [set part_clock_latency_$corner]}]
            puts [format "clock report: %s %-22s arrival %6.1f ps, target %6.1f ps, off %+6.1f ps, slew %5.1f ps" \
                [string toupper $corner] [get_full_name $pin] $arrival $target [expr {$arrival - $target}] \
                [get_property $pin slew_max]]
        }
    }
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock report: worst register clock-pin slew %.1f ps at %s" $worst_slew $worst_pin]
}
