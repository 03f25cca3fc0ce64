# Timing repair after placement

# Repair on the functional paths. The shift paths are left to the repair
# after the clock tree, where scan_en has its buffer tree.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_design
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Legalize what repair added and moved
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/placement_check.tcl
