# Weight macro reset check

proc fail {reason} {
  puts "weight_reset_check: $reason"
  puts "WEIGHT RESET CHECK FAIL"
  exit 1
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort $result]
}

# check the inputs
foreach name {NETLIST LEF_FILES LIBERTY_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set netlist $::env(NETLIST)
foreach file [concat [list $netlist] $::env(LEF_FILES) $::env(LIBERTY_FILES)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

# read the netlist
puts "weight_reset_check: reading $netlist"
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $netlist
link_design mayenne_crf

# Take the register data pins and clock-gate pins from the Liberty text,
# because the timing graph keeps no pin roles. A scan flop's D pin is the
# one marked nextstate_type data, and a gate's enable is its
# clock_gate_enable_pin.
set roles {}
foreach library $::env(LIBERTY_FILES) {
  set channel [open $library]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*nextstate_type\s*:\s*"?(\w+)"?} $line -> type]} {
      dict lappend roles $cell $type $pin
    } elseif {[regexp {^\s*clock_gate_(enable|test|clock|out)_pin\s*:\s*"?true"?} $line -> type]} {
      dict lappend roles $cell gate_$type $pin
    }
  }
  close $channel
}
puts "weight_reset_check: pin roles of [dict size $roles] cells read from the Liberty files"

proc role_pins {instance role} {
  set cell [get_property $instance ref_name]
  if {![dict exists $::roles $cell $role]} {
    return {}
  }
  set names [dict get $::roles $cell $role]
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] in $names} {
      lappend pins $pin
    }
  }
  return $pins
}

# find the weight macros
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_256x64*" *]
if {![llength $macros]} {
  fail "no instance of RM_IHPSG13_1P_256x64* in $netlist"
}
foreach macro $macros {
  puts "weight_reset_check: macro [get_full_name $macro] ([get_property $macro ref_name])"
}

# Take every input of port A but the BIST port. The BIST pins are driven
# by the collars, which keep their asynchronous reset because the pins rest
# outside a test. A_DLY is tied and gives no register.
set data_pins {}
set clock_pins {}
set skipped {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match A_BIST_* $name]} {
      lappend skipped [regsub {\[\d+\]$} $name ""]
    } elseif {$name eq "A_CLK"} {
      lappend clock_pins $pin
    } elseif {[regexp {^A_(ADDR|DIN|BM)\[\d+\]$|^A_(MEN|WEN|REN|DLY)$} $name]} {
      lappend data_pins $pin
    } else {
      fail "macro pin [get_full_name $pin] is of no known kind"
    }
  }
}
puts "weight_reset_check: [llength $data_pins] address, data, mask, enable and delay pins and [llength $clock_pins] clock pins taken"
puts "weight_reset_check: left out [join [lsort -unique $skipped] {, }]"

# find the registers that drive the macro inputs
set registers [all_registers -cells]
set register_names [dict create]
foreach register $registers {
  dict set register_names [get_full_name $register] 1
}

# The walk also crosses arcs that constants or loop breaking disabled, so
# that no disabled arc hides a source. It ends at tie cells, and at a pin
# that nothing but a constant drives.
proc sources {pins what} {
  set found {}
  set ports {}
  foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
    if {[sta::Pin_is_top_level_port $start]} {
      lappend ports $start
      continue
    }
    set instance [get_cells -of_objects $start]
    if {[get_property $start is_register_clock] && [dict exists $::register_names [get_full_name $instance]]} {
      lappend found $instance
    } elseif {[sta::pin_sim_logic_value $start] in {0 1}} {
      continue
    } else {
      fail "the fan-in of $what starts at [get_full_name $start], which is no register clock, port or tie"
    }
  }
  return [list [lsort -unique $found] $ports]
}

lassign [sources $data_pins "the macro inputs"] pin_registers ports
if {[llength $ports]} {
  fail "the macro inputs are reached from the ports [names $ports]"
}
if {![llength $pin_registers]} {
  fail "no register drives the macro inputs"
}
puts "weight_reset_check: [llength $pin_registers] pin registers"

