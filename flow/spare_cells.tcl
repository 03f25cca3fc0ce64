# Spare cell clusters

# Each cluster holds the gates and flops that a late logic fix usually
# needs, with tie cells for their inputs. The clusters are shared out among
# the units in proportion to the logic placed in each unit's region, and
# spread inside that region by weighted k-means over the placed cells. They
# are placed after the scan chains are stitched, so no spare flop joins a
# chain, and are fixed and marked dont_touch, so that repair, the clock
# tree, the register moves and the timing ECO leave them as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_total $::env(SPARE_CLUSTERS)
set bin [expr {40 * $dbu}]
set db [ord::get_db]

# Define the cluster's cells in row order
# The tie cells sit in the middle, so that no tie net runs the whole row.
set kinds {
  flop_a sg13g2_sdfrbpq_1   inv_a sg13g2_inv_1      inv_b sg13g2_inv_4
  buf_a sg13g2_buf_1        buf_b sg13g2_buf_4      nand_a sg13g2_nand2_1
  tie_lo_0 sg13g2_tielo     tie_lo_1 sg13g2_tielo   tie_hi sg13g2_tiehi
  tie_lo_2 sg13g2_tielo     tie_lo_3 sg13g2_tielo   nand_b sg13g2_nand2_1
  nor_a sg13g2_nor2_1       nor_b sg13g2_nor2_1     aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1        xor sg13g2_xor2_1       mux sg13g2_mux2_1
  flop_b sg13g2_sdfrbpq_1
}
set width 0
foreach {kind master_name} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: the library has no $master_name"
  }
  set masters($kind) $master
  incr width [$master getWidth]
}

# Name the units by the prefix of their registers
# The reset synchronizers and unit gates count with the registers and
# crossings.
array set unit_of_prefix {
  u_hit_in hit_in  u_labeler labeler  u_accum accum  u_queue queue  u_roi roi
  u_feature feature  u_classifier classifier  u_out out  u_regs regs  u_mbist mbist
  u_core_reset regs  u_fabric_reset regs  u_weight_reset regs
}
set unit_names {hit_in labeler accum queue roi feature classifier out regs mbist}

# Count the placed cells and the registers of each unit in bins
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0) / $bin + 1}]
set bin_rows [expr {([$core yMax] - $y0) / $bin + 1}]
array set bin_cells {}
array set bin_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {($x - $x0) / $bin}],[expr {($y - $y0) / $bin}]
  incr bin_cells($key)
  set prefix [lindex [split [$inst getName] .] 0]
  if {[$master isSequential] && [info exists unit_of_prefix($prefix)]} {
    incr bin_registers($key,$unit_of_prefix($prefix))
  }
}

# Give each bin to the unit with most registers in it
# A bin without registers takes the unit that holds most of the register
# bins in the nearest ring around it.
array set register_unit {}
foreach key [array names bin_cells] {
  set best ""
  set most 0
  foreach unit $unit_names {
    if {[info exists bin_registers($key,$unit)] && $bin_registers($key,$unit) > $most} {
      set most $bin_registers($key,$unit)
      set best $unit
    }
  }
  if {$best ne ""} {
    set register_unit($key) $best
  }
}
array set bin_unit [array get register_unit]
foreach key [lsort [array names bin_cells]] {
  if {[info exists bin_unit($key)]} {
    continue
  }
  lassign [split $key ,] column row
  for {set reach 1} {$reach <= 25 && ![info exists bin_unit($key)]} {incr reach} {
    set votes [dict create]
    for {set i -$reach} {$i <= $reach} {incr i} {
      foreach {dx dy} [list $i -$reach $i $reach -$reach $i $reach $i] {
        set near [expr {$column + $dx}],[expr {$row + $dy}]
        if {[info exists register_unit($near)]} {
          dict incr votes $register_unit($near)
        }
      }
    }
    if {[dict size $votes]} {
      set bin_unit($key) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![info exists bin_unit($key)]} {
    error "spare_cells: no unit near bin $key"
  }
}

# Share the clusters out by the cells in each unit's region
# Largest remainders, with at least one cluster for every unit.
set total_cells 0
foreach unit $unit_names {
  set region_cells($unit) 0
}
foreach key [array names bin_cells] {
  incr region_cells($bin_unit($key)) $bin_cells($key)
  incr total_cells $bin_cells($key)
}
set assigned 0
set remainders {}
foreach unit $unit_names {
  set share [expr {double($cluster_total) * $region_cells($unit) / $total_cells}]
  set quota($unit) [expr {max(1, int($share))}]
  incr assigned $quota($unit)
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $cluster_total} {
    break
  }
  incr quota([lindex $entry 0])
  incr assigned
}

