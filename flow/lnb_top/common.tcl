# ==============================================================================
# common.tcl : lnb_top stage loading and saving
# ==============================================================================

source flow/common/kit.tcl

set build_dir build/lnb_top

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The slow corner times setup and the fast corner hold. Each corner gets its
# own view of the partition.
proc read_views {{corners {ss}}} {
    suppress_message STA 1212
    set part_libs [dict create ss $::env(PART_LIB_SLOW) ff $::env(PART_LIB_FAST)]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [kit_liberty_files $corner] {
            read_liberty {*}$option $file
        }
        read_liberty {*}$option [dict get $part_libs $corner]
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are the extraction rules'. Clock wires are estimated on M5, the
# tree's main layer, instead of the platform's average of all layers.
proc set_rc {} {
    kit_set_rc
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# Approved cells only, and no DFFHQx4 because it has no scan twin
proc restrict_cells {} {
    kit_apply_cell_list build/cells/cells.tcl
    set_dont_use [get_lib_cells DFFHQx4_ASAP7_75t_*]
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc load_stage {stage {corners {ss}}} {
    global build_dir
    read_db $build_dir/$stage.odb
    read_views $corners
    read_sdc constraints/lnb_top.sdc
    set_rc
    restrict_cells
}

# After the tree the SDC is read again, which propagates the clocks and takes
# the port budgets' reference register (the one whose clock arrival is nearest
# the mean) from the arrivals at that moment. Read right after
# estimate_parasitics, it leaves the clock nets timed without their estimate:
# on run top-route-7's tree the registers' mean arrival at SS read 554 ps
# there, against 735.7 ps once estimated again, and the reference register
# then chosen sat 190 ps early, so that the tree's repair saw -155.6 ps of
# hold on input ports and added 2,874 hold buffers. So the estimate is made
# again after the first read, and the SDC read once more on the right
# arrivals (735.4 ps at the reference register chosen then).
proc read_sdc_after_tree {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/lnb_top.sdc
    estimate_parasitics -placement
    read_sdc constraints/lnb_top.sdc
}

# Hold is repaired in func, as the caller holds the test enables, then in
# shift, and the enables are left held low as func holds them.
proc repair_hold_in_modes {margin buffer_percent} {
    set test_enables [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_case_analysis $test_enables
    set_case_analysis 1 $test_enables
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_case_analysis $test_enables
    set_case_analysis 0 $test_enables
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}
