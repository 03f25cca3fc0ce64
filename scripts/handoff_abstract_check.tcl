# Abstract check against the layout

source [file join [file dirname [file normalize [info script]]] handoff_geometry.tcl]

set faults {}
proc fault {reason} {
  global faults
  lappend faults $reason
  puts "abstract-check: FAIL ($reason)"
}
proc stop {reason} {
  fault $reason
  puts "ABSTRACT CHECK FAIL"
  exit 1
}

foreach name {TECH_LEF ABSTRACT_LEF LAYOUT_DEF SUPPLY_TAPS BOTTOM_LAYER TOP_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {TECH_LEF ABSTRACT_LEF LAYOUT_DEF SUPPLY_TAPS} {
  if {![file readable $::env($name)]} {
    stop "$name names $::env($name), which can't be read"
  }
}

# Read the outline and the pins of the layout
# Each pin shape is placed without rotation in this flow, and any other
# placement stops the check rather than be misread.
proc read_def_pins {def_file units dbu} {
  set channel [open $def_file]
  set text ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside && [regexp {^\s*PINS\s+\d+\s*;} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s+PINS} $line]} {
      set inside 2
      break
    } elseif {$inside} {
      append text $line " "
    }
  }
  close $channel
  if {$inside != 2} {
    error "$def_file has no PINS section"
  }
  set scale [expr {double($dbu) / $units}]
  set pins {}
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {![llength $tokens]} {
      continue
    }
    if {[lindex $tokens 0] ne "-"} {
      error "unread pin statement: [string range $statement 0 80]"
    }
    set name [lindex $tokens 1]
    set pending {}
    set shapes {}
    for {set i 2} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {$token eq "LAYER"} {
        set layer [lindex $tokens [incr i]]
        if {[lindex $tokens [incr i]] ne "("} {
          error "pin $name: a LAYER with options that this check does not read"
        }
        lassign [lrange $tokens [incr i] [incr i 5]] x1 y1 close open x2 y2
        incr i
        lappend pending [list $layer $x1 $y1 $x2 $y2]
      } elseif {$token in {PLACED FIXED COVER}} {
        lassign [lrange $tokens [incr i] [incr i 4]] open x y close orientation
        if {$orientation ne "N"} {
          error "pin $name is placed $orientation"
        }
        foreach shape $pending {
          lassign $shape layer x1 y1 x2 y2
          set rect [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
            expr {round($value * $scale)}
          }]
          lappend shapes [list $layer {*}$rect]
        }
        set pending {}
      } elseif {$token in {POLYGON VIA MASK}} {
        error "pin $name has a $token shape, which this check does not read"
      }
    }
    if {[llength $pending] || ![llength $shapes]} {
      error "pin $name has a shape without a placement, or no shape"
    }
    dict set pins $name [lsort $shapes]
  }
  return $pins
}

read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {[catch {read_die_area $::env(LAYOUT_DEF)} found]} {
  stop $found
}
lassign $found units corners
set points [lmap value $corners { expr {round($value * double($dbu) / $units)} }]
lassign [points_box $points] left bottom right top
set outline [outline_rects $points]
set outline_area [union_area $outline]
set box_area [expr {double($right - $left) * ($top - $bottom)}]
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
puts "abstract-check: layout outline of [expr {[llength $points] / 2}] corners, [microns [expr {$right - $left}]] x [microns [expr {$top - $bottom}]] um,\
  [format %.0f [expr {($box_area - $outline_area) / $dbu / $dbu}]] um2 of it outside the outline"
if {[catch {read_def_pins $::env(LAYOUT_DEF) $units $dbu} layout_pins]} {
  stop $layout_pins
}

# Read the abstract
read_lef $::env(ABSTRACT_LEF)
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters $master
  }
}
if {[llength $masters] != 1} {
  stop "$::env(ABSTRACT_LEF) holds [llength $masters] macros, not one"
}
set master [lindex $masters 0]
puts "abstract-check: [$master getName] in $::env(ABSTRACT_LEF)"

# Order the layers
# The block owns the routing layers from the bottom to the top layer. Every
# layer above belongs to the chip.
set order {}
set above {}
set routing {}
set overlap ""
set position 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name eq $::env(BOTTOM_LAYER)} {
    set position 1
  }
  if {$position == 1 && [$layer getType] eq "ROUTING"} {
    lappend routing $name
  }
  if {$position == 2} {
    lappend above $name
  }
  if {$name eq $::env(TOP_LAYER)} {
    set position 2
  }
  if {[$layer getType] eq "OVERLAP"} {
    set overlap $name
  }
}
if {$position != 2 || $overlap eq ""} {
  stop "the technology has no layers $::env(BOTTOM_LAYER) to $::env(TOP_LAYER), or no overlap layer"
}

