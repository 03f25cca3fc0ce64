# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set fabric_chain $::env(SCAN_FABRIC_CHAIN)
set fabric_clock $::env(SCAN_FABRIC_CLOCK)

# Group the scan flops by clock domain
set domain_flops(core) {}
set domain_flops(fabric) {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set domain [expr { $clock_name == $fabric_clock ? "fabric" : "core" }]
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
      lappend domain_flops($domain) $inst
      lappend flop_domains($inst) $domain
    }
  }
}

# Fail on a flop with no clock or with both
set scan_flops 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  incr scan_flops
  if { ![info exists flop_domains($inst)] } {
    error "scan flop [$inst getName] has no clock"
  }
  if { [llength [lsort -unique $flop_domains($inst)]] > 1 } {
    error "scan flop [$inst getName] is clocked from both domains"
  }
}
puts "Scan flops: $scan_flops, core [llength $domain_flops(core)], fabric [llength $domain_flops(fabric)]"

# Pair each synchronizer first stage with its second stage
# A chain that ends on a first stage, or that runs on from it to an
# unrelated flop, breaks the crossing rules, so the second stage always
# follows the first stage in its chain.
set follower_of {}
set followers {}
foreach inst [concat $domain_flops(core) $domain_flops(fabric)] {
  set leaf [lindex [split [regsub -all {\[[^]]*\]} [$inst getName] {}] .] end]
  if { ![regexp {^meta\M} $leaf] } {
    continue
  }
  set stage_two {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "D"
         && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]] } {
      lappend stage_two [$iterm getInst]
    }
  }
  if { [llength $stage_two] != 1 } {
    error "synchronizer stage [$inst getName] drives [llength $stage_two] flops"
  }
  dict set follower_of $inst [lindex $stage_two 0]
  lappend followers [lindex $stage_two 0]
}
puts "Synchronizers kept in pairs: [dict size $follower_of]"

# Order flops along horizontal bands, alternating direction
# Each unit is a flop, or a synchronizer's two stages, placed at the
# location of its first flop.
set band_height 40.0
proc serpentine { units } {
  upvar 1 dbu dbu band_height band_height
  set keyed {}
  foreach unit $units {
    set location [[lindex $unit 0] getLocation]
    set x [expr { [lindex $location 0] / double($dbu) }]
    set band [expr { int([lindex $location 1] / double($dbu) / $band_height) }]
    set key [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

foreach domain {core fabric} {
  set units($domain) {}
  foreach inst $domain_flops($domain) {
    if { [lsearch -exact $followers $inst] >= 0 } {
      continue
    }
    if { [dict exists $follower_of $inst] } {
      lappend units($domain) [list $inst [dict get $follower_of $inst]]
    } else {
      lappend units($domain) [list $inst]
    }
  }
  set units($domain) [serpentine $units($domain)]
}

# Cut the core domain into equal chains
set core_chains [expr { $chain_count - 1 }]
set core_total [llength $domain_flops(core)]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set chain_flops($chain) {}
}
set chain 0
foreach unit $units(core) {
  if { [llength $chain_flops($chain)] >= ceil(double($core_total) / $core_chains)
       && $chain < $core_chains - 1 } {
    incr chain
  }
  set chain_flops($chain) [concat $chain_flops($chain) $unit]
}
foreach unit $units(fabric) {
  set chain_flops($fabric_chain) [concat $chain_flops($fabric_chain) $unit]
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [llength $chain_flops($chain)] == 0 } {
    error "scan chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { [$scan_in getNet] == "NULL" } {
    [odb::dbNet_create $block "scan_in\[$chain\]"] setSigType SIGNAL
    $scan_in connect [$block findNet "scan_in\[$chain\]"]
  }

  set previous [$scan_in getNet]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$q getNet]
  }

  # Drop the constant that held scan_out low
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while { $constant != "NULL" && [llength [$constant getBTerms]] == 0
          && [llength [$constant getITerms]] == 1 } {
    set driver [[lindex [$constant getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $constant
    set constant $next
  }

  set domain [expr { $chain == $fabric_chain ? $fabric_clock : "core" }]
  puts $report [format "chain %d %s %d flops first %s last %s" $chain $domain \
    [llength $chain_flops($chain)] [[lindex $chain_flops($chain) 0] getName] \
    [[lindex $chain_flops($chain) end] getName]]
  puts [format "Scan chain %d: %5d flops (%s)" $chain [llength $chain_flops($chain)] $domain]
}
close $report

# Fail on unconstrained endpoints
# The setup check also lists endpoints that only a set_max_delay reaches
# (the reset synchronizer inputs), so an endpoint counts as unconstrained
# only when no path to it is timed.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $setup_log "\n"] {
  if { ![regexp {^\s+(\S+)$} $line match pin_name] } {
    continue
  }
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]
  set pin [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
  if { [llength $pin] == 0 || [llength [find_timing_paths -to $pin -path_delay max]] == 0 } {
    lappend unconstrained $pin_name
  }
}
puts "Unconstrained endpoints: [llength $unconstrained]"
if { [llength $unconstrained] > 0 } {
  puts [join $unconstrained "\n"]
  error "the constraints leave endpoints unconstrained"
}
