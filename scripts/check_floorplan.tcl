# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Set the floorplan and scan targets
# A configuration gives its own utilisation target and die area ceiling (in um2, none by
# default), as release 3.0 does for its smaller outline.
set required_utilisation [setting REQUIRED_UTILISATION 0.56]
set required_die_area [setting REQUIRED_DIE_AREA 0]
set utilisation_tolerance 0.02
set required_aspect 1.4
set required_sensor_x 0.40
set required_sensor_y 0.50
set required_keepout 3.0
set required_top_layer M7
set required_clock_chains 7
set upright {R0 MX MY R180}

# Report each item
set failures 0
set skips 0

proc pass {item detail} {
  puts "PASS  $item: $detail"
}

proc fail {item detail} {
  incr ::failures
  puts "FAIL  $item: $detail"
}

proc skip {item reason} {
  incr ::skips
  puts "SKIP  $item: $reason"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    error "unexpected layer name $layer"
  }
  return $number
}

# Read the layout
set layout [setting CHECK_DEF $build_dir/[setting STAGE placed].def]
puts "checking $layout"
read_layout_views
read_def [project_path $layout]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the flow's settings
set settings [list \
  target_utilisation $target_utilisation $required_utilisation \
  target_aspect $target_aspect $required_aspect \
  sensor_x_fraction $sensor_x_fraction $required_sensor_x \
  sensor_y_fraction $sensor_y_fraction $required_sensor_y \
  sensor_keepout $sensor_keepout $required_keepout]
foreach {name value required} $settings {
  if {[near $value $required 1e-9]} {
    pass "setting $name" $value
  } else {
    fail "setting $name" "$value, the target is $required"
  }
}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $value -] end]
  if {[layer_number $highest] <= [layer_number $required_top_layer] && $top_signal_layer eq $required_top_layer} {
    pass "setting $name" $value
  } else {
    fail "setting $name" "$value reaches above $required_top_layer"
  }
}

# Check the block's shape
# The die is the outline that the SoC sees, so it takes the aspect ratio, as it does the
# sensor's place below. Utilisation is counted over the core.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$die_width / $die_height}]
set shape [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
if {[near $aspect $required_aspect 0.01]} {
  pass aspect [format "%.3f:1, %s" $aspect $shape]
} else {
  fail aspect [format "%.3f:1, not %.1f:1, %s" $aspect $required_aspect $shape]
}
set die_area [expr {$die_width * $die_height}]
if {$required_die_area == 0} {
  pass "die area" [format "%.0f um2, no ceiling in this configuration" $die_area]
} elseif {$die_area <= $required_die_area} {
  pass "die area" [format "%.0f um2, within %.0f um2" $die_area $required_die_area]
} else {
  fail "die area" [format "%.0f um2, over %.0f um2" $die_area $required_die_area]
}

# Sort the instances
set cell_area 0.0
set macro_area 0.0
set macros {}
set sensors {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    if {[$master getName] eq $sensor_master} {
      lappend sensors $inst
    }
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Check utilisation over the core
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set detail [format "%.1f%% (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of core)" \
  [expr {100 * $utilisation}] $cell_area $macro_area [expr {$core_width * $core_height}]]
# The target holds for the finished block. Before the clock tree and its hold buffers the
# placed block may lie up to 6 points below it, never above.
set stage [setting STAGE placed]
set target [format %g%% [expr {100 * $required_utilisation}]]
if {$stage ne "final" && $utilisation <= $required_utilisation + $utilisation_tolerance &&
    $utilisation >= $required_utilisation - 0.06} {
  pass utilisation "$detail, at the $stage stage, within 6 points below $target"
} elseif {[near $utilisation $required_utilisation $utilisation_tolerance]} {
  pass utilisation "$detail, within [expr {100 * $utilisation_tolerance}] points of $target"
} else {
  fail utilisation "$detail, outside [expr {100 * $utilisation_tolerance}] points of $target"
}

# Check the macros
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master required} [list $band_master 16 $delay_master 6 $sensor_master 1] {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$found == $required} {
    pass "count $master" $found
  } else {
    fail "count $master" "$found, expected $required"
  }
}
set bad_orient {}
set unplaced {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni $upright} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
if {[llength $bad_orient] == 0} {
  pass "macro orientation" "[llength $macros] macros upright"
} else {
  fail "macro orientation" $bad_orient
}
if {[llength $unplaced] > 0} {
  fail "macro placement" "unplaced: $unplaced"
} elseif {[llength $outside] > 0} {
  fail "macro placement" "outside the core: $outside"
} else {
  pass "macro placement" "every macro placed inside the core"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
if {[llength $overlaps] == 0} {
  pass "macro overlap" none
} else {
  fail "macro overlap" $overlaps
}

# Check that every supply pin is on its net
set loose {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] == 0} {
  pass "supply pins" "every supply pin of [llength $cells] cells and [llength $macros] macros on its net"
} else {
  fail "supply pins" "[llength $loose] pins off their supply, first [lrange $loose 0 4]"
}

