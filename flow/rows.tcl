# Placement rows

# Cut the rows around each SRAM
# The halo keeps cells out of the channels next to the macro pins, which
# the router needs. Narrower channels have failed global routing with
# stacks of these SRAMs.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set row_count [llength [[ord::get_db_block] getRows]]
puts "Rows after the cut: $row_count"
