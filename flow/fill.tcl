# Metal fill of the routed block
#
# Sourced into a session that holds the routed database. Standing alone
# (FILL_INPUT set), it reads that database, fills it and writes FILL_OUTPUT.
# The fill is floating. The rules file gives each layer's shapes and
# spacings, and the keep-outs below remove every fill shape that reaches
# into the notch, a pin window, the band around a macro or the wider
# spacing kept from clock wires and from any net that FILL_CRITICAL_NETS
# names.

proc fill_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fill_fail {message} {
  puts "fill: FAIL, $message"
  exit 1
}

proc fill_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fill_metal_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# Remove every fill shape
proc fill_metal_remove {} {
  set block [ord::get_db_block]
  set count 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr count
  }
  puts "fill: removed $count shapes"
  return $count
}

# Keep-out rectangles, by layer
proc fill_keepouts {} {
  set block [ord::get_db_block]
  set layers [fill_metal_layers]
  set keepouts [dict create]
  foreach layer $layers {
    dict set keepouts $layer {}
  }

  # Notch, with the outline spacing
  # The die is an L. Its bounding box less the notch in the north-east
  # corner is the block, and the chip owns the notch on every layer.
  set die [$block getDieArea]
  foreach name {NOTCH_WIDTH NOTCH_HEIGHT} {
    if {[fill_setting $name ""] eq ""} {
      fill_fail "$name is not set, so the notch would get fill"
    }
  }
  set notch_width [fill_um $::env(NOTCH_WIDTH)]
  set notch_height [fill_um $::env(NOTCH_HEIGHT)]
  set outline_space [fill_um [fill_setting FILL_OUTLINE_SPACE 1.2]]
  if {$notch_width > 0 && $notch_height > 0} {
    set notch [list [expr {[$die xMax] - $notch_width - $outline_space}] \
      [expr {[$die yMax] - $notch_height - $outline_space}] [$die xMax] [$die yMax]]
    foreach layer $layers {
      dict lappend keepouts $layer $notch
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [lindex $notch 0] + $outline_space && [$box yMax] > [lindex $notch 1] + $outline_space} {
        fill_fail "[$inst getName] lies in the notch"
      }
    }
  }

  # Pin windows
  # A window around each block pin on every metal layer leaves the chip's
  # wire a clear approach and keeps fill off the port nets' budgets.
  set pin_space [fill_um [fill_setting FILL_PIN_SPACE 3.0]]
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [list [expr {[$box xMin] - $pin_space}] [expr {[$box yMin] - $pin_space}] \
          [expr {[$box xMax] + $pin_space}] [expr {[$box yMax] + $pin_space}]]
        foreach layer $layers {
          dict lappend keepouts $layer $rect
        }
        incr pins
      }
    }
  }

  # Band around each macro
  # A macro's abstract may not show every shape near its edge, so fill
  # keeps a band clear around it on the layers that the macro uses.
  set macro_band [fill_um [fill_setting FILL_MACRO_BAND 2.0]]
  set macro_layers [fill_setting FILL_MACRO_LAYERS {Metal1 Metal2 Metal3 Metal4}]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $macro_band}] [expr {[$box yMin] - $macro_band}] \
      [expr {[$box xMax] + $macro_band}] [expr {[$box yMax] + $macro_band}]]
    foreach layer $macro_layers {
      dict lappend keepouts $layer $rect
    }
    incr macros
  }

  # Wider spacing to clock wires and named nets
  # The clock nets carry the tree's balance, so fill keeps a wider spacing
  # from their wires and vias than from other wires.
  set critical_space [fill_um [fill_setting FILL_CRITICAL_SPACE 1.0]]
  set patterns [fill_setting FILL_CRITICAL_NETS {}]
  set nets 0
  set segments 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set critical [expr {[$net getSigType] eq "CLOCK"}]
    if {!$critical} {
      foreach pattern $patterns {
        if {[string match $pattern [$net getName]]} {
          set critical 1
          break
        }
      }
    }
    set wire [$net getWire]
    if {!$critical || $wire eq "NULL"} {
      continue
    }
    incr nets
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set rect [list [expr {[$shape xMin] - $critical_space}] [expr {[$shape yMin] - $critical_space}] \
        [expr {[$shape xMax] + $critical_space}] [expr {[$shape yMax] + $critical_space}]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[dict exists $keepouts $layer]} {
          dict lappend keepouts $layer $rect
          incr segments
        }
      }
    }
  }
  puts "fill: keep-outs: notch, $pins pin windows, $macros macro bands, $segments shapes of $nets clock and named nets"
  return $keepouts
}

