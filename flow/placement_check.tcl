# Placement checks

# Fail on an illegal cell or macro
set violations [check_placement]
if { $violations > 0 } {
  error "$violations placement violations"
}

# Fail on a cell or SRAM cut off from the grid
# Cells added by repair have no supply yet, so connect them first.
global_connect
foreach net_name {VDD VSS} {
  utl::redirectStringBegin
  check_power_grid -net $net_name
  set grid_log [utl::redirectStringEnd]
  puts $grid_log
  if { ![regexp {are connected} $grid_log] || [regexp -nocase {unconnected} $grid_log] } {
    error "$net_name does not reach every cell"
  }
}
