# ==============================================================================
# lnb_top_views.sdc : lnb_top constraints for the timing views
# ==============================================================================

# The views keep the functional periods and leave scan_en and test_mode free,
# as the flow does, so that they hold the arcs of the shift ports too.

# write_timing_model counts the driving cell of each clock port into every
# arc, and the chip's own cells drive these ports. The common file sets a
# driving cell on every input and OpenSTA cannot remove one, so the command
# is skipped while that file is read.
#
# write_timing_model sets every port delay aside while it times the block, so
# the input delays are skipped too. The step after it that times each input
# again with the derates sets delays of its own on every input and both
# clocks, which the common file's delays with a reference pin would forbid.
rename set_driving_cell views_set_driving_cell
rename set_input_delay views_set_input_delay
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
source constraints/lnb_top.sdc
rename set_driving_cell {}
rename set_input_delay {}
rename views_set_driving_cell set_driving_cell
rename views_set_input_delay set_input_delay
