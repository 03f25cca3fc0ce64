# Endpoint slack of a flow database

foreach name {DESIGN_ODB SLOW_LIBS FAST_LIBS MODE_SDC PARASITICS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoint_slack: $name is not set"
    exit 1
  }
}

# read the database and both corners
read_db $::env(DESIGN_ODB)
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# take the wires from an extraction or from the flow's estimate
set source $::env(PARASITICS)
if {$source eq "spef"} {
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
} else {
  foreach script $::env(LAYER_RC) {
    source $script
  }
  if {$source eq "global_routing"} {
    global_route -allow_congestion
  }
  estimate_parasitics -$source
}
puts "endpoint_slack: $::env(DESIGN_ODB) with $source parasitics"

# write the worst endpoints, one path each
set output [open $::env(OUTPUT) w]
foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    puts $output "[expr {$check eq "max" ? "setup" : "hold"}]\t$corner\t$pin\t[format %.4f [expr {[$path slack] * 1e9}]]"
  }
  puts "endpoint_slack: [llength $paths] $check paths at $corner"
}
close $output
