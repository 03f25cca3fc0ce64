# Abstract obstructions from the outline

source [file join [file dirname [file normalize [info script]]] handoff_geometry.tcl]

proc fail {reason} {
  puts "handoff_outline: FAIL ($reason)"
  exit 1
}

if {[llength $argv] != 6} {
  puts "usage: tclsh handoff_outline.tcl WRITTEN_LEF DEF TECH_LEF BOTTOM_LAYER TOP_LAYER OUTPUT_LEF"
  exit 1
}
lassign $argv written_lef def_file tech_lef bottom_layer top_layer output_lef

# Read the layers of the technology
# Each routing layer keeps its smallest spacing, which sets the window
# around a pin.
set layers {}
set channel [open $tech_lef]
set layer ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    dict set layers $layer [dict create type "" spacing {}]
  } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    dict set layers $layer type $type
  } elseif {$layer ne "" && [regexp {^\s*SPACING\s+([0-9.]+)\s*;} $line -> value]} {
    dict with layers $layer { lappend spacing $value }
  } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+[0-9.]+((\s+[0-9.]+)+)\s*;?\s*$} $line -> values]} {
    dict with layers $layer { lappend spacing {*}$values }
  }
}
close $channel

set routing {}
set inside 0
dict for {name properties} $layers {
  if {$name eq $bottom_layer} {
    set inside 1
  }
  if {$inside && [dict get $properties type] eq "ROUTING"} {
    if {![llength [dict get $properties spacing]]} {
      fail "$tech_lef gives $name no spacing"
    }
    lappend routing $name
  }
  if {$name eq $top_layer} {
    set inside 2
    break
  }
}
if {$inside != 2 || ![llength $routing]} {
  fail "$tech_lef has no routing layers from $bottom_layer to $top_layer"
}
set overlap {}
dict for {name properties} $layers {
  if {[dict get $properties type] eq "OVERLAP"} {
    lappend overlap $name
  }
}
if {[llength $overlap] != 1} {
  fail "$tech_lef defines [llength $overlap] overlap layers, not one"
}
puts "handoff_outline: obstructing [join $routing {, }], outline on [lindex $overlap 0]"

# Read the outline
if {[catch {read_die_area $def_file} found]} {
  fail $found
}
lassign $found units points
lassign [points_box $points] left bottom right top
if {$left != 0 || $bottom != 0} {
  fail "the die of $def_file starts at ($left $bottom), not at the origin"
}
proc microns {value} {
  global units
  set text [format %.4f [expr {double($value) / $units}]]
  string trimright [string trimright $text 0] .
}
puts "handoff_outline: die outline of [expr {[llength $points] / 2}] corners, [microns $right] x [microns $top] um"

# Read the written abstract
# Its pins are kept as they are. Its size is set from the outline, and its
# obstructions are replaced.
set channel [open $written_lef]
set lines [split [read $channel] \n]
close $channel
set head {}
set tail {}
set windows {}
set part head
set pin ""
set pin_layer ""
foreach line $lines {
  switch -- $part {
    head {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set part obstructions
        continue
      }
      if {[regexp {^\s*SIZE\s} $line]} {
        set line "  SIZE [microns $right] BY [microns $top] ;"
        set sized 1
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set pin_layer ""
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> pin_layer]} {
      } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        lappend windows $pin_layer [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
      } elseif {$pin ne "" && [regexp {^\s*(POLYGON|VIA|RECT)\s} $line]} {
        fail "pin $pin has a shape that this script does not read: [string trim $line]"
      }
      lappend head $line
    }
    obstructions {
      if {[regexp {^\s*END\s*$} $line]} {
        set part tail
      }
    }
    tail {
      lappend tail $line
    }
  }
}
if {![info exists sized] || $part ne "tail"} {
  fail "$written_lef has no SIZE or no OBS section"
}

# Cut a window around each pin on its own layer
# A window of the layer's smallest spacing lets a wire of the pin's width
# reach the pin, and any other net in the window would be too close to the
# pin anyway.
set holes {}
foreach {layer rect} $windows {
  if {$layer ni $routing} {
    fail "a pin lies on $layer, outside $bottom_layer to $top_layer"
  }
  set margin [expr {round([tcl::mathfunc::min {*}[dict get $layers $layer spacing]] * $units)}]
  lassign $rect x1 y1 x2 y2
  dict lappend holes $layer [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Write the outline and the obstructions
# The overlap layer carries the outline itself, as the LEF specification
# has it for a rectilinear block. The layers above the top one stay empty
# for the chip's grid.
set obstructions [list "  OBS" "    LAYER [lindex $overlap 0] ;"]
lappend obstructions "      POLYGON [join [lmap value $points { microns $value }]] ;"
set counts {}
foreach layer $routing {
  set rects [outline_rects $points [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]]
  lappend obstructions "    LAYER $layer ;"
  foreach rect $rects {
    lappend obstructions "      RECT [join [lmap value $rect { microns $value }]] ;"
  }
  lappend counts "$layer [llength $rects]"
}
lappend obstructions "  END"

file delete $output_lef
set channel [open $output_lef w]
puts -nonewline $channel [join [concat $head $obstructions $tail] \n]
close $channel
set pins [expr {[llength $windows] / 2}]
puts "handoff_outline: $pins pin shapes kept, obstruction rectangles [join $counts {, }]"
puts "handoff_outline: wrote $output_lef"
