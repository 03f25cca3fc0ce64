# Clock tree completion and repair

set block [ord::get_db_block]

# Read the constraints again with the tree in place
# Port budgets then count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# Walk a clock net down through the tree buffers
# Returns {net depth} pairs and the register clock pins below the net.
proc tree_below { root_net } {
  set nets {}
  set sinks {}
  set level [list $root_net]
  set depth 0
  while { [llength $level] > 0 } {
    set next {}
    foreach net $level {
      lappend nets [list $net $depth]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
          set output [$inst findITerm [expr { [string match *inv* [[$inst getMaster] getName]] ? "Y" : "X" }]]
          if { [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set level $next
    incr depth
  }
  return [list $nets $sinks]
}

proc pin_of { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
}

proc clock_arrival { iterm } {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

# Time the test controls for hold alone
# scan_en and test_mode are free in the flow's constraints so that the shift
# paths get hold repair. Their own setup at the core period is never signed
# off, because every mode holds them constant, and a reset tree behind
# test_mode can't meet it.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Group the SRAM clock pins by SRAM and clock net
set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups "$inst_name $net_name" $pin_name
}

# Find the tree below each clock net before any SRAM joins it
foreach net_name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 2 }]] {
  set root [$block findNet $net_name]
  if { $root eq "NULL" } {
    error "clock net $net_name is gone after the tree"
  }
  set tree($net_name) [tree_below $root]
  set sinks [lindex $tree($net_name) 1]
  if { [llength $sinks] == 0 } {
    error "clock net $net_name has no registers below it"
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr { $total + [clock_arrival $sink] }]
  }
  set register_mean($net_name) [expr { $total / [llength $sinks] }]
}

# Hang each SRAM on an early point of its own clock tree
# A buffer beside the SRAM drives its clock pins. Its input goes to the tree
# net that clocks the SRAM between 0.3 and 0.6 ns ahead of the mean register
# arrival below the same gate, trying the nearest nets first. The gate's own
# output is left alone, because its weak driver would slow every register
# below it.
set lead_min 0.3
set lead_max 0.6
set buffer_delay 0.15
set fanout_limit 8
set tries 12
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set sram_buffers {}
dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  if { !$found } {
    error "$inst_name/[lindex $pin_names 0] has no pin shape"
  }

  # Rank the tree nets by distance and estimated lead
  set ranked {}
  foreach entry [lindex $tree($net_name) 0] {
    lassign $entry net depth
    set driver [$net getFirstOutput]
    if { $depth == 0 || $driver eq "NULL" || [llength [$net getITerms]] > $fanout_limit } {
      continue
    }
    set lead [expr { $register_mean($net_name) - [clock_arrival $driver] - $buffer_delay }]
    lassign [$driver getAvgXY] found x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / $micron }]
    # Miss the lead window by 0.1 ns at the cost of 200 um of wire
    set miss [expr { max(0.0, $lead_min - $lead, $lead - $lead_max) }]
    lappend ranked [list [expr { $miss * 2000.0 + $distance }] $net]
  }
  if { [llength $ranked] == 0 } {
    error "no tree net below $net_name can take $inst_name"
  }
  set ranked [lsort -real -index 0 $ranked]

  # Insert the buffer on the first choice
  set pins {}
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    $iterm connect [lindex $ranked 0 1]
    lappend pins [pin_of $iterm]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -location [list [expr { $pin_x / $micron }] [expr { $pin_y / $micron }]] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer_input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]

  lappend sram_buffers [list $inst $pin_names $net_name $ranked $buffer_input]
}

# Try each buffer input on the first nets of its ranking
# The lead nearest the middle of the window is kept. A second pass runs with
# every SRAM in place, because SRAMs on shared nets move each other.
set lead_middle [expr { ($lead_min + $lead_max) / 2.0 }]
foreach pass {1 2} {
  foreach entry $sram_buffers {
    lassign $entry inst pin_names net_name ranked buffer_input
    set best_net [$buffer_input getNet]
    set best_score 1e30
    foreach choice [lrange $ranked 0 [expr { $tries - 1 }]] {
      set net [lindex $choice 1]
      $buffer_input disconnect
      if { [llength [$net getITerms]] > $fanout_limit } {
        $buffer_input connect $best_net
        continue
      }
      $buffer_input connect $net
      estimate_parasitics -placement
      set lead [expr { $register_mean($net_name) - [clock_arrival [$inst findITerm [lindex $pin_names 0]]] }]
      set score [expr { abs($lead - $lead_middle) }]
      if { $score < $best_score } {
        set best_net $net
        set best_score $score
      }
    }
    $buffer_input disconnect
    $buffer_input connect $best_net
    if { $pass == 2 } {
      puts [format "SRAM clock: %s %s on %s below %s" [$inst getName] [join $pin_names ,] \
        [$best_net getName] $net_name]
    }
  }
}

# Report how early each SRAM is clocked
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst pin_names net_name
  foreach pin_name $pin_names {
    set arrival [clock_arrival [$inst findITerm $pin_name]]
    puts [format "SRAM clock lead: %-45s %-11s %.3f ns ahead of its registers" \
      [$inst getName] $pin_name [expr { $register_mean($net_name) - $arrival }]]
  }
}

# Report the unit clock gates against the registers they feed
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  lassign [tree_below [[$inst findITerm GCLK] getNet]] nets leaves
  set sinks {}
  set total 0.0
  foreach sink $leaves {
    if { [[[$sink getInst] getMaster] getType] ne "BLOCK" } {
      lappend sinks $sink
      set total [expr { $total + [clock_arrival $sink] }]
    }
  }
  puts [format "Clock gate: %-32s CLK at %.3f ns, %5d registers at %.3f ns mean" [$inst getName] \
    [clock_arrival [$inst findITerm CLK]] [llength $sinks] [expr { $total / max(1, [llength $sinks]) }]]
}

puts "Clock tree before repair"
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold on the built tree
# Hold into the SRAM inputs needs its own margin at the slow corner.
repair_design
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# Legalize what the tree and repair added
detailed_placement
check_placement -verbose

puts "Clock tree after repair"
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(FLOW_DIR)/placement_check.tcl
