# Timing repair after placement

# Take the wire values at sign-off's corners again
# The stock detailed placement step reads the platform's nominal values
# after the design is loaded.
source $::env(LAYER_PARASITICS_FILE)

# Repair on the functional paths. The shift paths are left to the repair
# after the clock tree, where scan_en has its buffer tree.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Put a buffer at every port that repair left meeting logic
# Repair removes buffers that it finds useless, those at ports too, and the
# scan ports were joined to their chains after the ports were buffered.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set others 0
  set logic 0
  foreach iterm [$net getITerms] {
    incr others
    if {![string match sg13g2_buf_* [[[$iterm getMTerm] getMaster] getName]]} {
      incr logic
    }
  }
  if {$others > 0 && ($logic > 0 || $others > 1)} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "Port buffers added: $port_buffers"

# Legalize what repair added and moved
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/placement_check.tcl
