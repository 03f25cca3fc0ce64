# Fill sensitivity of the routed design

set script_name fill_sensitivity
set script_dir [file dirname [file normalize [info script]]]

proc fail {reason} {
  puts "fill_sensitivity: FAIL ($reason)"
  exit 1
}

# Fill adds capacitance to the wires, and polishing thins them, which
# raises their resistance. The factors are those of "Design of
# Integrated-Circuit Interconnects with Accurate Modeling of
# Chemical-Mechanical Planarization" (He, Kahng, Tam and Xiong), sections
# "Impact of fill insertion and fill patterns" (total capacitance about
# +10%) and "Impact of dishing/erosion on RC parasitics" (resistance +28.7
# to +31.7%). Both can be changed for a trial.
set cap_scale 1.10
set res_scale 1.30
if {[info exists ::env(FILL_CAP_SCALE)]} {
  set cap_scale $::env(FILL_CAP_SCALE)
}
if {[info exists ::env(FILL_RES_SCALE)]} {
  set res_scale $::env(FILL_RES_SCALE)
}
puts "fill_sensitivity: estimate with wire capacitance x $cap_scale and wire resistance x $res_scale"

source [file join $script_dir routed_design.tcl]

# Setup is timed at the slow corner and hold at the fast one, over every
# path, and over the two long buses on their own.
set accum [get_cells -quiet u_accum.*]
set queue [get_cells -quiet u_queue.*]
set feature [get_cells -quiet u_feature.*]
set classifier [get_cells -quiet u_classifier.*]
foreach name {accum queue feature classifier} {
  if {![llength [set $name]]} {
    fail "no instance of u_$name found"
  }
}
set checks [list \
  "setup all paths" {-path_delay max -scenes slow} \
  "setup u_accum to u_queue" [list -path_delay max -scenes slow -from $accum -to $queue] \
  "setup u_feature to u_classifier" [list -path_delay max -scenes slow -from $feature -to $classifier] \
  "hold all paths" {-path_delay min -scenes fast} \
  "hold u_accum to u_queue" [list -path_delay min -scenes fast -from $accum -to $queue] \
  "hold u_feature to u_classifier" [list -path_delay min -scenes fast -from $feature -to $classifier]]

# The paths that find_timing_paths returns are freed by its next call, so
# the slack and the end points are read at once.
proc worst_path {arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set worst [list $slack $from $to]
    }
  }
  return $worst
}

proc measure {stage} {
  foreach {label arguments} $::checks {
    set worst [worst_path $arguments]
    if {$worst eq ""} {
      fail "no path found for $label"
    }
    dict set ::results $label $stage $worst
    puts [format "fill_sensitivity: %-6s %-32s %9.3f  %s -> %s" $stage $label {*}$worst]
  }
}

proc wire_capacitance {pins scene} {
  set total 0.0
  foreach net [get_nets -of_objects [get_pins $pins]] {
    with_output_to_variable text [list report_net -scene $scene -digits 6 [get_full_name $net]]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> value]} {
      fail "no wire capacitance reported for [get_full_name $net]"
    }
    set total [expr {$total + $value}]
  }
  return $total
}

# time the extracted wires
measure before
set bus_ends {}
foreach label {"setup u_accum to u_queue" "setup u_feature to u_classifier"} {
  lappend bus_ends [lindex [dict get $results $label before] 2]
}
set wire_before [wire_capacitance $bus_ends slow]

# scale the extracted wires
set scaled {}
foreach spef [lsort -unique [list $::env(SLOW_SPEF) $::env(FAST_SPEF)]] {
  set target [file join $::env(REPORT_DIR) [file rootname [file tail $spef]].fill.spef]
  puts "fill_sensitivity: scaling $spef into $target"
  if {[catch {exec python3 [file join $script_dir scale_spef.py] $spef $target --cap $cap_scale --res $res_scale >@ stdout 2>@ stderr} message]} {
    fail "scale_spef.py: $message"
  }
  dict set scaled $spef $target
}
read_spef -corner slow [dict get $scaled $::env(SLOW_SPEF)]
read_spef -corner fast [dict get $scaled $::env(FAST_SPEF)]

# drop the scaled copies, which are as large as the extracted ones
file delete {*}[dict values $scaled]

# check that the timer took the scaled values
set wire_after [wire_capacitance $bus_ends slow]
if {$wire_before <= 0.0} {
  fail "the bus path ends have no wire capacitance to compare"
}
set ratio [expr {$wire_after / $wire_before}]
puts [format "fill_sensitivity: wires at the bus path ends %.6f pF before, %.6f pF after (x %.4f)" $wire_before $wire_after $ratio]
if {abs($ratio / $cap_scale - 1.0) > 0.001} {
  fail "the scaled parasitics were not taken: wire capacitance x $ratio against x $cap_scale"
}

# time the scaled wires
measure after

# report the worst bus paths
set paths [file join $::env(REPORT_DIR) fill_sensitivity.paths.rpt]
report_checks -path_delay max -scenes slow -from $accum -to $queue -fields {cap slew} -digits 3 > $paths
report_checks -path_delay max -scenes slow -from $feature -to $classifier -fields {cap slew} -digits 3 >> $paths
report_checks -path_delay min -scenes fast -from $accum -to $queue -fields {cap slew} -digits 3 >> $paths
report_checks -path_delay min -scenes fast -from $feature -to $classifier -fields {cap slew} -digits 3 >> $paths
puts "fill_sensitivity: scaled bus paths in $paths"

# compare before and after
puts ""
puts "fill_sensitivity: slack in ns, estimate with wire capacitance x $cap_scale and wire resistance x $res_scale"
puts [format "  %-34s %9s %9s %9s" check before after change]
# Every wire takes the scaled values, because the chip's fill lands on
# the whole block. The two long buses are reported beside the worst path.
set negative {}
foreach {label arguments} $checks {
  set before [lindex [dict get $results $label before] 0]
  set after [lindex [dict get $results $label after] 0]
  puts [format "  %-34s %9.3f %9.3f %+9.3f" $label $before $after [expr {$after - $before}]]
  if {$after < 0.0} {
    lappend negative "$label [format %.3f $after]"
  }
}
puts ""
if {[llength $negative]} {
  fail "estimate, negative slack with the scaled wires: [join $negative {, }]"
}
puts "fill_sensitivity: PASS (estimate, every path keeps positive slack with wire capacitance x $cap_scale and resistance x $res_scale)"
