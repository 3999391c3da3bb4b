# ==============================================================================
# abstract.tcl : lnb_top LEF abstract or one corner's timing view
# ==============================================================================

source flow/lnb_top/common.tcl

set view     $::env(TOP_VIEW)
set abstract $::env(TOP_VIEWS)
file mkdir $abstract

read_db $::env(TOP_VIEWS_ODB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $abstract lnb_top.lef]
    exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output and the fast view hides hold misses.
suppress_message STA 1212
foreach file [kit_liberty_files $view] {
    read_liberty $file
}
read_liberty $::env(TOP_VIEWS_PART_LIB)

# With the tree marked as built the clocks propagate and the port budgets
# count from the registers' mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/lnb_top_views.sdc
read_spef $::env(TOP_VIEWS_SPEF)

report_clock_latency -include_internal_latency
foreach clock {clk hclk} {
    puts [format "mean register clock arrival of %-4s at %s %6.1f ps" $clock $view [mean_clock_arrival $clock]]
}

write_timing_model -library_name lnb_top_$view -cell_name lnb_top [file join $abstract lnb_top_$view.lib]

# The model's input setup and hold figures hold no derates: time them again
# with the derates, for each clock and at input slews from a sharp edge to
# 100 ps (flow/common/view_checks.tcl). The model timed both at a sharp edge,
# since no input slew is set here. This changes the session's constraints, so
# it comes last.
source flow/common/view_checks.tcl
view_derate_checks [file join $abstract lnb_top_$view.lib] {clk hclk} {0 25 50 75 100} {0 0} {rst_n}
