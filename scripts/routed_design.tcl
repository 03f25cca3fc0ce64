# Routed design at the slow and fast corners

# check the inputs
foreach name {LEF_FILES DESIGN_DEF SLOW_LIBS FAST_LIBS SLOW_SPEF FAST_SPEF MODE_SDC REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {LEF_FILES DESIGN_DEF SLOW_LIBS FAST_LIBS SLOW_SPEF FAST_SPEF MODE_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      fail "$name names $file, which can't be read"
    }
  }
}
file mkdir $::env(REPORT_DIR)

# read the layout
puts "$script_name: reading $::env(DESIGN_DEF)"
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# read both corners
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
puts "$script_name: reading $::env(SLOW_SPEF) and $::env(FAST_SPEF)"
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The constraints propagate the clocks only once the tree is built. They
# also set the 5% OCV derate.
set ::clock_tree_built 1
puts "$script_name: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}

# list the drivers without parasitics
set annotation [file join $::env(REPORT_DIR) $script_name.annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set counts {}
set drivers {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    lappend counts $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  }
}
close $channel
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
  fail "the parasitic annotation report $annotation was not understood"
}

# A driver that reaches no pin, such as an unused input port, carries no
# delay, so it may go without parasitics. Any other one means that the
# SPEF does not belong to this layout.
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
puts "$script_name: [llength $drivers] drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare]} {
  fail "[llength $bare] drivers with loads have no parasitics, first [lrange $bare 0 4]"
}
