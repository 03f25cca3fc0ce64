# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width $::env(BLOCK_WIDTH)
set margin $::env(BLOCK_MARGIN)
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set gap $::env(MACRO_GAP)

proc macro_size { unit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && [string match $unit.* [$inst getName]] } {
      return [list [expr { [$master getWidth] / double($dbu) }] \
        [expr { [$master getHeight] / double($dbu) }]]
    }
  }
  error "no SRAM found under $unit"
}

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread a group of ports along one edge, centred on a point
# Positions sit on the routing tracks of the pin layer, four tracks apart.
proc place_group { names edge centre } {
  set pitch [expr { $edge == "south" ? 0.48 : 0.42 }]
  set step [expr { 4 * $pitch }]
  set start [expr { $centre - $step * ([llength $names] - 1) / 2.0 }]
  set start [expr { round($start / $pitch) * $pitch }]
  foreach name $names {
    switch $edge {
      south {
        place_pin -pin_name $name -layer Metal2 -location [list $start 0] \
          -pin_size {0.2 1.0} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer Metal3 -location [list 0 $start] \
          -pin_size {1.0 0.2} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list $::env(BLOCK_WIDTH) $start] \
          -pin_size {1.0 0.2} -force_to_die_boundary
      }
    }
    set start [expr { $start + $step }]
  }
  puts [format "Pins: %3d on the %s edge around %.1f" [llength $names] $edge $centre]
}

# Size the regions from the SRAMs
lassign [macro_size u_labeler] labeler_width labeler_height
lassign [macro_size u_accum] accum_width accum_height
lassign [macro_size u_queue] queue_width queue_height
lassign [macro_size u_classifier] weight_width weight_height
set core_top [expr { $::env(BLOCK_HEIGHT) - $margin }]
set notch_bottom [expr { $::env(BLOCK_HEIGHT) - $::env(NOTCH_HEIGHT) - $margin }]

# Hit link on the west edge, into the labeler channel
set labeler_channel [expr { $core_top - $labeler_height - $::env(LABELER_CHANNEL) / 2.0 }]
place_group [port_names {hit_*}] west $labeler_channel

# ROI link on the west edge, just above the queue
set queue_top [expr { $margin + 2 * $accum_height + $::env(MERGE_CHANNEL) + $gap + $queue_height }]
set roi_names [port_names {roi_*}]
place_group $roi_names west [expr { $queue_top + $halo + 0.84 * [llength $roi_names] }]

# Cluster output on the east edge, between the weight memories
set lanes [expr { ($margin + $notch_bottom) / 2.0 }]
place_group [port_names {m_axis_*}] east $lanes

# AHB-Lite, test, clocks and resets on the south edge, between AC1 and WT1
set accum_right [expr { $margin + $::env(WEST_CHANNEL) + 2 * $accum_width + $gap }]
set weight_left [expr { $die_width - $margin - $::env(EAST_COLUMN) - $weight_width }]
set south_names [concat [port_names {ahb_*}] clk rst_n hclk hresetn test_mode scan_en \
  [port_names {scan_in* scan_out*}]]
place_group $south_names south [expr { ($accum_right + $weight_left) / 2.0 }]

# Fail on any port left out of the plan
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND"
       && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a planned edge: $unplaced"
}
