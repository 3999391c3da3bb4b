# ==============================================================================
# lnb_top_func.sdc : lnb_top functional mode
# ==============================================================================

# Scan and test are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set test_enables_held 1

source constraints/lnb_top.sdc
