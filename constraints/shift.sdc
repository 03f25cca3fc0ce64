# Scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# the flow reads a copy of this file from its own folder
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# both clock ports shift at 20 MHz
set core_period 50.0
set fabric_period 50.0
source [file join $constraints_dir clocks.tcl]

# Hold the chains shifting. The clock gates are open and every reset comes
# straight from its port.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