# Follow the clocks of the macros and of the pin registers back to the
# clock port, and keep each clock gate on the way. The walk starts at the
# drivers of the clock nets, because a register's clock pin ends the
# fan-in. Any other cell but a buffer or an inverter stops the check, since
# its enable is unknown.
set clock_sinks $clock_pins
foreach register $pin_registers {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_sinks $pin
    }
  }
}
set clock_drivers {}
foreach pin $clock_sinks {
  lappend clock_drivers {*}[sta::net_driver_pins [get_nets -of_objects $pin]]
}
if {![llength $clock_drivers]} {
  fail "the clock pins of the macros and pin registers have no driver"
}
set clock_cells {}
foreach pin [get_fanin -to [lsort -unique $clock_drivers] -flat -trace_arcs all] {
  if {![sta::Pin_is_top_level_port $pin]} {
    lappend clock_cells [get_cells -of_objects $pin]
  }
}
set gates {}
foreach cell [lsort -unique $clock_cells] {
  set libcell [get_lib_cells -of_objects $cell]
  if {[llength [role_pins $cell gate_enable]]} {
    lappend gates $cell
  } elseif {![sta::LibertyCell_is_buffer $libcell] && ![sta::LibertyCell_is_inverter $libcell]} {
    fail "the clock of the macros passes [get_full_name $cell] ([get_property $cell ref_name]), which is no clock gate, buffer or inverter"
  }
}
if {![llength $gates]} {
  fail "no clock gate found on the clock of the macros"
}
puts "weight_reset_check: [llength $gates] clock gates: [join [names $gates] {, }]"

# Walk back from the D pins and gate enables to the source registers. The
# scan input and scan enable are left out, because scan_en is held low in
# the functional and BIST modes, and in scan shift every flop changes on
# each edge anyway.
set sinks {}
foreach register $pin_registers {
  set pins [role_pins $register data]
  if {![llength $pins]} {
    fail "no data pin known for [get_full_name $register] ([get_property $register ref_name])"
  }
  lappend sinks {*}$pins
}
foreach gate $gates {
  lappend sinks {*}[role_pins $gate gate_enable]
}
lassign [sources $sinks "the pin registers and clock gates"] source_registers ports
if {![llength $source_registers]} {
  fail "the fan-in of the pin registers and clock gates is empty"
}
set kinds {}
foreach pin $sinks {
  lappend kinds [get_property $pin lib_pin_name]
}
puts "weight_reset_check: [llength $sinks] D and enable pins ([join [lsort -unique $kinds] {, }]), [llength $source_registers] source registers"
puts "weight_reset_check: scan inputs, scan enables and clock-gate test pins left out"
if {[llength $ports]} {
  puts "weight_reset_check: also reached from the ports [join [names $ports] {, }]"
}

# An asynchronous set or clear must be tied
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict lappend async_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set checked [lsort -unique [concat $pin_registers $source_registers]]
set offenders [dict create]
foreach register $checked {
  set name [get_full_name $register]
  if {![dict exists $async_pins $name]} {
    continue
  }
  foreach pin [dict get $async_pins $name] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      dict lappend offenders $name [get_property $pin lib_pin_name]
    }
  }
}
foreach {list label} {pin_registers "pin registers" source_registers "source registers"} {
  set count 0
  foreach register [set $list] {
    if {[dict exists $offenders [get_full_name $register]]} {
      incr count
    }
  }
  puts "weight_reset_check: [llength [set $list]] $label, $count with an asynchronous reset"
}
foreach name [lsort [dict keys $offenders]] {
  puts "weight_reset_check: asynchronous reset on $name ([join [dict get $offenders $name] {, }])"
}
if {[dict size $offenders]} {
  puts "WEIGHT RESET CHECK FAIL"
  exit 1
}
puts "WEIGHT RESET CHECK PASS"