# Find the widest strip of a master's outline that its obstructions and pins leave free on a
# layer, measured across the layer's direction
proc free_strip {master layer direction minimum} {
  set rects {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # Sweep across the layer's direction: a band is open where the shapes leave a gap at one of
  # its ends at least as long as the minimum strip. A pocket between shapes, such as the one
  # round a pin, can be entered only by a via from above and leads nowhere.
  if {$direction eq "HORIZONTAL"} {
    set length [$master getWidth]
    set across [$master getHeight]
    set rects [lmap r $rects {list [lindex $r 1] [lindex $r 0] [lindex $r 3] [lindex $r 2]}]
  } else {
    set length [$master getHeight]
    set across [$master getWidth]
    set rects [lmap r $rects {list [lindex $r 0] [lindex $r 1] [lindex $r 2] [lindex $r 3]}]
  }
  set cuts [list 0 $across]
  foreach r $rects {
    lappend cuts [lindex $r 0] [lindex $r 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set widest 0
  set run 0
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set low [lindex $cuts $i]
    set high [lindex $cuts [expr {$i + 1}]]
    if {$low < 0 || $high > $across} {
      continue
    }
    set spans {}
    foreach r $rects {
      if {[lindex $r 0] <= $low && [lindex $r 2] >= $high} {
        lappend spans [list [lindex $r 1] [lindex $r 3]]
      }
    }
    set reach 0
    set gap $length
    set sorted [lsort -integer -index 0 $spans]
    if {[llength $sorted] > 0} {
      set gap [lindex $sorted 0 0]
    }
    foreach span $sorted {
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    set gap [expr {max($gap, $length - $reach)}]
    if {$gap < $minimum} {
      set run 0
    } else {
      incr run [expr {$high - $low}]
      set widest [expr {max($widest, $run)}]
    }
  }
  return $widest
}

# Check the sensor place and margin
if {[llength $sensors] != 1} {
  fail "sensor place" "found [llength $sensors] instances of $sensor_master"
  set sensor_box ""
} else {
  set sensor_box [[lindex $sensors 0] getBBox]
  set centre_x [um [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 - [$die xMin]}]]
  set centre_y [um [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 - [$die yMin]}]]
  set detail [format "centre at %.3f, %.3f um, %.1f%% of the width and %.1f%% of the height" \
    $centre_x $centre_y [expr {100 * $centre_x / $die_width}] [expr {100 * $centre_y / $die_height}]]
  if {[near $centre_x [expr {$required_sensor_x * $die_width}] 0.1] &&
      [near $centre_y [expr {$required_sensor_y * $die_height}] 0.1]} {
    pass "sensor place" $detail
  } else {
    fail "sensor place" $detail
  }
}

if {$sensor_box ne ""} {
  set margin [expr {round($required_keepout * $dbu)}]
  set keep_left [expr {[$sensor_box xMin] - $margin}]
  set keep_bottom [expr {[$sensor_box yMin] - $margin}]
  set keep_right [expr {[$sensor_box xMax] + $margin}]
  set keep_top [expr {[$sensor_box yMax] + $margin}]
  set intruders {}
  foreach inst [concat $cells $macros] {
    if {[$inst getMaster] eq [[lindex $sensors 0] getMaster]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $keep_right && [$box xMax] > $keep_left && [$box yMin] < $keep_top && [$box yMax] > $keep_bottom} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders] == 0} {
    pass "sensor margin" "no cell within $required_keepout um"
  } else {
    fail "sensor margin" "[llength $intruders] cells within $required_keepout um, first [lrange $intruders 0 4]"
  }

  # Require a hard blockage over the margin, which keeps later steps out of it too
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keep_left && [$box yMin] <= $keep_bottom &&
        [$box xMax] >= $keep_right && [$box yMax] >= $keep_top} {
      set covered 1
    }
  }
  if {$covered} {
    pass "sensor blockage" "a hard placement blockage covers the margin"
  } else {
    fail "sensor blockage" "no hard placement blockage covers the sensor and its margin"
  }

  # Require the sensor's obstruction and pins to leave no strip on M1 to M4 wide enough for
  # a signal wire with its spacing on both sides
  set master [[lindex $sensors 0] getMaster]
  set open_layers {}
  foreach layer {M1 M2 M3 M4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set needed [expr {[$tech_layer getWidth] + 2 * [$tech_layer getSpacing]}]
    set widest [free_strip $master $layer [$tech_layer getDirection] $needed]
    if {$widest >= $needed} {
      lappend open_layers [format "%s (%.3f um free)" $layer [um $widest]]
    }
  }
  if {[llength $open_layers] == 0} {
    pass "sensor obstruction" "no signal track free on M1 to M4"
  } else {
    fail "sensor obstruction" "a signal wire fits over the sensor on [join $open_layers {, }]"
  }
}

