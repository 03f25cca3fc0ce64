# Outline geometry for the abstract

# Read the DIEAREA statement of a DEF
# Returns the DEF's units per micron and the outline's corners in DEF units.
# A DIEAREA of two points is the rectangle between them.
proc read_die_area {def_file} {
  set channel [open $def_file]
  set units ""
  set points {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
      continue
    }
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> body]} {
      foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $body] {
        lappend points $x $y
      }
      break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} {
      break
    }
  }
  close $channel
  if {$units eq "" || [llength $points] < 4} {
    error "$def_file has no UNITS DISTANCE MICRONS or DIEAREA ahead of its components"
  }
  if {[llength $points] == 4} {
    lassign $points x1 y1 x2 y2
    set points [list $x1 $y1 $x1 $y2 $x2 $y2 $x2 $y1]
  }
  return [list $units $points]
}

# Find the bounding box of x y points
proc points_box {points} {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Cross a rectilinear polygon along the line y
proc polygon_intervals {points y} {
  set crossings {}
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set x1 [lindex $points [expr {2 * $i}]]
    set y1 [lindex $points [expr {2 * $i + 1}]]
    set j [expr {($i + 1) % $count}]
    set x2 [lindex $points [expr {2 * $j}]]
    set y2 [lindex $points [expr {2 * $j + 1}]]
    if {$x1 == $x2 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
      lappend crossings $x1
    } elseif {$x1 != $x2 && $y1 != $y2} {
      error "the outline is not rectilinear at ($x1 $y1) ($x2 $y2)"
    }
  }
  set crossings [lsort -integer $crossings]
  if {[llength $crossings] % 2} {
    error "the outline does not close along y = $y"
  }
  return $crossings
}

# Cut the holes' intervals out of x intervals
proc cut_intervals {intervals holes} {
  foreach {hole_low hole_high} $holes {
    set kept {}
    foreach {low high} $intervals {
      if {$hole_high <= $low || $hole_low >= $high} {
        lappend kept $low $high
        continue
      }
      if {$hole_low > $low} {
        lappend kept $low $hole_low
      }
      if {$hole_high < $high} {
        lappend kept $hole_high $high
      }
    }
    set intervals $kept
  }
  return $intervals
}

# Cover a rectilinear polygon, less rectangular holes, with rectangles
# The polygon is cut into bands at every corner and hole edge, and a band's
# interval is joined to the one below it where both have the same ends.
proc outline_rects {points {holes {}}} {
  set levels {}
  foreach {x y} $points {
    lappend levels $y
  }
  lassign [points_box $points] -> bottom -> top
  foreach hole $holes {
    lassign $hole -> y1 -> y2
    lappend levels [expr {max($bottom, min($top, $y1))}] [expr {max($bottom, min($top, $y2))}]
  }
  set levels [lsort -integer -unique $levels]

  set rects {}
  set open {}
  for {set k 0} {$k + 1 < [llength $levels]} {incr k} {
    set low_y [lindex $levels $k]
    set high_y [lindex $levels [expr {$k + 1}]]
    set middle [expr {($low_y + $high_y) / 2.0}]
    set cuts {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$y1 < $middle && $y2 > $middle} {
        lappend cuts $x1 $x2
      }
    }
    set intervals [cut_intervals [polygon_intervals $points $middle] $cuts]

    # Extend a rectangle that ends here with the same interval
    set next {}
    foreach {low high} $intervals {
      if {[dict exists $open "$low $high"]} {
        dict set next "$low $high" [dict get $open "$low $high"]
        dict unset open "$low $high"
      } else {
        dict set next "$low $high" $low_y
      }
    }
    dict for {interval start} $open {
      lassign $interval low high
      lappend rects [list $low $start $high $low_y]
    }
    set open $next
  }
  dict for {interval start} $open {
    lassign $interval low high
    lappend rects [list $low $start $high [lindex $levels end]]
  }
  return $rects
}

# Measure the area that rectangles cover, overlaps once
proc union_area {rects} {
  set levels {}
  foreach rect $rects {
    lappend levels [lindex $rect 1] [lindex $rect 3]
  }
  set levels [lsort -real -unique $levels]
  set area 0.0
  for {set k 0} {$k + 1 < [llength $levels]} {incr k} {
    set low_y [lindex $levels $k]
    set high_y [lindex $levels [expr {$k + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$y1 <= $low_y && $y2 >= $high_y && $x2 > $x1} {
        lappend spans [list $x1 $x2]
      }
    }
    set covered 0.0
    set reach ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x1 x2
      if {$reach eq "" || $x1 > $reach} {
        set covered [expr {$covered + $x2 - $x1}]
        set reach $x2
      } elseif {$x2 > $reach} {
        set covered [expr {$covered + $x2 - $reach}]
        set reach $x2
      }
    }
    set area [expr {$area + $covered * ($high_y - $low_y)}]
  }
  return $area
}

# Measure a rectangle's area outside disjoint rectangles
proc area_outside {rect inside} {
  lassign $rect x1 y1 x2 y2
  set outside [expr {double($x2 - $x1) * ($y2 - $y1)}]
  foreach other $inside {
    lassign $other u1 v1 u2 v2
    set width [expr {min($x2, $u2) - max($x1, $u1)}]
    set height [expr {min($y2, $v2) - max($y1, $v1)}]
    if {$width > 0 && $height > 0} {
      set outside [expr {$outside - double($width) * $height}]
    }
  }
  return $outside
}

# Clip rectangles to a set of disjoint rectangles
proc clip_rects {rects inside} {
  set clipped {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    foreach other $inside {
      lassign $other u1 v1 u2 v2
      set left [expr {max($x1, $u1)}]
      set bottom [expr {max($y1, $v1)}]
      set right [expr {min($x2, $u2)}]
      set top [expr {min($y2, $v2)}]
      if {$right > $left && $top > $bottom} {
        lappend clipped [list $left $bottom $right $top]
      }
    }
  }
  return $clipped
}
