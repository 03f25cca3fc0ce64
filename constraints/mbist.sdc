# Memory BIST mode

set constraints_dir [file dirname [file normalize [info script]]]

# the flow reads a copy of this file from its own folder
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

set core_period 8.51
set fabric_period 16.0
source [file join $constraints_dir clocks.tcl]

# hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is a collar register with no timing arc into the macros,
# so no case analysis is set on it. This mode times the functional paths
# together with the BIST ones, exactly as the func mode does.

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