# Collect signal wiring by layer
set routed 0
set sensor_master_db [[ord::get_db] findMaster $sensor_master]
set pin_band [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 0.3}]
set low_over_sensor {}
set above_top {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set routed 1
  set sensor_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $sensor_master_db} {
      set sensor_net 1
    }
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {[regexp {^M([0-9]+)$} $layer -> number]} {
      if {$number > [layer_number $required_top_layer]} {
        lappend above_top [$net getName]
      }
      # The sensor's pins lie just inside its north edge, so its own nets may reach them on M4
      # within the pin band. Any other wire below M5 over the outline fails.
      set pin_access [expr {$sensor_net && [$shape yMin] >= [$sensor_box yMax] - $pin_band}]
      if {$number < 5 && $sensor_box ne "" && [$shape xMin] < [$sensor_box xMax] && [$shape xMax] > [$sensor_box xMin] &&
          [$shape yMin] < [$sensor_box yMax] && [$shape yMax] > [$sensor_box yMin] && !$pin_access} {
        lappend low_over_sensor [$net getName]
      }
    }
  }
}
if {!$routed} {
  skip "wiring over the sensor" "the layout has no signal wires yet"
  skip "wiring layers" "the layout has no signal wires yet"
} else {
  if {[llength $low_over_sensor] == 0} {
    pass "wiring over the sensor" "no signal wire below M5"
  } else {
    fail "wiring over the sensor" "below M5: [lrange [lsort -unique $low_over_sensor] 0 4]"
  }
  if {[llength $above_top] == 0} {
    pass "wiring layers" "no signal wire above $required_top_layer"
  } else {
    fail "wiring layers" "above $required_top_layer: [lrange [lsort -unique $above_top] 0 4]"
  }
}

# Check each pin's edge and layer
set wrong_edge {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    safety_* - clk - rst_n - sensor_clk - sensor_rst_n { set expected south }
    scan_* - test_mode { set expected north }
    default { set expected none }
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $required_top_layer]} {
        lappend high_pins $name
      }
    }
  }
  if {[lsort -unique $edges] ne [list $expected]} {
    lappend wrong_edge "$name ([expr {$edges eq {} ? "not on an edge" : [lsort -unique $edges]}], expected $expected)"
  }
  incr pin_count
}
if {[llength $wrong_edge] == 0} {
  pass "pin edges" "$pin_count pins on their edges"
} else {
  fail "pin edges" "[llength $wrong_edge] pins: [lrange $wrong_edge 0 4]"
}
if {[llength $high_pins] == 0} {
  pass "pin layers" "every signal pin on $required_top_layer or below"
} else {
  fail "pin layers" "above $required_top_layer: [lrange $high_pins 0 4]"
}

