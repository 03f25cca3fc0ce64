# Antenna repair on the global routes

# Repair with a margin below the ratio limits
# The detailed routes come out longer than the global ones, so a net that
# only just passes here can fail after detailed routing.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the repaired global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