# Find the cluster centres of each unit by weighted k-means over its bins
proc bin_centre {key x0 y0 bin} {
  lassign [split $key ,] column row
  return [list [expr {$x0 + ($column + 0.5) * $bin}] [expr {$y0 + ($row + 0.5) * $bin}]]
}
set centres {}
foreach unit $unit_names {
  set points {}
  foreach key [array names bin_unit] {
    if {$bin_unit($key) eq $unit} {
      lappend points [concat [bin_centre $key $x0 $y0 $bin] $bin_cells($key)]
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  if {![llength $points]} {
    error "spare_cells: unit $unit has no region"
  }

  # Seed with the heaviest bin, then the bins that are heavy and far away
  set seeds [list [lrange [lindex [lsort -integer -decreasing -index 2 $points] 0] 0 1]]
  while {[llength $seeds] < $quota($unit)} {
    set best ""
    set best_score -1
    foreach point $points {
      lassign $point x y weight
      set nearest ""
      foreach seed $seeds {
        set distance [expr {($x - [lindex $seed 0]) ** 2 + ($y - [lindex $seed 1]) ** 2}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$weight * $nearest > $best_score} {
        set best_score [expr {$weight * $nearest}]
        set best [list $x $y]
      }
    }
    lappend seeds $best
  }

  # Move each centre to the weighted mean of its bins
  for {set pass 0} {$pass < 25} {incr pass} {
    set sums {}
    foreach seed $seeds {
      lappend sums {0.0 0.0 0}
    }
    foreach point $points {
      lassign $point x y weight
      set nearest ""
      set index 0
      set chosen 0
      foreach seed $seeds {
        set distance [expr {($x - [lindex $seed 0]) ** 2 + ($y - [lindex $seed 1]) ** 2}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set chosen $index
        }
        incr index
      }
      lassign [lindex $sums $chosen] sum_x sum_y sum_weight
      lset sums $chosen [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] \
                           [expr {$sum_weight + $weight}]]
    }
    set moved {}
    foreach seed $seeds sum $sums {
      lassign $sum sum_x sum_y sum_weight
      if {$sum_weight > 0} {
        lappend moved [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
      } else {
        lappend moved $seed
      }
    }
    set seeds $moved
  }
  set index 0
  foreach seed [lsort -real -index 0 $seeds] {
    lappend centres [list $unit [format %02d $index] {*}$seed]
    incr index
  }
}

# Collect the rows and what already blocks them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {span taken} {
  lassign $span left bottom right top
  foreach box $taken {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
      return 1
    }
  }
  return 0
}

# Place each cluster in the nearest free row span to its centre
set cluster_lines {}
set far 0
foreach centre $centres {
  lassign $centre unit index centre_x centre_y
  set found ""
  set candidates {}
  foreach row $rows {
    lassign $row row_y row_left row_right orient site row_top
    if {$row_right - $row_left < $width} {
      continue
    }
    set left [expr {min(max(int($centre_x) - $width / 2, $row_left), $row_right - $width)}]
    set left [expr {$row_left + (($left - $row_left) / $site) * $site}]
    set distance [expr {hypot($left + $width / 2 - $centre_x, $row_y - $centre_y)}]
    lappend candidates [list $distance $left {*}$row]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left row_y row_left row_right orient site row_top
    foreach shift {0 1 -1 2 -2} {
      set try [expr {$left + $shift * $width}]
      if {$try < $row_left || $try + $width > $row_right} {
        continue
      }
      set span [list $try $row_y [expr {$try + $width}] $row_top]
      if {![overlaps $span $taken]} {
        set found [list $try $row_y $orient]
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "spare_cells: no free row span for cluster $unit $index"
  }
  lassign $found left row_y orient
  lappend taken [list $left $row_y [expr {$left + $width}] [expr {$row_y + 1}]]
  set offset [expr {hypot($left + $width / 2 - $centre_x, $row_y - $centre_y) / $dbu}]
  if {$offset > 100} {
    incr far
  }

  # Create the cells and their tie nets
  set prefix spare_${unit}_$index
  set x $left
  foreach {kind master_name} $kinds {
    set inst [odb::dbInst_create $block $masters($kind) ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set cluster($kind) $inst
    incr x [$masters($kind) getWidth]
  }
  set low_pins {}
  set high_pins {}
  foreach {kind master_name} $kinds {
    if {[string match tie_* $kind]} {
      continue
    }
    foreach iterm [$cluster($kind) getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$pin eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  [$cluster(tie_hi) findITerm L_HI] connect $high_net
  foreach iterm $high_pins {
    $iterm connect $high_net
  }
  if {[llength $low_pins] > 32} {
    error "spare_cells: [llength $low_pins] tied inputs exceed four tie cells of fanout 8"
  }
  for {set tie 0} {$tie < 4} {incr tie} {
    set low_net [odb::dbNet_create $block ${prefix}_lo_$tie]
    [$cluster(tie_lo_$tie) findITerm L_LO] connect $low_net
    foreach iterm [lrange $low_pins [expr {$tie * 8}] [expr {$tie * 8 + 7}]] {
      $iterm connect $low_net
    }
    $low_net setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  foreach {kind master_name} $kinds {
    foreach iterm [$cluster($kind) getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
        error "spare_cells: [$cluster($kind) getName]/[[$iterm getMTerm] getName] is not tied"
      }
    }
    $cluster($kind) setDoNotTouch 1
  }
  lappend cluster_lines [format "%-24s %-10s centre %8.1f %8.1f  placed %8.1f %8.1f  offset %6.1f um" \
    $prefix $unit [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}] $offset]
}
global_connect

# Report the clusters by unit and the cells by type
set spare_area 0
set spare_count 0
array set by_master {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr by_master([$master getName])
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set lines {}
lappend lines "spare_cells: [llength $centres] clusters, $spare_count cells, [format %.0f $spare_area] um2"
foreach unit $unit_names {
  lappend lines [format "spare_cells: %-10s %3d clusters, region %6d placed cells" $unit $quota($unit) $region_cells($unit)]
}
foreach master_name [lsort [array names by_master]] {
  lappend lines [format "spare_cells: %-20s %4d" $master_name $by_master($master_name)]
}
lappend lines "spare_cells: $far clusters placed more than 100 um from their centre"
foreach line $lines {
  puts $line
}
set channel [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
puts $channel [join [concat $lines $cluster_lines] \n]
close $channel
