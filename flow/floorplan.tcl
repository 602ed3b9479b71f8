# Floorplan of sfc

source [file join [file dirname [info script]] setup.tcl]

# Load the synthesized netlist
load_netlist [project_path [setting NETLIST build/sfc/synth.v]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Collect the instances of a master in name order
proc instances_of {master} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $insts] {lindex $item 1}]
}

set band_insts [instances_of $band_master]
set delay_insts [instances_of $delay_master]
set sensors [instances_of $sensor_master]
if {[llength $band_insts] != 16 || [llength $delay_insts] != 6 || [llength $sensors] != 1} {
  error "expected 16 $band_master, 6 $delay_master and 1 $sensor_master, found\
    [llength $band_insts], [llength $delay_insts] and [llength $sensors]"
}
set sensor [lindex $sensors 0]
set band_width [microns [[[lindex $band_insts 0] getMaster] getWidth]]
set band_height [microns [[[lindex $band_insts 0] getMaster] getHeight]]
set delay_width [microns [[[lindex $delay_insts 0] getMaster] getWidth]]
set delay_height [microns [[[lindex $delay_insts 0] getMaster] getHeight]]
set sensor_width [microns [[$sensor getMaster] getWidth]]
set sensor_height [microns [[$sensor getMaster] getHeight]]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Size the core for the finished block
# Scan flops, taps, tie cells, repair buffers, the scan enable tree and the hold buffers
# take the netlist's 5,625 um2 of cells to 7,024 um2 in the repaired layout (layout run x4
# in the run records), 1.25 times. The core is sized from 1.24 times the netlist, which
# rounds to the row pair that leaves the final block nearest 56%.
set cell_growth 1.24
set row_pair 0.54
set site_width 0.054
set pin_grid 0.048
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilisation}]
set core_height [expr {sqrt($core_area / $target_aspect)}]

# Round to row pairs, but keep the core high enough for a bank below the sensor's margin.
# The sensor's row may round down by one pin track.
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
# The smaller outline has no bank below the sensor.
set lowest_height [expr {2 * (2 * $band_height + $sensor_height / 2 + $sensor_keepout + $pin_grid)}]
if {$macro_arrangement eq "columns" && $core_height < $lowest_height} {
  set core_height [expr {ceil($lowest_height / $row_pair) * $row_pair}]
  puts [format "core raised to %.2f um for the bank below the sensor" $core_height]
}

# Keep the released core height for a speed grade
# A grade is a drop-in for the released block, so it takes the released outline (CORE_HEIGHT
# in um) in place of the one sized from its own netlist.
set core_height [setting CORE_HEIGHT $core_height]

# Size the die at the aspect ratio and fit the core inside it
# The die is what the SoC sees, so it takes the aspect ratio, in whole sites so that the
# rows stay on the sites' grid from the die's corner. The core keeps a pin margin of 2.16 um
# all round.
set margin 2.16
proc die_width_of {core_height} {
  return [expr {round(($core_height + 2 * $::margin) * $::target_aspect / $::site_width) * $::site_width}]
}

