# xtc_top, functional mode

# Test controls
# Functional mode holds scan shift off and the clock gates on their own enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

source constraints/xtc_top_flow.sdc