# Check the size
set origin [$master getOrigin]
set width [$master getWidth]
set height [$master getHeight]
puts "abstract-check: SIZE [microns $width] x [microns $height] um, ORIGIN [lmap value $origin { microns $value }]"
if {$width != $right - $left || $height != $top - $bottom || $origin ne {0 0} || $left != 0 || $bottom != 0} {
  fault "the size [microns $width] x [microns $height] um at [lmap value $origin { microns $value }] is not the bounding box\
    [microns [expr {$right - $left}]] x [microns [expr {$top - $bottom}]] um at the origin"
}

# Gather every shape
set shapes {}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes $shape
      lappend shapes [list "pin $pin" {*}$shape]
    }
  }
  dict set abstract_pins $pin [lsort $boxes]
}
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechVia] ne "NULL" || [$box getTechLayer] eq "NULL"} {
    fault "an obstruction is a via, which this check does not read"
    continue
  }
  set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend obstructions [lindex $shape 0] [lrange $shape 1 end]
  lappend shapes [list obstruction {*}$shape]
}
puts "abstract-check: [dict size $abstract_pins] pins, [llength $shapes] shapes on [llength [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]] layers"

# Keep the notch and the chip's layers empty
set outside {}
set chip {}
foreach shape $shapes {
  lassign $shape owner layer x1 y1 x2 y2
  set name "$owner on $layer ([microns $x1] [microns $y1] [microns $x2] [microns $y2])"
  if {$layer in $above} {
    lappend chip $name
  }
  if {[area_outside [list $x1 $y1 $x2 $y2] $outline] > 0} {
    lappend outside $name
  }
}
puts "abstract-check: [llength $outside] shapes outside the outline, [llength $chip] on [join $above {, }]"
if {[llength $outside]} {
  fault "[llength $outside] shapes reach outside the outline, into the notch or past the box, first [lrange $outside 0 2]"
}
if {[llength $chip]} {
  fault "[llength $chip] shapes lie on the chip's layers, first [lrange $chip 0 2]"
}

# Check the outline and the obstructions
# The overlap layer must show the whole outline, and each routing layer of
# the block must be closed over it but for the windows at the pins.
dict for {layer rects} $obstructions {
  if {$layer ne $overlap && $layer ni $routing} {
    fault "obstructions on $layer, outside $::env(BOTTOM_LAYER) to $::env(TOP_LAYER)"
  }
}
set overlap_rects [expr {[dict exists $obstructions $overlap] ? [dict get $obstructions $overlap] : {}}]
set overlap_area [union_area [clip_rects $overlap_rects $outline]]
puts "abstract-check: $overlap covers [format %.4f [expr {100.0 * $overlap_area / $outline_area}]]% of the outline with [llength $overlap_rects] rectangles"
if {abs($overlap_area - $outline_area) > 0.5} {
  fault "the outline on $overlap covers [format %.0f [expr {$overlap_area / $dbu / $dbu}]] um2, the layout's [format %.0f [expr {$outline_area / $dbu / $dbu}]] um2"
}
foreach layer $routing {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set share [expr {100.0 * [union_area [clip_rects $rects $outline]] / $outline_area}]
  puts "abstract-check: $layer obstructed over [format %.4f $share]% of the outline with [llength $rects] rectangles"
  if {$share < 99.9} {
    fault "$layer is obstructed over [format %.2f $share]% of the outline only"
  }
}

# Compare the pins with the layout
set missing {}
set moved {}
dict for {pin boxes} $layout_pins {
  if {![dict exists $abstract_pins $pin]} {
    lappend missing $pin
  } elseif {[dict get $abstract_pins $pin] ne $boxes} {
    lappend moved $pin
  }
}
set extra {}
foreach pin [dict keys $abstract_pins] {
  if {![dict exists $layout_pins $pin]} {
    lappend extra $pin
  }
}
puts "abstract-check: [dict size $layout_pins] pins in the layout, [llength $missing] missing, [llength $moved] moved, [llength $extra] extra"
if {[llength $missing] || [llength $moved] || [llength $extra]} {
  fault "the pins differ from the layout's, missing [lrange $missing 0 2], moved [lrange $moved 0 2], extra [lrange $extra 0 2]"
}

# Check the supply pins against the chip's taps
set channel [open $::env(SUPPLY_TAPS)]
set taps [read $channel]
close $channel
foreach net {VDD VSS} use {POWER GROUND} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*(.*)$" $taps -> list]} {
    fault "$::env(SUPPLY_TAPS) gives no taps for $net"
    continue
  }
  set centres {}
  foreach {-> layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
    lappend centres [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fault "the abstract has no $use pin $net"
    continue
  }
  set ports {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend ports [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  puts "abstract-check: $net has [llength $ports] ports on [lsort -unique [lmap port $ports { lindex $port 0 }]], the chip [llength $centres] taps"
  if {[llength $centres] != 5 || [lsort $ports] ne [lsort $centres]} {
    fault "the ports of $net are not the five taps of $::env(SUPPLY_TAPS)"
  }
}

if {[llength $faults]} {
  puts "ABSTRACT CHECK FAIL"
  exit 1
}
puts "ABSTRACT CHECK PASS"
