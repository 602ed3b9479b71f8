# Macro pin access check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Set the pin access targets
# A track counts as on a strap when its wire comes within 40 nm of the strap's side, as in the
# floorplan. The straps are read from the layout and not from the settings, so that the check
# does not repeat the floorplan's arithmetic.
set required_track_gap 0.014
set strip_near 0.030
set strip_far 0.300
set strap_margin 0.040

set failures 0

proc report {ok item detail} {
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    incr ::failures
    puts "FAIL  $item: $detail"
  }
}

# Read the layout
set layout [project_path [setting CHECK_DEF $build_dir/[setting STAGE floorplan].def]]
puts "checking $layout"
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_layout_views
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Read the M5 tracks
set m5 [[ord::get_db_tech] findLayer M5]
set half_wire [expr {[$m5 getWidth] / 2}]
set tracks {}
set grid [$block findTrackGrid $m5]
if {$grid ne "NULL"} {
  set tracks [lsort -integer -unique [$grid getGridX]]
}
if {[llength $tracks] < 2} {
  puts "FAIL  M5 tracks: the layout has no vertical M5 track grid"
  puts "pin access check: FAIL, the check can't run"
  exit 1
}
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
puts [format "M5 tracks: %d from x = %.3f um, pitch %.3f um" [llength $tracks] [um [lindex $tracks 0]] [um $track_pitch]]

# Collect the M5 straps of the supply nets
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "M5 straps: [llength $straps] supply wires"

# Measure a track's distance to the nearest strap side over a span of heights
# Returns the distance in DBU, negative on a strap, and a large number with no strap beside it.
proc strap_clearance {x low high} {
  set clearance 1000000000
  foreach strap $::straps {
    lassign $strap left bottom right top
    if {$top <= $low || $bottom >= $high} {
      continue
    }
    set distance [expr {max($left - $x, $x - $right)}]
    set clearance [expr {min($clearance, $distance)}]
  }
  return $clearance
}

proc clearance_text {clearance} {
  set needed [expr {$::strap_margin + [um $::half_wire]}]
  if {$clearance >= 1000000000} {
    return [format "no strap beside it (needs %.3f um)" $needed]
  }
  return [format "strap clearance %.3f um (needs %.3f um)" [um $clearance] $needed]
}

proc clear_of_straps {clearance} {
  return [expr {$clearance >= [dbu $::strap_margin] + $::half_wire}]
}

# Find the nearest tracks on either side of an edge
# Returns the last track west of x and the first track at x or east of it, or "" past the grid.
proc tracks_around {x} {
  set index [lsearch -integer -sorted -bisect $::tracks $x]
  if {$index >= 0 && [lindex $::tracks $index] == $x} {
    incr index -1
  }
  return [list [lindex $::tracks $index] [lindex $::tracks [expr {$index + 1}]]]
}

