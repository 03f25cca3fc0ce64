# Routed timing at sign-off's corners

# Scale the extraction to each corner
# The stock report reads one extraction for both corners. Sign-off scales
# the capacitance to max RC at the slow corner and min RC at the fast one,
# so the flow does the same to its own extraction.
set extraction $::env(RESULTS_DIR)/6_final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  set corner_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $factor PF/" $extraction > $corner_spef
  read_spef -corner $corner $corner_spef
}

# Report the worst paths of each corner
puts "final_timing: worst setup and hold over both corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_corner_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_corner_hold.rpt
