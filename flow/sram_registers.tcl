# SRAM output registers beside their pins

# The SRAM data outputs settle late in the cycle at the slow corner, and
# each output drives its own read-data register and its BIST collar's
# compare register with no logic between. Global placement can pull both
# far from the macro, towards the logic behind the registers, so every
# register whose D input sits on an SRAM output, and any buffer between,
# is moved to that pin, onto the nearest row outside the macro's halo.
# Detailed placement legalizes the moved cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr { 60 * $dbu }]
set rows [$block getRows]
if { [llength $rows] == 0 } {
  error "sram_registers: the design has no rows"
}

# Find the nearest row that covers x on the given side of a macro
# The flow sources this file inside a procedure, so the rows come in as an
# argument.
proc row_beside { rows box x side margin } {
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    if { $x < [$row_box xMin] || $x > [$row_box xMax] - $margin } {
      continue
    }
    if { $side eq "north" && [$row_box yMin] >= [$box yMax] } {
      if { $best eq "" || [$row_box yMin] < $best } {
        set best [$row_box yMin]
      }
    } elseif { $side eq "south" && [$row_box yMax] <= [$box yMin] } {
      if { $best eq "" || [$row_box yMin] > $best } {
        set best [$row_box yMin]
      }
    }
  }
  return $best
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  error "sram_registers: no macro in the design"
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

    # Take the row outside the macro edge nearest the pin
    set side [expr { $pin_y - [$box yMin] <= [$box yMax] - $pin_y ? "south" : "north" }]
    set target_y [row_beside $rows $box $pin_x $side [expr { 10 * $dbu }]]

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
      if { $target_y ne "" && abs($x - $pin_x) + abs($y - $target_y) < $near } {
        incr kept
        continue
      }
      if { $target_y eq "" } {
        incr blocked
        puts "sram_registers: no row $side of [$macro getName] at its pin [[$iterm getMTerm] getName] for [$cell getName]"
        continue
      }
      $cell setLocation $pin_x $target_y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "sram_registers: $moved cells moved beside their SRAM outputs, $kept already there, $blocked without a row"
if { $moved + $kept == 0 } {
  error "sram_registers: no register takes an SRAM output"
}
