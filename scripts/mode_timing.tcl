# Placed timing of one mode

read_db $::env(DESIGN_ODB)

# read both corners of the cells and the SRAMs
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}

# estimate the wires of the placed design at sign-off's slow corner
source $::env(LAYER_RC)
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# report the worst paths and the totals
set mode $::env(MODE)
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORT_DIR)/$mode.setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $::env(REPORT_DIR)/$mode.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::env(REPORT_DIR)/$mode.hold.rpt
puts "mode_timing: $mode setup"
report_worst_slack -max -digits 3
report_tns -digits 1
puts "mode_timing: $mode hold"
report_worst_slack -min -digits 3
