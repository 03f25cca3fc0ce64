# Hand-off views of the routed block

proc fail {reason} {
  puts "handoff: FAIL ($reason)"
  exit 1
}

# check the inputs
foreach name {DESIGN_ODB CORNER CORNER_LIBS CORNER_SPEF MODE_SDC SESSION_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DESIGN_ODB CORNER_LIBS CORNER_SPEF MODE_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name names $file, which can't be read"
    }
  }
}
set corner $::env(CORNER)

# read the routed database
puts "handoff: $corner, reading $::env(DESIGN_ODB)"
read_db $::env(DESIGN_ODB)

# read the corner
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
puts "handoff: reading $::env(CORNER_SPEF)"
read_spef $::env(CORNER_SPEF)

# Check the extraction against the layout. A driver without parasitics that
# reaches a pin means that the SPEF belongs to another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    lappend counts $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  }
}
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
  fail "the parasitic annotation report was not understood"
}
set bare {}
foreach name $drivers {
  set source [get_ports -quiet $name]
  if {![llength $source]} {
    set source [get_pins -quiet $name]
  }
  if {![llength $source] || [llength [get_fanout -from $source -pin_levels 1]] > 1} {
    lappend bare $name
  }
}
puts "handoff: [llength $drivers] drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare]} {
  fail "[llength $bare] drivers with loads have no parasitics, first [lrange $bare 0 4]"
}

# read the constraints of the built tree
set ::clock_tree_built 1
puts "handoff: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}

# Keep the constraints as this session resolved them, with the reference pins
# of the port budgets found on the routed tree.
write_sdc $::env(SESSION_SDC)

# write the timing model
# The model must come from constraints without a driving cell, because the
# writer counts the driving cell into every arc of the model.
if {[info exists ::env(TIMING_MODEL)]} {
  set channel [open $::env(SESSION_SDC)]
  set written [read $channel]
  close $channel
  if {[regexp -line {^\s*set_driving_cell} $written]} {
    fail "the constraints of the $corner model set a driving cell"
  }
  puts "handoff: writing $::env(TIMING_MODEL)"
  write_timing_model -library_name mayenne_crf_$corner -cell_name mayenne_crf $::env(TIMING_MODEL)
}

puts "handoff: $corner done"