# Return the input of a buffer or inverter, a cell with one signal input and one output
proc buffer_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Follow a net through buffers and inverters to the pins and ports it reaches
proc fan_out {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_input $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Follow a pin back through buffers, inverters and clock gates to a port
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_input $inst] ne "NULL"} {
      set net [[buffer_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc register_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[buffer_input $inst] ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
      set net [[buffer_input $inst] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

proc clock_of {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [source_port $iterm]
    }
  }
  return ""
}

# Check the scan flops and the flops kept out
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain_flops $inst
  }
}
# Allow only reset synchroniser flops off the chains
# These have an asynchronous clear or sit in the two stages behind one that has.
set allowed {}
foreach inst $plain_flops {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    dict set allowed [$inst getName] 0
  }
}
foreach stage {1 2} {
  foreach inst $plain_flops {
    set source [register_behind [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $allowed [$source getName]] &&
        [dict get $allowed [$source getName]] == $stage - 1 && ![dict exists $allowed [$inst getName]]} {
      dict set allowed [$inst getName] $stage
    }
  }
}
set stray {}
foreach inst $plain_flops {
  if {![dict exists $allowed [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
if {[llength $scan_flops] == 0} {
  fail "scan flops" "no scan flop in the layout"
} elseif {[llength $stray] > 0} {
  fail "scan flops" "[llength $stray] flops left unswapped outside the reset synchronisers, first [lrange $stray 0 4]"
} else {
  pass "scan flops" "[llength $scan_flops] scan flops, [llength $plain_flops] reset synchroniser flops kept out"
}

# Trace the chains from scan_in to scan_out
set stitched 0
set stitched_spares {}
for {set chain 0} {$chain <= $required_clock_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [lindex [fan_out [$bterm getNet]] 0]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  skip "scan chains" "no scan_in port drives a flop, the chains are not stitched yet"
} else {
  set on_chain {}
  set chain_ends {}
  set lengths {}
  for {set chain 0} {$chain <= $required_clock_chains} {incr chain} {
    set clock [expr {$chain < $required_clock_chains ? "clk" : "sensor_clk"}]
    set item "scan chain $chain"
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail $item "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last NULL
    set reached 0
    set problem ""
    while {1} {
      lassign [fan_out $net] pins ports
      set inputs [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
      if {"scan_out\[$chain\]" in $ports} {
        set reached 1
        break
      }
      if {[llength $inputs] != 1} {
        set problem "[llength $inputs] scan inputs follow [expr {$last eq "NULL" ? "scan_in" : [$last getName]}], and scan_out\[$chain\] is not reached"
        break
      }
      set flop [[lindex $inputs 0] getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        set problem "[$flop getName] is met twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      if {$last eq "NULL"} {
        lappend chain_ends [$flop getName]
      }
      if {[clock_of $flop] ne $clock} {
        set problem "[$flop getName] is clocked from '[clock_of $flop]', not $clock"
        break
      }
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$flop getName] has no QN net"
        break
      }
    }
    if {$reached && $last ne "NULL"} {
      lappend chain_ends [$last getName]
    }
    if {$problem eq "" && $length == 0} {
      set problem "no flop between scan_in and scan_out"
    }
    if {$problem eq ""} {
      set source [register_behind [$last findITerm D]]
      if {$source ne "NULL" && [clock_of $source] ne "" && [clock_of $source] ne $clock} {
        set problem "it ends on [$last getName], a synchroniser first stage fed from [$source getName]"
      }
    }
    if {$problem eq ""} {
      pass $item "$length flops on $clock"
      lappend lengths $length
    } else {
      fail $item $problem
    }
  }

  # Count a spare flop on a chain as a scan flop, and the unused ones apart
  foreach inst $spare_flops {
    if {[dict exists $on_chain [$inst getName]]} {
      lappend stitched_spares [$inst getName]
    }
  }
  set unused_spares [expr {[llength $spare_flops] - [llength $stitched_spares]}]
  set missed 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missed
    }
  }
  if {$missed > 0} {
    fail "scan coverage" "$missed scan flops are on no chain"
  } elseif {[llength $stitched_spares] > 0} {
    pass "scan coverage" "every scan flop is on a chain, with [llength $stitched_spares] spare flops stitched in,\
      and the $unused_spares unused spare flops on none"
  } else {
    pass "scan coverage" "every scan flop is on a chain[expr {$unused_spares ? ", and the $unused_spares spare flops on none" : ""}]"
  }

  # Keep spare flops off the hops from scan_in and to scan_out, which set the port timing
  if {[llength $stitched_spares] > 0} {
    set at_ports {}
    foreach name $stitched_spares {
      if {$name in $chain_ends} {
        lappend at_ports "$name on chain [dict get $on_chain $name]"
      }
    }
    if {[llength $at_ports] == 0} {
      pass "spare flops on chains" "[join [lmap name $stitched_spares {expr {"$name on chain [dict get $on_chain $name]"}}] {, }],\
        each between two chain flops"
    } else {
      fail "spare flops on chains" "next to a scan port: [join $at_ports {, }]"
    }
  }
  set clock_lengths [lrange $lengths 0 [expr {$required_clock_chains - 1}]]
  if {[llength $clock_lengths] == $required_clock_chains} {
    set longest [tcl::mathfunc::max {*}$clock_lengths]
    set shortest [tcl::mathfunc::min {*}$clock_lengths]
    if {$longest - $shortest <= 1 + $longest / 100} {
      pass "scan balance" "clk chains hold $shortest to $longest flops"
    } else {
      fail "scan balance" "clk chains hold $shortest to $longest flops"
    }
  }
}

# Check that every scan enable hangs on a buffer tree from scan_en
set enable_net [[$block findBTerm scan_en] getNet]
lassign [fan_out $enable_net] pins ports
set enables 0
foreach pin $pins {
  if {[[$pin getMTerm] getName] eq "SE"} {
    incr enables
  }
}
set expected_enables [expr {[llength $scan_flops] + [llength $stitched_spares]}]
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr expected_enables
  }
}
set port_fanout [llength [$enable_net getITerms]]
if {$enables == $expected_enables && $port_fanout <= 16} {
  pass "scan enable" "$enables enables behind a tree, $port_fanout loads on the port"
} else {
  fail "scan enable" "$enables of $expected_enables enables reached, $port_fanout loads on the port"
}

# Report the verdict
puts "floorplan check: $failures failed, $skips skipped"
if {$failures > 0} {
  exit 1
}
exit 0
