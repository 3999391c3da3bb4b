# ==============================================================================
# final.tcl : lnb_top fill, final database and timing
# ==============================================================================

source flow/lnb_top/common.tcl
load_stage 5_5_hold {ss ff}
set ::clock_tree_built 1
read_sdc constraints/lnb_top.sdc

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each threshold flavour needs its own fillers beside its cells.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# The partitions' edge bands (see global_route.tcl) are obstructions for the
# top's router, not layout: the final database leaves them out, so that its
# checks read the wires against the partitions' own views.
set edge_bands 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr edge_bands
}
puts "final: $edge_bands router obstructions removed"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_db    $build_dir/final.odb
write_def   $build_dir/6_final.def
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