# Bucket the keep-outs of one layer on a coarse grid
proc fill_buckets {rects size} {
  set buckets [dict create]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
      for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
        dict lappend buckets "$i,$j" $rect
      }
    }
  }
  return $buckets
}

# Smallest fill shape and fill spacing of a layer in the rules, in dbu
# The rules file gives each layer one block of shapes, so the layer's text
# runs from its name to the closing brace of its shape block.
proc fill_least_shape {rules_text layer} {
  set start [string first "\"$layer\": \{" $rules_text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\}" $rules_text [string first "\"width\"" $rules_text $start]]
  set text [string range $rules_text $start $end]
  if {![regexp {"width": \[([^\]]*)\]} $text -> widths]
      || ![regexp {"height": \[([^\]]*)\]} $text -> heights]
      || ![regexp {"space_to_fill": ([0-9.]+)} $text -> space]} {
    fill_fail "the rules give $layer no fill shape and spacing"
  }
  set side {}
  foreach width [split $widths ,] height [split $heights ,] {
    set small [expr {min([string trim $width], [string trim $height])}]
    if {$side eq "" || $small < $side} {
      set side $small
    }
  }
  return [list [fill_um $side] [fill_um $side] [fill_um $space]]
}

# Pieces of a rectangle outside a list of keep-outs
# Each keep-out splits every piece that it touches into the parts left,
# right, below and above it. The largest parts that keep the fill spacing
# from each other are returned.
proc fill_pieces {shape keepouts least} {
  if {![llength $least]} {
    return {}
  }
  lassign $least min_width min_height space
  set pieces [list $shape]
  foreach keepout $keepouts {
    lassign $keepout a1 b1 a2 b2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {!($x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1)} {
        lappend next $piece
        continue
      }
      foreach part [list [list $x1 $y1 $a1 $y2] [list $a2 $y1 $x2 $y2] \
                      [list $x1 $y1 $x2 $b1] [list $x1 $b2 $x2 $y2]] {
        lassign $part p1 q1 p2 q2
        if {$p2 - $p1 >= $min_width && $q2 - $q1 >= $min_height} {
          lappend next $part
        }
      }
    }
    set pieces $next
  }

  # keep the largest pieces that stay the fill spacing apart
  set sorted [lsort -decreasing -integer -index 0 [lmap piece $pieces {
    lassign $piece x1 y1 x2 y2
    list [expr {($x2 - $x1) * ($y2 - $y1)}] $piece
  }]]
  set chosen {}
  foreach entry $sorted {
    lassign [lindex $entry 1] x1 y1 x2 y2
    set clear 1
    foreach other $chosen {
      lassign $other c1 d1 c2 d2
      if {$x1 < $c2 + $space && $x2 > $c1 - $space && $y1 < $d2 + $space && $y2 > $d1 - $space} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend chosen [lindex $entry 1]
    }
  }
  return $chosen
}

