# Clock tree preparation

set block [ord::get_db_block]

# Repair slew, load and fanout
# The placement repair held scan_en and test_mode constant, so the nets
# that they reach are repaired here, before the clock tree takes the room
# beside the registers.
estimate_parasitics -placement
repair_design
detailed_placement

# Fail on a test control above the fanout limit
# Each control is followed through its buffer tree down to the flops, clock
# gates and reset logic that it drives.
set fanout_limit 8
foreach port_name {scan_en test_mode} {
  set level [list [[$block findBTerm $port_name] getNet]]
  set depth 0
  set largest 0
  set sinks 0
  while { [llength $level] > 0 } {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set largest [expr { max($largest, $loads) }]
    }
    set level $next
    incr depth
  }
  puts "Test control $port_name: $sinks loads, $depth levels, largest fanout $largest"
  if { $largest > $fanout_limit } {
    error "$port_name has a net of fanout $largest, over the limit of $fanout_limit"
  }
}

# Take the SRAM clock pins off their clock nets
# The tree is built for the registers alone. The SRAMs are joined again
# after it, ahead of the register leaves, so that they are clocked early.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if { [llength $::sram_clock_pins] == 0 } {
  error "no SRAM clock pin found"
}
