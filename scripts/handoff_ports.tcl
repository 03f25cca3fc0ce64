# Port paths of the timing model or the flat block

proc fail {reason} {
  puts "handoff_ports: FAIL ($reason)"
  exit 1
}

foreach name {VIEW CORNER LIBERTY HANDOFF_SDC INPUTS OUTPUTS RESULT WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {model flat}} {
  fail "VIEW is $view, not model or flat"
}
foreach file [concat $::env(LIBERTY) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
puts "handoff_ports: $view view at $corner"
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Read the constraints as text
# The port budgets count from a register's clock pin inside the block,
# which a timing model does not have.
set channel [open $::env(HANDOFF_SDC)]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
set references {}
set port_clocks {}
foreach line [split $constraints \n] {
  if {[regexp {^\s*set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set references $clock $pin
    }
    if {[regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
      dict lappend port_clocks $port $clock
    }
  }
}

if {$view eq "flat"} {
  # Read the routed block with its extraction
  foreach name {NETLIST SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name is not set or can't be read"
    }
  }
  read_verilog $::env(NETLIST)
  link_design mayenne_crf
  read_spef $::env(SPEF)

  # Check the extraction against the netlist
  # A driver without parasitics is allowed only where it drives no pin.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set drivers {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend drivers $name
    }
  }
  if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
    fail "the parasitic annotation report was not understood"
  }
  set bare 0
  foreach name $drivers {
    set source [get_ports -quiet $name]
    if {![llength $source]} {
      set source [get_pins -quiet $name]
    }
    if {![llength $source] || [llength [get_fanout -from $source -pin_levels 1]] > 1} {
      incr bare
    }
  }
  puts "handoff_ports: [llength $drivers] drivers without parasitics, $bare of them with loads"
  if {$bare} {
    fail "$bare drivers with loads have no parasitics"
  }
  read_sdc $::env(HANDOFF_SDC)
} else {
  # Wrap the model in a top level with ports of the same names
  if {![info exists ::env(MODEL)] || ![file readable $::env(MODEL)]} {
    fail "MODEL is not set or can't be read"
  }
  read_liberty $::env(MODEL)
  set library [file rootname [file tail $::env(MODEL)]]
  set cell [get_lib_cells -quiet $library/mayenne_crf]
  if {![llength $cell]} {
    fail "$::env(MODEL) holds no cell $library/mayenne_crf"
  }
  set ports {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [sta::liberty_port_direction $port] $range[get_name $port];"
    lappend ports [get_name $port]
  }
  $iterator finish
  file mkdir $::env(WORK_DIR)
  set wrapper [file join $::env(WORK_DIR) model_$corner.v]
  set channel [open $wrapper w]
  puts $channel "module mayenne_crf_top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  mayenne_crf block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design mayenne_crf_top

  # Take the budgets from the clock pins
  # Each reference pin is dropped, so that a budget counts from the clock
  # at the block's pin. The derates stay, as they would at the chip.
  set lines {}
  foreach line [split $constraints \n] {
    regsub {\s-reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
    lappend lines $line
  }
  set model_sdc [file join $::env(WORK_DIR) model_$corner.sdc]
  set channel [open $model_sdc w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $model_sdc
}

# Report each port's worst path
set result [open $::env(RESULT) w]
set paths [file rootname $::env(RESULT)].rpt
file delete $paths
if {$view eq "flat"} {
  dict for {clock pin} $references {
    # The report runs in a scope of its own, so it is given the pin by name.
    with_output_to_variable arrival [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      fail "no arrival of $clock at $pin: $arrival"
    }
    puts $result [join [list reference $clock $pin $early $late] \t]
    puts "handoff_ports: budgets of $clock count from $pin, reached at $early to $late ns"
  }
}
foreach direction {input output} names [list $::env(INPUTS) $::env(OUTPUTS)] {
  foreach name $names {
    set port [get_ports -quiet $name]
    if {![llength $port] || ![dict exists $port_clocks $name]} {
      fail "$name is no constrained port"
    }
    foreach side {max min} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        fail "no $side path [expr {$direction eq "input" ? "from" : "to"}] $name"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $result [join [list path $name $direction $side [lindex [dict get $port_clocks $name] 0] $slack $from $to] \t]
      puts "handoff_ports: $name $side [format %.4f $slack] ns, $from to $to"
      report_checks $option $port -path_delay $side -digits 4 -fields {slew cap} >> $paths
    }
  }
}
close $result
puts "handoff_ports: $view view at $corner done"