# Collect the macros
set band_insts {}
set sensors {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $band_master} {
    lappend band_insts [list [$inst getName] $inst]
  } elseif {$name eq $sensor_master} {
    lappend sensors $inst
  }
}
set band_insts [lmap item [lsort -dictionary -index 0 $band_insts] {lindex $item 1}]
puts "found [llength $band_insts] $band_master and [llength $sensors] $sensor_master"

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Collect the M5 routing blockages
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m5} {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Check each band macro pin edge
foreach inst $band_insts {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set item "band [$inst getName] $orient"
  switch -- $orient {
    R0 - MX { set side west }
    MY - R180 { set side east }
    default {
      report 0 $item "turned by 90 degrees, no vertical pin edge"
      continue
    }
  }
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set low [$box yMin]
  set high [$box yMax]

  # Measure how far the pins reach in from the edge
  set depth 0
  set off_edge {}
  foreach iterm [signal_pins $inst] {
    set pin [$iterm getBBox]
    if {$side eq "west"} {
      set touches [expr {[$pin xMin] == $edge}]
      set depth [expr {max($depth, [$pin xMax] - $edge)}]
    } else {
      set touches [expr {[$pin xMax] == $edge}]
      set depth [expr {max($depth, $edge - [$pin xMin])}]
    }
    if {!$touches} {
      lappend off_edge [[$iterm getMTerm] getName]
    }
  }
  if {[llength $off_edge] > 0} {
    report 0 $item "[llength $off_edge] signal pins are not on the $side edge, first [lrange $off_edge 0 2]"
    continue
  }

  # Find the tracks outside and inside the edge
  # A track on the edge itself counts as inside, since its wire covers the pins
  if {$side eq "west"} {
    lassign [tracks_around $edge] outside inside
  } else {
    lassign [tracks_around [expr {$edge + 1}]] inside outside
  }
  if {$outside eq "" || $inside eq ""} {
    report 0 $item [format "%s edge x = %.3f um lies outside the M5 track grid" $side [um $edge]]
    continue
  }
  set gap [expr {abs($edge - $outside)}]
  set reach [expr {abs($inside - $edge)}]
  set clearance [strap_clearance $outside $low $high]

  # Look for the routing blockage inside the edge
  if {$side eq "west"} {
    set strip [list [expr {$edge + [dbu $strip_near]}] [expr {$edge + [dbu $strip_far]}]]
  } else {
    set strip [list [expr {$edge - [dbu $strip_far]}] [expr {$edge - [dbu $strip_near]}]]
  }
  set blocked 0
  foreach obstruction $obstructions {
    lassign $obstruction left bottom right top
    if {abs($left - [lindex $strip 0]) <= 1 && abs($right - [lindex $strip 1]) <= 1 && $bottom <= $low && $top >= $high} {
      set blocked 1
    }
  }

  # Judge the edge by the rules
  set problems {}
  if {$gap != [dbu $required_track_gap]} {
    lappend problems [format "outside track %.3f um off the edge, not %.3f um" [um $gap] $required_track_gap]
  }
  if {![clear_of_straps $clearance]} {
    lappend problems "outside track on a strap"
  }
  if {$reach <= $depth} {
    lappend problems "an M5 track crosses the pins"
  }
  if {!$blocked} {
    lappend problems [format "no M5 blockage from %.3f to %.3f um inside the edge" $strip_near $strip_far]
  }
  set detail [format "%s edge x = %.3f um, outside track x = %.3f um at %.3f um, next inside %.3f um in (pins %.3f um), %s, M5 strip %s" \
    $side [um $edge] [um $outside] [um $gap] [um $reach] [um $depth] [clearance_text $clearance] \
    [expr {$blocked ? "present" : "missing"}]]
  if {[llength $problems] > 0} {
    append detail ": [join $problems {, }]"
  }
  report [expr {[llength $problems] == 0}] $item $detail
}

# Check each sensor pin for a free track over it
set sensor_pins 0
foreach sensor $sensors {
  foreach iterm [signal_pins $sensor] {
    incr sensor_pins
    set pin [$iterm getBBox]
    set item "sensor [$sensor getName]/[[$iterm getMTerm] getName]"
    set free {}
    set blocked {}
    foreach x $tracks {
      if {$x < [$pin xMin] + $half_wire} {
        continue
      }
      if {$x > [$pin xMax] - $half_wire} {
        break
      }
      set clearance [strap_clearance $x [$pin yMin] [$pin yMax]]
      if {[clear_of_straps $clearance]} {
        lappend free [list $x $clearance]
      } else {
        lappend blocked [list $x $clearance]
      }
    }
    set detail [format "pin x = %.3f to %.3f um, %d tracks over it, %d clear" \
      [um [$pin xMin]] [um [$pin xMax]] [expr {[llength $free] + [llength $blocked]}] [llength $free]]
    if {[llength $free] > 0} {
      lassign [lindex $free 0] x clearance
      report 1 $item [format "%s, first free track x = %.3f um, %s" $detail [um $x] [clearance_text $clearance]]
    } elseif {[llength $blocked] > 0} {
      lassign [lindex $blocked 0] x clearance
      report 0 $item [format "%s, track x = %.3f um, %s" $detail [um $x] [clearance_text $clearance]]
    } else {
      report 0 $item "$detail, no M5 track fits over the pin"
    }
  }
}

# Fail a layout that has nothing to check
if {[llength $band_insts] == 0} {
  report 0 "band macros" "no $band_master in the layout"
}
if {[llength $sensors] == 0} {
  report 0 "sensor" "no $sensor_master in the layout"
}

# Report the verdict
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "pin access check: $verdict, $failures failed of [llength $band_insts] band pin edges and $sensor_pins sensor pins"
if {$failures > 0} {
  exit 1
}
exit 0
