# Power grid

# Connect the supplies
# The SRAM array supply shares VDD with the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAMs
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}

# Place the Metal5 straps in the middle of the rows
# A strap over a rail would block the rail's via stack to TopMetal1, so
# each strap lies between two rails, and it is narrow enough to keep the
# stacks' landing pads at spacing.
set rows [lsort -real -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr { [[[lindex $rows 0 0] getSite] getHeight] / double($dbu) }]
set first_row_y [expr { [lindex $rows 0 1] / double($dbu) }]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set strap_width 1.8
set strap_pitch [expr { 4 * $row_height }]
set strap_offset [expr { fmod($first_row_y + $row_height / 2 - $core_y, 2 * $row_height) }]
puts "Metal5 straps: width $strap_width, pitch $strap_pitch, offset $strap_offset from the core edge"

# Build the strap grid first
# The grid generator counts a gap between parallel straps above the
# Metal1 rails as an unconnected channel, so straps and rails are built
# as two grids that share the TopMetal1 mesh. The mesh stripes are 6 um
# wide, because each tap's current spreads from one stripe end and the
# drop near the taps follows the mesh's resistance.
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -spacing [expr { $row_height - $strap_width }] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width 6.0 -spacing 9 -pitch 30 -offset 6 \
  -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5
# The halo keeps the cell grid's straps off the macro's own stripes.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo 4
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 8.4 -pitch 20 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Then the rails
# Metal1 rails reach the TopMetal1 mesh through via stacks. The mesh
# stripes run to the die edge, where the supply taps are cut from them.
# Four cut columns keep each stack narrower than its stripe, so that the
# stacks leave Metal2 and Metal4 tracks free.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 6.0 -spacing 9 -pitch 30 -offset 6 \
  -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 4