# Lower the core by row pairs until the die lies within the configuration's ceiling
if {$max_die_area > 0} {
  set first_height $core_height
  while {[die_width_of $core_height] * ($core_height + 2 * $margin) > $max_die_area} {
    set core_height [expr {$core_height - $row_pair}]
  }
  if {$core_height < $first_height} {
    puts [format "core lowered to %.2f um for a die of at most %.0f um2" $core_height $max_die_area]
  }
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($die_height * $target_aspect / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers
puts [format "core: %.3f x %.3f um, die: %.3f x %.3f um" $core_width $core_height $die_width $die_height]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Align a bank's pin edge to the M5 tracks
# The register file's M4 pins are 24 nm squares at its edge, some 24 nm from its M4 rails.
# Where an M5 track crosses a pin, or the track outside it is taken by a strap, the router
# enters the pin from inside the macro and its M4 touches the rails (1,500 markers in the
# first route). So the edge is moved away from the street until the nearest M5 track lies
# 14 nm outside it and clear of the straps.
set m5_track_offset 0.012
set m5_track_pitch 0.048
set pin_track_gap 0.014

proc on_strap {x} {
  set reach [expr {$::m5_strap_width / 2 + 0.04 + 0.012}]
  set phase [expr {fmod($x - $::core_left, $::m5_strap_pitch)}]
  foreach centre [list $::m5_strap_offset [expr {$::m5_strap_offset + $::m5_strap_width + $::m5_strap_spacing}]] {
    foreach shift {-1 0 1} {
      if {abs($phase - $centre - $shift * $::m5_strap_pitch) < $reach} {
        return 1
      }
    }
  }
  return 0
}

proc west_pin_edge {edge} {
  set track [expr {int(floor(($edge + $::pin_track_gap - $::m5_track_offset) / $::m5_track_pitch + 1e-6))}]
  while {[on_strap [expr {$::m5_track_offset + $track * $::m5_track_pitch}]]} {
    incr track -1
  }
  return [expr {$::m5_track_offset + $track * $::m5_track_pitch - $::pin_track_gap}]
}

proc east_pin_edge {edge} {
  set track [expr {int(ceil(($edge - $::pin_track_gap - $::m5_track_offset) / $::m5_track_pitch - 1e-6))}]
  while {[on_strap [expr {$::m5_track_offset + $track * $::m5_track_pitch}]]} {
    incr track
  }
  return [expr {$::m5_track_offset + $track * $::m5_track_pitch + $::pin_track_gap}]
}

# Place the thermal sensor
# place_macro rounds its row so that the pins on its north edge lie on M4 tracks. The column
# is rounded here to the M5 track pitch, on which the pins lie from the sensor's corner.
set sensor_x [expr {round(($sensor_x_fraction * $die_width - $sensor_width / 2) / $pin_grid) * $pin_grid}]
set sensor_y [expr {$sensor_y_fraction * $die_height - $sensor_height / 2}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
$sensor setPlacementStatus FIRM
set sensor_box [$sensor getBBox]
set keepout_left [expr {[microns [$sensor_box xMin]] - $sensor_keepout}]
set keepout_right [expr {[microns [$sensor_box xMax]] + $sensor_keepout}]
set keepout_bottom [expr {[microns [$sensor_box yMin]] - $sensor_keepout}]
set keepout_top [expr {[microns [$sensor_box yMax]] + $sensor_keepout}]

# Shift the M5 straps off the sensor's pins
# The sensor's pins lie on its north edge at a pitch that the straps do not share, so
# with the grid's first offset one pin was left under a strap and could not be reached.
# The offset is stepped by M5 tracks until every pin has a free track over it.
proc sensor_pins_free {} {
  foreach mterm [[$::sensor getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_left [expr {[microns [[$::sensor getBBox] xMin]] + [microns [$box xMin]]}]
    set pin_right [expr {[microns [[$::sensor getBBox] xMin]] + [microns [$box xMax]]}]
    set track [expr {int(ceil(($pin_left + 0.012 - $::m5_track_offset) / $::m5_track_pitch))}]
    set free 0
    while {$::m5_track_offset + $track * $::m5_track_pitch <= $pin_right - 0.012} {
      if {![on_strap [expr {$::m5_track_offset + $track * $::m5_track_pitch}]]} {
        set free 1
      }
      incr track
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}
set first_offset $m5_strap_offset
while {![sensor_pins_free]} {
  set m5_strap_offset [expr {$m5_strap_offset + $m5_track_pitch}]
  if {$m5_strap_offset > $first_offset + $m5_strap_pitch} {
    error "no M5 strap offset leaves every sensor pin a free track"
  }
}
puts [format "M5 strap offset %.3f um" $m5_strap_offset]

# Block the sensor's margin
odb::dbBlockage_create $block [um $keepout_left] [um $keepout_bottom] [um $keepout_right] [um $keepout_top]

# Place memories with their M4 pins on tracks
proc place_memory {inst x y orient} {
  set y [expr {floor($y / $::pin_grid + 1e-6) * $::pin_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place a bank as two stacks facing the street between them
proc place_bank {insts left right y} {
  set west_x [expr {[west_pin_edge [expr {$left + $::band_width}]] - $::band_width}]
  set east_x [east_pin_edge [expr {$right - $::band_width}]]
  set upper_y [expr {$y + $::band_height}]
  place_memory [lindex $insts 0] $west_x $y MY
  place_memory [lindex $insts 1] $west_x $upper_y MY
  place_memory [lindex $insts 2] $east_x $y R0
  place_memory [lindex $insts 3] $east_x $upper_y R0
  puts [format "bank pin edges at x = %.3f and %.3f um" [expr {$west_x + $::band_width}] $east_x]
}

# Place a delay pair back to back, its pins facing out
proc place_delay_pair {insts left y} {
  place_memory [lindex $insts 0] $left $y R0
  place_memory [lindex $insts 1] [expr {$left + $::delay_width}] $y MY
}

proc bank {index} {
  return [lrange $::band_insts [expr {4 * $index}] [expr {4 * $index + 3}]]
}

# Lay out the memories of the smaller outline, or the memory columns
if {$macro_arrangement eq "compact"} {
  source $flow_dir/arrange_compact.tcl
} elseif {$macro_arrangement ne "columns"} {
  error "unknown macro arrangement $macro_arrangement"
} else {
  # Each column holds a delay pair at one end and a bank at the other, and neighbouring
  # columns alternate ends, so that no channel is faced by two pin edges at one height.
  # The channel between columns 2 and 3 takes both flow pairs' pins, one pair in each half,
  # and is made 2 um wider, which cleared its crowding in the global route.
  set column_width [expr {2 * $delay_width}]
  set bank_height [expr {2 * $band_height}]
  set flow_channel [expr {$pin_channel + 2.0}]
  set column_1 [expr {$keepout_left - $pin_channel - $column_width}]
  set column_2 [expr {$keepout_right + $pin_channel}]
  set column_3 [expr {$column_2 + $column_width + $flow_channel}]
  set delay_north [expr {$core_top - $delay_height}]
  set bank_north [expr {$core_top - $bank_height}]
  if {$column_1 < $core_left + $pin_channel || $column_3 + $column_width > $core_right - $pin_channel} {
    error "the memory columns do not fit in a core $core_width um wide"
  }
  if {$core_bottom + $bank_height > $keepout_bottom || $bank_north < $core_bottom + $delay_height} {
    error "the banks do not fit below the sensor or beside the delay pairs in a core $core_height um high"
  }

  # Place the disparity pair next to the unpacker and the four flow macros, which share their
  # write data and read mux, side by side east of the sensor. Banks 0 and 2 take the even
  # columns' write word and banks 1 and 3 the odd ones', so each word stays on one side.
  place_delay_pair [lrange $delay_insts 0 1] $column_1 $core_bottom
  place_bank [bank 0] $column_1 [expr {$column_1 + $column_width}] $bank_north
  place_bank [bank 2] $keepout_left $keepout_right $core_bottom
  place_delay_pair [lrange $delay_insts 2 3] $column_2 $delay_north
  place_bank [bank 1] $column_2 [expr {$column_2 + $column_width}] $core_bottom
  place_delay_pair [lrange $delay_insts 4 5] $column_3 $core_bottom
  place_bank [bank 3] $column_3 [expr {$column_3 + $column_width}] $bank_north
  puts [format "columns at x = %.3f, %.3f and %.3f um" $column_1 $column_2 $column_3]
}

# Cut the rows under the sensor's margin
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $keepout_bottom] || [$box yMin] >= [um $keepout_top] ||
      [$box xMax] <= [um $keepout_left] || [$box xMin] >= [um $keepout_right]} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {([um $keepout_left] - $row_left) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_start [expr {$row_left + int(ceil(double([um $keepout_right] - $row_left) / $step)) * $step}]
  set east_sites [expr {($row_right - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $step
  }
}

# Cut the rows under the memories and insert taps
# The rows stop 1.0 um beside a macro and one row above and below it, to keep its pin
# access free, in place of the platform's 10 um halo.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 0.54

# Build the power grid
source $flow_dir/pdn.tcl

# Keep signal vias out of the band macros beside their pins
# M5 tracks that pass just inside a pin edge let the router drop a via there, whose M4
# then meets the macro's rails. An M5 blockage on a strip inside each pin edge leaves the
# tracks outside the edge for the pins (26 markers, all such vias, in the second route).
set m5_layer [[[ord::get_db] getTech] findLayer M5]
foreach inst $band_insts {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip_left [expr {[$box xMin] + [um 0.030]}]
    set strip_right [expr {[$box xMin] + [um 0.300]}]
  } else {
    set strip_left [expr {[$box xMax] - [um 0.300]}]
    set strip_right [expr {[$box xMax] - [um 0.030]}]
  }
  odb::dbObstruction_create $block $m5_layer $strip_left [$box yMin] $strip_right [$box yMax]
}

# Place the pins
place_block_pins

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

save_stage floorplan
