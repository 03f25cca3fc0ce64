# Supply taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width $::env(BLOCK_WIDTH)
set die_height $::env(BLOCK_HEIGHT)
set quarter_width [expr { $die_width - $::env(NOTCH_WIDTH) }]

# Keep five TopMetal1 taps a rail
# The chip's TopMetal2 grid lands on three taps along the south edge and
# two along the north edge of the north-west quarter. Every other stripe
# end that the grid generator made a pin is dropped.
set targets [list \
  south [expr { $die_width / 6.0 }] \
  south [expr { $die_width / 2.0 }] \
  south [expr { 5 * $die_width / 6.0 }] \
  north [expr { $quarter_width / 4.0 }] \
  north [expr { 3 * $quarter_width / 4.0 }]]

set sources {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    error "the grid made no $net_name pin"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set kept {}
  foreach {edge target} $targets {
    set best {}
    set best_distance 1e9
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      set on_edge [expr { $edge == "south" ? $y_min == 0 : $y_max == $die_height * $dbu }]
      set distance [expr { abs(($x_min + $x_max) / 2.0 / $dbu - $target) }]
      set stub [expr { $y_max - $y_min <= $::env(BLOCK_MARGIN) * $dbu }]
      if { $on_edge && $stub && $layer == "TopMetal1" && $distance < $best_distance } {
        set best $box
        set best_distance $distance
      }
    }
    if { $best == {} } {
      error "$net_name has no TopMetal1 stripe end on the $edge edge"
    }
    lappend kept $best
  }

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $kept {
    lassign $box layer x_min y_min x_max y_max
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
    lappend sources $net_name [expr { ($x_min + $x_max) / 2.0 / $dbu }] \
      [expr { ($y_min + $y_max) / 2.0 / $dbu }]
  }
  puts "Supply taps: $net_name keeps [llength [$bterm getBPins]] of [llength $boxes] stripe ends"
}

# Write the taps as sign-off feed points
set taps [open $::env(SUPPLY_TAPS_FILE) w]
puts $taps "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach {net x y} $sources {
    if { $net == $net_name } {
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
  puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps
puts "Supply taps written to $::env(SUPPLY_TAPS_FILE)"

# Fail on a supply pin left off its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if { $floating > 0 } {
  error "$floating supply pins are not connected"
}

# Check that each SRAM reaches the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
