# ==============================================================================
# abstract.tcl : lnb_part LEF abstract or one corner's timing view
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir .. common view_checks.tcl]

set view     $::env(PART_VIEW)
set abstract [file join $build abstract]
file mkdir $abstract

if {$view eq "lef"} {
  read_db [file join $build final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $abstract lnb_part.lef]
  exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The ports keep their delays and loads but no driving cell,
# because the top's own cells drive them.
set ::sdc_no_driving_cell 1
part_load final.odb $view
read_spef [file join $abstract lnb_part_$view.spef]
part_clock_report [file join $reports clock_$view.txt]

# write_timing_model gives each input one setup and one hold figure: setup
# timed at the slew budget of the inputs and hold at a sharp edge. Each input
# pin of the view carries the budget as its max_transition, so that the top's
# repair and sign-off hold every partition input to it. Without the limit the
# top left 51 partition inputs above 320 ps, up to 737 ps (run top-route-6),
# which the view did not see and flat timing did (-122.1 ps of setup in
# release-1). Below the budget the figures are then written again as tables
# over the input slew, with the derates (last step).
set input_slew_budget 100
set_input_transition -max $input_slew_budget [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]

set view_file [file join $abstract lnb_part_$view.lib]
write_timing_model -library_name lnb_part_$view -cell_name lnb_part $view_file

set handle [open $view_file]
set text [read $handle]
close $handle
set inputs [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;)} $text \
              "\\1\n\\2  max_transition : $input_slew_budget;" text]
if {$inputs == 0} {
  error "abstract: no input pin found in $view_file"
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
puts "abstract: max_transition $input_slew_budget ps on $inputs input pins of $view_file"

# The model's input setup and hold figures hold no derates: time them again
# with the derates, at input slews from a sharp edge to the budget
# (view_checks.tcl). This changes the session's constraints, so it comes last.
view_derate_checks $view_file clk [list 0 25 50 75 $input_slew_budget] [list $input_slew_budget 0]
