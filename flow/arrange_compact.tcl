# Macro arrangement of the smaller outline

# Room needed beside each kind of pin edge, counted at 32 vertical tracks per um
# A band macro has 210 signal pins on its 33.6 um edge and a delay macro 267 on its 84 um
# edge. A street is faced by two band edges, and every channel keeps the room for hold
# buffers at the macro inputs that release 2.1 kept.
set street_width 13.1
set band_edge_room 6.6
set delay_edge_room 8.3
set hold_room 1.7
set band_channel [expr {$band_edge_room + $hold_room}]
set delay_channel [expr {$delay_edge_room + $hold_room}]
set mixed_channel [expr {$band_edge_room + $delay_edge_room + $hold_room}]

# Put a band pin edge on the M5 tracks
# The pins lie on the macro's side given by side (east for MY, west for R0). The nearest M5
# track outside the pins must lie 14 nm from the edge and clear of the straps, so the edge
# moves by whole tracks, west for step -1 and east for step 1, until it does.
proc band_pin_edge {edge side step} {
  set shift [expr {$side eq "east" ? -$::pin_track_gap : $::pin_track_gap}]
  set track [expr {($edge - $shift - $::m5_track_offset) / $::m5_track_pitch}]
  set track [expr {$step < 0 ? int(floor($track + 1e-6)) : int(ceil($track - 1e-6))}]
  while {[on_strap [expr {$::m5_track_offset + $track * $::m5_track_pitch}]]} {
    incr track $step
  }
  return [expr {$::m5_track_offset + $track * $::m5_track_pitch + $shift}]
}

# Place a band macro with its pins on side, its pin edge at or beyond edge in the direction
# of step, and return its west and east sides
proc place_band_macro {inst side edge step y} {
  set edge [band_pin_edge $edge $side $step]
  if {$side eq "east"} {
    set x [expr {$edge - $::band_width}]
    set orient MY
  } else {
    set x $edge
    set orient R0
  }
  place_memory $inst $x $y $orient
  return [list $x [expr {$x + $::band_width}]]
}

# Two band macros back to back can't abut, since their pin edges take different tracks, and
# a gap under the 18 nm spacing of M1 to M3 between their obstructions breaks the rules (18
# markers, one on each layer at each such gap, in the first route of layout run c1). They
# stand at least one M1 pitch apart.
set back_gap 0.036

# Place a bank row west of east_limit, built from the east: the outer macros face the
# channels and the inner ones the street. The instances go west to east in name order.
# Returns the row's west and east sides.
proc place_bank_row {insts east_limit y} {
  lassign [place_band_macro [lindex $insts 3] east $east_limit -1 $y] outer_east_x east_side
  lassign [place_band_macro [lindex $insts 2] west [expr {$outer_east_x - $::band_width - $::back_gap}] -1 $y] inner_east_x
  lassign [place_band_macro [lindex $insts 1] east [expr {$inner_east_x - $::street_width}] -1 $y] inner_west_x
  lassign [place_band_macro [lindex $insts 0] west [expr {$inner_west_x - $::band_width - $::back_gap}] -1 $y] west_side
  puts [format "bank row at x = %.3f to %.3f um, street %.3f um, y = %.3f um" $west_side $east_side \
    [expr {$inner_east_x - $inner_west_x - $::band_width}] $y]
  return [list $west_side $east_side]
}

# Place two band macros facing a street, west of east_limit, their backs to the channels
proc place_band_pair {insts east_limit y} {
  lassign [place_band_macro [lindex $insts 1] west [expr {$east_limit - $::band_width}] -1 $y] east_x east_side
  lassign [place_band_macro [lindex $insts 0] east [expr {$east_x - $::street_width}] -1 $y] west_side
  puts [format "band pair at x = %.3f to %.3f um, street %.3f um, y = %.3f um" $west_side $east_side \
    [expr {$east_x - $west_side - $::band_width}] $y]
  return [list $west_side $east_side]
}

# Place a delay pair back to back from its west side, its pins facing out
proc place_delay_row {insts left y} {
  place_memory [lindex $insts 0] $left $y R0
  place_memory [lindex $insts 1] [expr {$left + $::delay_width}] $y MY
  return [list $left [expr {$left + 2 * $::delay_width}]]
}

proc bank {index} {
  return [lrange $::band_insts [expr {4 * $index}] [expr {4 * $index + 3}]]
}

set pair_width [expr {2 * $delay_width}]
set delay_north [expr {$core_top - $delay_height}]
set band_north [expr {$core_top - $band_height}]
if {$delay_height + $band_height >= $core_height} {
  error "a delay pair and a bank row do not fit one above the other in a core $core_height um high"
}
if {$core_bottom + $band_height > $keepout_bottom || $band_north < $keepout_top} {
  error "bank 2 does not fit above and below the sensor's margin in a core $core_height um high"
}

# Build the east from the core's east edge: the flow pairs of columns 2 and 3 and banks 1
# and 3, then bank 2 around the sensor, then column 1 west of it. Banks 0 and 2 take the even
# columns' write word and banks 1 and 3 the odd ones', so each word stays on one side, and
# the disparity pair stands in column 1 next to the unpacker.
# Column 3: flow macros 2 and 3 in the south, bank 3 in the north
set column_3_pair [place_delay_row [lrange $delay_insts 4 5] \
  [expr {$core_right - $delay_channel - $pair_width}] $core_bottom]
