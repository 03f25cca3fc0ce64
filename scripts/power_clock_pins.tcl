# Register clock-pin power

proc fail {reason} {
  puts "power_clock_pins: FAIL ($reason)"
  exit 1
}

# check the inputs
foreach name {POWER_RUN REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(POWER_RUN)
if {[info exists ::env(STDCELL_LIB)]} {
  set stdcell_lib $::env(STDCELL_LIB)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set stdcell_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_typ_1p20V_25C.lib]
} else {
  fail "neither STDCELL_LIB nor FLOW_HOME is set"
}
set macro_libs [lsort [glob -nocomplain [file join $run power macro*.lib]]]
set database [file join $run layout final.odb]
set spef [file join $run parasitics typ_1p20V_25C.spef]
set activity [file join $run activity activity.tcl]
if {[llength $macro_libs] != 4} {
  fail "[file join $run power] holds [llength $macro_libs] macro libraries, not 4"
}
foreach file [list $stdcell_lib {*}$macro_libs $database $spef $activity] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

# A SPEF whose hierarchy divider differs from the timer's would leave every
# net unannotated without an error.
set channel [open $spef]
set divider ""
for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
    break
  }
}
close $channel
if {$divider ne "/"} {
  fail "$spef gives the divider '$divider', not '/'"
}
file mkdir $::env(REPORT_DIR)

# read the routed design
puts "power_clock_pins: reading $database"
foreach library [list $stdcell_lib {*}$macro_libs] {
  read_liberty $library
}
read_db $database
puts "power_clock_pins: reading $spef"
read_spef $spef

# The activity file fills an array in the ::so namespace and then sets
# every pin from it, so that namespace must exist first.
puts "power_clock_pins: reading $activity"
namespace eval ::so {}
source $activity

# find the registers
set registers [all_registers -cells -edge_triggered]
if {![llength $registers]} {
  fail "no register found"
}
set cells {}
foreach register $registers {
  dict incr cells [get_property $register ref_name]
}
dict for {cell count} $cells {
  if {![string match sg13g2_sdfrbpq_* $cell]} {
    fail "register cell $cell is not a scan flop with reset"
  }
}
puts "power_clock_pins: [llength $registers] registers ($cells)"

proc internal_powers {registers} {
  set powers {}
  foreach register $registers {
    lappend powers [lindex [sta::instance_power $register [sta::cmd_scene]] 0]
  }
  return $powers
}

proc milliwatts {powers} {
  format %.3f [expr {[tcl::mathop::+ {*}$powers] * 1e3}]
}

# sum as annotated
set annotated [internal_powers $registers]
puts "power_clock_pins: register internal power, as annotated           [milliwatts $annotated] mW"

# Keep each pin's duty, which weights the state-dependent tables, and zero
# only its transitions. Every activity is read before any is set, because
# each setting makes the next read propagate activities over the whole
# design again.
set clock_density {}
set q_density {}
set held {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    lassign [get_property $pin activity] density duty
    if {[get_property $pin is_register_clock]} {
      lappend clock_density $density
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$name eq "Q"} {
      lappend q_density $density
    }
    lappend held $pin $name $duty
  }
}
if {[llength $clock_density] != [llength $registers] || [llength $q_density] != [llength $registers]} {
  fail "found [llength $clock_density] clock pins and [llength $q_density] outputs on [llength $registers] registers"
}
foreach {pin name duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [internal_powers $registers]
set rest [expr {[tcl::mathop::+ {*}$annotated] - [tcl::mathop::+ {*}$clock_only]}]
puts "power_clock_pins: clock pins alone (data, scan, output held)      [milliwatts $clock_only] mW"
puts "power_clock_pins: data, scan and output pins                      [format %.3f [expr {$rest * 1e3}]] mW"

# The timer adds the clock pin's table without a condition to its
# state-dependent tables. Holding every condition false leaves that table
# alone, which is the table that Liberty applies to the states that no
# condition covers.
set duties {D 1 Q 0 SCD 0 SCE 0 RESET_B 1}
foreach {pin name duty} $held {
  if {![dict exists $duties $name]} {
    fail "register pin [get_full_name $pin] has no duty that holds the clock conditions false"
  }
  sta::set_power_pin_activity $pin 0 [dict get $duties $name]
}
set default_only [internal_powers $registers]
puts "power_clock_pins: clock pins, table without condition only        [milliwatts $default_only] mW"

# write one line for each register
set table_file [file join $::env(REPORT_DIR) power_clock_pins.tsv]
set table [open $table_file w]
puts $table "instance\tcell\tclock_density\tq_density\tannotated_w\tclock_pins_w\tdefault_table_w"
foreach register $registers clock $clock_density q $q_density all $annotated pins $clock_only plain $default_only {
  puts $table [join [list [string map {\\ {}} [get_full_name $register]] [get_property $register ref_name] $clock $q $all $pins $plain] \t]
}
close $table
puts "power_clock_pins: wrote $table_file"