# Insert the metal fill and apply the keep-outs
proc fill_metal_insert {rules} {
  set block [ord::get_db_block]
  if {![file readable $rules]} {
    fill_fail "no rules file $rules"
  }
  if {[llength [$block getFills]]} {
    fill_fail "the database already holds fill, remove it first"
  }
  set start [clock seconds]
  density_fill -rules $rules
  set keepouts [fill_keepouts]

  # Prune by keep-out
  # The notch and macro bands are large, so they are tested directly; the
  # many small rectangles go through buckets of 20 um.
  set size [fill_um 20]
  set large_size [fill_um 200]
  set large [dict create]
  set small [dict create]
  dict for {layer rects} $keepouts {
    set big {}
    set rest {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x2 - $x1 > $large_size || $y2 - $y1 > $large_size} {
        lappend big $rect
      } else {
        lappend rest $rect
      }
    }
    dict set large $layer $big
    dict set small $layer [fill_buckets $rest $size]
  }
  set kept [dict create]
  set removed [dict create]
  set cut [dict create]
  set least [dict create]
  set channel [open $rules]
  set rules_text [read $channel]
  close $channel
  foreach layer [fill_metal_layers] {
    dict set least $layer [fill_least_shape $rules_text $layer]
  }
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {![dict exists $keepouts $layer]} {
      odb::dbFill_destroy $fill
      dict incr removed $layer
      continue
    }
    set hits {}
    foreach rect [dict get $large $layer] {
      lassign $rect a1 b1 a2 b2
      if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
        lappend hits $rect
      }
    }
    set buckets [dict get $small $layer]
    for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
      for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
        if {![dict exists $buckets "$i,$j"]} {
          continue
        }
        foreach rect [dict get $buckets "$i,$j"] {
          lassign $rect a1 b1 a2 b2
          if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
            lappend hits $rect
          }
        }
      }
    }
    if {![llength $hits]} {
      dict incr kept $layer
      continue
    }

    # Cut the shape back to its pieces outside the keep-outs
    # Dropping a whole 5 um shape for a corner inside a keep-out left
    # Metal2 and the lowest Metal4 window under their bounds. Each piece lies
    # inside the shape that the fill placed, so it keeps that shape's
    # spacing to wires and other fill, and it is kept only when it is at
    # least the layer's smallest fill shape in both directions.
    set needs_opc [$fill needsOPC]
    set mask [$fill maskNumber]
    set tech_layer [$fill getTechLayer]
    odb::dbFill_destroy $fill
    set pieces [fill_pieces [list $x1 $y1 $x2 $y2] [lsort -unique $hits] [dict get $least $layer]]
    if {![llength $pieces]} {
      dict incr removed $layer
      continue
    }
    foreach piece $pieces {
      lassign $piece p1 q1 p2 q2
      odb::dbFill_create $block $needs_opc $mask $tech_layer $p1 $q1 $p2 $q2
      dict incr cut $layer
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set total 0
  foreach layer [fill_metal_layers] {
    set count [expr {[dict exists $kept $layer] ? [dict get $kept $layer] : 0}]
    set pieces [expr {[dict exists $cut $layer] ? [dict get $cut $layer] : 0}]
    set dropped [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
    puts [format "fill: %-10s %8d shapes, %8d of them cut back at keep-outs, %8d removed" $layer \
      [expr {$count + $pieces}] $pieces $dropped]
    incr total [expr {$count + $pieces}]
  }
  foreach layer [dict keys $removed] {
    if {![dict exists $keepouts $layer]} {
      puts "fill: $layer: [dict get $removed $layer] shapes on a layer that is never filled removed"
    }
  }
  puts "fill: $total shapes in [expr {[clock seconds] - $start}] s"
  return $total
}

# Standalone stage
if {[info exists ::env(FILL_INPUT)]} {
  read_db $::env(FILL_INPUT)
  fill_metal_remove
  if {[fill_metal_insert $::env(FILL_RULES)] == 0} {
    fill_fail "no fill was inserted"
  }
  write_db $::env(FILL_OUTPUT)
  puts "fill: wrote $::env(FILL_OUTPUT)"
}