set column_3_bank [place_bank_row [bank 3] [expr {$core_right - $band_channel}] $band_north]
# Column 2: bank 1 in the south, flow macros 0 and 1 in the north
set column_2_bank [place_bank_row [bank 1] [expr {[lindex $column_3_pair 0] - $mixed_channel}] $core_bottom]
set column_2_pair [place_delay_row [lrange $delay_insts 2 3] \
  [expr {[lindex $column_3_bank 0] - $mixed_channel - $pair_width}] $delay_north]
# Bank 2 around the sensor, east side at the channels that columns 2's blocks face
set sensor_east [expr {min([lindex $column_2_pair 0] - $delay_channel, [lindex $column_2_bank 0] - $band_channel)}]
set sensor_north_pair [place_band_pair [lrange [bank 2] 0 1] $sensor_east $band_north]
set sensor_south_pair [place_band_pair [lrange [bank 2] 2 3] $sensor_east $core_bottom]
# Column 1: the disparity pair in the south under the middle of bank 0 in the north
set column_1_bank [place_bank_row [bank 0] \
  [expr {min([lindex $sensor_north_pair 0], [lindex $sensor_south_pair 0]) - $band_channel}] $band_north]
set column_1_middle [expr {([lindex $column_1_bank 0] + [lindex $column_1_bank 1]) / 2}]
set column_1_pair [place_delay_row [lrange $delay_insts 0 1] [expr {$column_1_middle - $delay_width}] $core_bottom]

# Check the room at every height, from west to east
# Each band of heights lists the blocks that stand in it, with the room each gap needs; the
# core's edges and the sensor bound the row. A gap short of its need stops the floorplan.
# The sensor's 3 um margin takes no cells but all the routing layers, so a channel beside
# the sensor is counted from the sensor's side, and must leave the hold room outside the
# margin as well.
proc gap_check {height blocks} {
  set sum {}
  set short {}
  for {set i 0} {$i + 1 < [llength $blocks]} {incr i} {
    lassign [lindex $blocks $i] left_name left_x need
    lassign [lindex $blocks [expr {$i + 1}]] right_name right_x
    set gap [expr {$right_x - $left_x}]
    lappend sum [format "%s %.2f (needs %.2f)" $right_name $gap $need]
    if {$gap < $need - 1e-6} {
      lappend short "$left_name to $right_name: [format %.3f $gap] um, needs $need"
    }
  }
  puts "room at $height: [join $sum {, }]"
  if {[llength $short] > 0} {
    error "the macros do not fit at $height: [join $short {; }]"
  }
}
set width_sums [list \
  "bank rows of columns 1 and 3 (north)" [list \
    [list "core west edge" $core_left $band_channel] \
    [list "bank 0" [lindex $column_1_bank 0] 0] \
    [list "bank 0 east" [lindex $column_1_bank 1] $band_channel] \
    [list "bank 2 north pair" [lindex $sensor_north_pair 0] 0] \
    [list "bank 2 north pair east" [lindex $sensor_north_pair 1] $delay_channel] \
    [list "flow pair 0-1" [lindex $column_2_pair 0] 0] \
    [list "flow pair 0-1 east" [lindex $column_2_pair 1] $mixed_channel] \
    [list "bank 3" [lindex $column_3_bank 0] 0] \
    [list "bank 3 east" [lindex $column_3_bank 1] $band_channel] \
    [list "core east edge" $core_right 0]] \
  "sensor's margin" [list \
    [list "core west edge" $core_left $delay_channel] \
    [list "disparity pair" [lindex $column_1_pair 0] 0] \
    [list "disparity pair east" [lindex $column_1_pair 1] $delay_channel] \
    [list "sensor" [expr {$keepout_left + $sensor_keepout}] 0] \
    [list "sensor east" [expr {$keepout_right - $sensor_keepout}] $delay_channel] \
    [list "flow pair 0-1" [lindex $column_2_pair 0] 0] \
    [list "flow pair 0-1 east" [lindex $column_2_pair 1] [expr {2 * $delay_edge_room + $hold_room}]] \
    [list "flow pair 2-3" [lindex $column_3_pair 0] 0] \
    [list "flow pair 2-3 east" [lindex $column_3_pair 1] $delay_channel] \
    [list "core east edge" $core_right 0]] \
  "bank rows of column 2 and bank 2 (south)" [list \
    [list "core west edge" $core_left $delay_channel] \
    [list "disparity pair" [lindex $column_1_pair 0] 0] \
    [list "disparity pair east" [lindex $column_1_pair 1] $delay_channel] \
    [list "bank 2 south pair" [lindex $sensor_south_pair 0] 0] \
    [list "bank 2 south pair east" [lindex $sensor_south_pair 1] $band_channel] \
    [list "bank 1" [lindex $column_2_bank 0] 0] \
    [list "bank 1 east" [lindex $column_2_bank 1] $mixed_channel] \
    [list "flow pair 2-3" [lindex $column_3_pair 0] 0] \
    [list "flow pair 2-3 east" [lindex $column_3_pair 1] $delay_channel] \
    [list "core east edge" $core_right 0]]]
foreach {height blocks} $width_sums {
  gap_check $height $blocks
}
foreach {name x} [list "disparity pair" [lindex $column_1_pair 1] "flow pair 0-1" [lindex $column_2_pair 0]] {
  set room [expr {$x < $keepout_left ? $keepout_left - $x : $x - $keepout_right}]
  puts [format "room for cells between the sensor's margin and the %s: %.2f um" $name $room]
  if {$room < $hold_room} {
    error "the $name leaves [format %.3f $room] um beside the sensor's margin, needs $hold_room"
  }
}
