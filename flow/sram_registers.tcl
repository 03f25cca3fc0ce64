# SRAM output registers beside their pins

# The SRAM data outputs settle late in the cycle at the slow corner, and
# each output drives its own read-data register and its BIST collar's
# compare register with no logic between. Global placement can pull both
# far from the macro, towards the logic behind the registers, so every
# register whose D input sits on an SRAM output, and any buffer between,
# is moved to that pin, just outside the macro's halo. Detailed placement
# legalizes the moved cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(([lindex $::env(MACRO_PLACE_HALO) 1] + 1.0) * $dbu) }]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set near [expr { 60 * $dbu }]

# Collect the macros and their keep-out boxes
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  error "sram_registers: no macro in the design"
}

proc inside_keepout { x y } {
  foreach macro $::macros {
    set box [$macro getBBox]
    if { $x > [$box xMin] - $::halo && $x < [$box xMax] + $::halo
         && $y > [$box yMin] - $::halo - $::row_height && $y < [$box yMax] + $::halo } {
      return 1
    }
  }
  return 0
}

# Move each register on an SRAM output next to the pin
set moved 0
set kept 0
set blocked 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      error "sram_registers: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }

    # Step out of the nearest macro edge past the halo
    set to_south [expr { $pin_y - [$box yMin] }]
    set to_north [expr { [$box yMax] - $pin_y }]
    if { $to_south <= $to_north } {
      set target_y [expr { [$box yMin] - $halo - $row_height }]
    } else {
      set target_y [expr { [$box yMax] + $halo }]
    }
    set target_x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu) }]

    # Follow buffers that placement has already put on the output
    set cells {}
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { $cell eq $macro || [$load getIoType] ne "INPUT" } {
          continue
        }
        if { [regexp {^sg13g2_buf_} [[$cell getMaster] getName]] } {
          lappend cells $cell
          lappend nets [[$cell findITerm X] getNet]
        } elseif { [[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D" } {
          lappend cells $cell
        }
      }
    }

    foreach cell $cells {
      lassign [$cell getLocation] x y
      if { abs($x - $target_x) + abs($y - $target_y) < $near } {
        incr kept
        continue
      }
      if { $target_y < [$core yMin] || $target_y > [$core yMax] - $row_height
           || [inside_keepout $target_x $target_y] } {
        incr blocked
        puts "sram_registers: no room beside [$macro getName]/[[$iterm getMTerm] getName] for [$cell getName]"
        continue
      }
      $cell setLocation $target_x $target_y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "sram_registers: $moved cells moved beside their SRAM outputs, $kept already there, $blocked without room"
if { $moved + $kept == 0 } {
  error "sram_registers: no register takes an SRAM output"
}
