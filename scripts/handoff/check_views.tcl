# ==============================================================================
# check_views.tcl : one timing view read into OpenSTA and measured
# ==============================================================================

set cell_name $::env(VIEW_CELL)
read_liberty $::env(VIEW_LIB)
set cell [get_lib_cells */$cell_name]
if {[llength $cell] != 1} {
    error "$::env(VIEW_LIB) holds no cell $cell_name"
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

set roles        {}
set arc_count    0
set clock_pins   {}
set output_clock {}
set timed        {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set to   [get_name [$arc_set to]]
    dict incr roles $role
    incr arc_count [llength [$arc_set timing_arcs]]
    dict set timed $to 1

    # A clock tree path arc has no related pin.
    set from [$arc_set from]
    if {$from ne "NULL"} {
        set from [get_name $from]
        dict set timed $from 1
    }
    if {$role eq "max clock tree path"} {
        lappend clock_pins $to
    } elseif {$role eq "Reg Clk to Q"} {
        dict set output_clock $to $from
    }
}
dict for {role count} $roles {
    puts "arc sets: $count $role"
}
puts "arcs: $arc_count"

foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {![$port is_bus] && ![dict exists $timed $name]} {
        puts "no arc: $name [get_property $port direction]"
    }
}

# ------------------------------------------------------------------------------
# Clock-to-output in a wrapper
# ------------------------------------------------------------------------------

# Only the clock pins are connected. The clocks propagate, because with ideal
# clocks OpenSTA takes the view's insertion delay off every output arc.
set wrapper [file tempfile wrapper_name view_wrapper.v]
puts $wrapper "module view_wrapper ([join $clock_pins {, }]);"
foreach pin $clock_pins {
    puts $wrapper "  input $pin;"
}
puts $wrapper "  $cell_name u_view ([join [lmap pin $clock_pins {format {.%s(%s)} $pin $pin}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_name
file delete $wrapper_name
link_design view_wrapper

foreach pin $clock_pins {
    create_clock -name $pin -period 1000 [get_ports $pin]
}
set_propagated_clock [all_clocks]

# Reading an arrival before the first timing update crashes OpenSTA.
sta::find_timing

foreach pin [get_pins u_view/*] {
    set name [get_property $pin lib_pin_name]
    if {[dict exists $output_clock $name]} {
        puts [format "clock to output: %s %s %.2f %.2f" $name [dict get $output_clock $name] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
}
