# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# the flow reads a copy of this file from its own folder
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

set core_period 8.51
set fabric_period 16.0
source [file join $constraints_dir clocks.tcl]

# Hold the test controls off. The layout flow sets TEST_CONTROLS_FREE to
# time the shift paths at the core period too, so that they get hold repair.
if {![info exists ::env(TEST_CONTROLS_FREE)] || !$::env(TEST_CONTROLS_FREE)} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# The BIST enable is a collar register with no timing arc into the macros,
# so no case analysis is set on it. This mode times the BIST paths together
# with the functional ones, as the mbist mode does.

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
