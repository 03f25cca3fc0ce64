# Hand-off view check

proc fail {reason} {
  puts "handoff_check: FAIL ($reason)"
  exit 1
}

foreach name {TECH_LEF ABSTRACT_LEF TIMING_MODELS DESIGN_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# read the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster mayenne_crf]
if {$master eq "NULL"} {
  fail "$::env(ABSTRACT_LEF) holds no macro mayenne_crf"
}

# Compare the pins with the final DEF. The signal pins must also be the
# ports of every timing model.
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies [$mterm getName]
    puts "handoff_check: supply pin [$mterm getName], [llength [$mterm getMPins]] ports on [lsort -unique $layers]"
    if {[lsort -unique $layers] ne "TopMetal1"} {
      fail "supply pin [$mterm getName] is not on TopMetal1 alone"
    }
  } else {
    lappend signals [$mterm getName]
  }
}
set pin_count [expr {[llength $signals] + [llength $supplies]}]
puts "handoff_check: abstract has $pin_count pins ([llength $signals] signal, [llength $supplies] supply), the final DEF $::env(DESIGN_PINS)"
if {$pin_count != $::env(DESIGN_PINS) || [lsort $supplies] ne {VDD VSS}} {
  fail "the abstract's pins do not match the final DEF"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "handoff_check: abstract size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

# read each model back
foreach model $::env(TIMING_MODELS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells -quiet $library/mayenne_crf]
  if {![llength $cell]} {
    fail "$model holds no cell $library/mayenne_crf"
  }
  set ports {}
  set rails {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend rails [get_name $port]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [get_name [$members next]]
      }
      $members finish
    } else {
      lappend ports [get_name $port]
    }
  }
  $iterator finish
  set ports [lsort $ports]
  if {$ports ne [lsort $signals]} {
    set missing {}
    foreach name $signals {
      if {$name ni $ports} {
        lappend missing $name
      }
    }
    fail "$model has [llength $ports] signal ports for [llength $signals] in the abstract, missing [lrange $missing 0 4]"
  }
  if {[lsort $rails] ne {VDD VSS}} {
    fail "$model has the supply pins {$rails}"
  }
  puts "handoff_check: $model reads back with [llength $ports] signal ports and [llength $rails] supply pins"
}

puts "handoff_check: PASS"
