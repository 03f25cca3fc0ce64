# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Find the SRAMs by unit path and master
# Each entry: role, instance pattern, master pattern, orientation.
# R0 puts the pin edge down (south), MX puts it up (north).
set plan {
  RB0 u_labeler.*rb0*  RM_IHPSG13_2P_512x16_* R0
  RB1 u_labeler.*rb1*  RM_IHPSG13_2P_512x16_* R0
  PT0 u_labeler.*pt0*  RM_IHPSG13_2P_512x16_* MX
  PT1 u_labeler.*pt1*  RM_IHPSG13_2P_512x16_* MX
  AC0 u_accum.*ac0*    RM_IHPSG13_2P_512x32_* MX
  AC1 u_accum.*ac1*    RM_IHPSG13_2P_512x32_* MX
  AC2 u_accum.*ac2*    RM_IHPSG13_2P_512x32_* R0
  AC3 u_accum.*ac3*    RM_IHPSG13_2P_512x32_* R0
  CQ0 u_queue.*cq0*    RM_IHPSG13_2P_256x32_* MX
  CQ1 u_queue.*cq1*    RM_IHPSG13_2P_256x32_* MX
  WT0 u_classifier.*wt0* RM_IHPSG13_1P_256x64_* R0
  WT1 u_classifier.*wt1* RM_IHPSG13_1P_256x64_* MX
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}

foreach {role pattern master_pattern orientation} $plan {
  set found {}
  foreach inst $macros {
    if { [string match $pattern [$inst getName]]
         && [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "$role: [llength $found] macros match $pattern of $master_pattern"
  }
  set macro($role) [lindex $found 0]
  set orient($role) $orientation
  set width($role) [expr { [[$macro($role) getMaster] getWidth] / double($dbu) }]
  set height($role) [expr { [[$macro($role) getMaster] getHeight] / double($dbu) }]
}
if { [llength $macros] != [llength [array names macro]] } {
  error "[llength $macros] macros in the netlist, [llength [array names macro]] in the plan"
}

# Read the outline
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set notch_left [expr { $::env(BLOCK_WIDTH) - $::env(NOTCH_WIDTH) - $::env(BLOCK_MARGIN) }]
set notch_bottom [expr { $::env(BLOCK_HEIGHT) - $::env(NOTCH_HEIGHT) - $::env(BLOCK_MARGIN) }]
set gap $::env(MACRO_GAP)

# South-west: accumulators facing across the merge channel, queue above
set x(AC0) [expr { $core_left + $::env(WEST_CHANNEL) }]
set y(AC0) $core_bottom
set x(AC1) [expr { $x(AC0) + $width(AC0) + $gap }]
set y(AC1) $core_bottom
set x(AC2) $x(AC0)
set y(AC2) [expr { $y(AC0) + $height(AC0) + $::env(MERGE_CHANNEL) }]
set x(AC3) $x(AC1)
set y(AC3) $y(AC2)
set x(CQ0) $x(AC0)
set y(CQ0) [expr { $y(AC2) + $height(AC2) + $gap }]
set x(CQ1) [expr { $x(CQ0) + $width(CQ0) + $::env(QUEUE_GAP) }]
set y(CQ1) $y(CQ0)

# South-east: weights under the notch and on the south edge, lanes between
set x(WT1) [expr { $core_right - $::env(EAST_COLUMN) - $width(WT1) }]
set y(WT1) $core_bottom
set x(WT0) $x(WT1)
set y(WT0) [expr { $notch_bottom - $height(WT0) }]

# North-west: row buffers on the north edge, parent tables below them
set x(RB0) $core_left
set y(RB0) [expr { $core_top - $height(RB0) }]
set x(RB1) [expr { $x(RB0) + $width(RB0) + $gap }]
set y(RB1) $y(RB0)
set x(PT0) $x(RB0)
set y(PT0) [expr { $y(RB0) - $::env(LABELER_CHANNEL) - $height(PT0) }]
set x(PT1) $x(RB1)
set y(PT1) $y(PT0)

# Place on the site and row grid
# A macro hung from an upper edge (R0) snaps down, one that stands on a
# lower edge (MX) snaps up, so that each stays inside the core.
foreach {role pattern master_pattern orientation} $plan {
  set column [expr { ($x($role) - $core_left) / $site_width }]
  set row [expr { ($y($role) - $core_bottom) / $row_height }]
  if { $x($role) + $width($role) / 2 > ($core_left + $core_right) / 2 } {
    set column [expr { floor($column + 1e-6) }]
  } else {
    set column [expr { ceil($column - 1e-6) }]
  }
  if { $orient($role) == "R0" } {
    set row [expr { floor($row + 1e-6) }]
  } else {
    set row [expr { ceil($row - 1e-6) }]
  }
  set left [expr { $core_left + $column * $site_width }]
  set bottom [expr { $core_bottom + $row * $row_height }]
  place_macro -macro_name [$macro($role) getName] -location [list $left $bottom] \
    -orientation $orient($role) -exact
  $macro($role) setPlacementStatus FIRM
  puts [format "Macro %s %-40s %s at %.2f %.2f" $role [$macro($role) getName] \
    $orient($role) $left $bottom]
}

# Check the macros against the core and each other
set failures 0
foreach {role pattern master_pattern orientation} $plan {
  set box [[$macro($role) getBBox] getBox]
  set left [expr { [$box xMin] / double($dbu) }]
  set bottom [expr { [$box yMin] / double($dbu) }]
  set right [expr { [$box xMax] / double($dbu) }]
  set top [expr { [$box yMax] / double($dbu) }]
  if { $left < $core_left || $bottom < $core_bottom || $right > $core_right
       || $top > $core_top || ($right > $notch_left && $top > $notch_bottom) } {
    puts "Macro $role lies outside the core"
    incr failures
  }
  foreach {other p m o} $plan {
    if { $other ne $role && [$box overlaps [[$macro($other) getBBox] getBox]] } {
      puts "Macro $role overlaps $other"
      incr failures
    }
  }
}
if { $failures > 0 } {
  error "$failures macro placement faults"
}
