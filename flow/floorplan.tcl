# Floorplan checks and scan swap

# Read the constraints again and fail on any that match nothing
# The netlist database keeps only the objects that were found, so the
# original file is read a second time to see what was dropped.
set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_log [utl::redirectStringEnd]
set sdc_misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_log]
puts "Constraints: [llength $sdc_misses] that match nothing"
if { [llength $sdc_misses] > 0 } {
  puts [join $sdc_misses "\n"]
  error "constraints in $sdc_file match nothing"
}

# Swap every register to its scan twin
source $::env(FLOW_DIR)/scan_swap.tcl

# Keep global placement out of the notch
# The die is an L and has no rows there, but the global placer spreads cells
# over the bounding box and only legalization would take them out.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_bottom [expr {[$die yMax] - [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]
set notch [odb::dbBlockage_create $block $notch_left $notch_bottom [$die xMax] [$die yMax]]
puts "Notch blocked from ([ord::dbu_to_microns $notch_left], [ord::dbu_to_microns $notch_bottom])"
