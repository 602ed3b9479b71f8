# Placement of sfc

source [file join [file dirname [info script]] setup.tcl]

# Load the floorplan
load_stage floorplan
file mkdir $report_dir

# Spread the cells once to place the pins and stitch the chains
global_placement -skip_io -density $place_density
place_block_pins
source $flow_dir/scan_stitch.tcl

# Place for timing with the clock gates and chains in
global_placement -timing_driven -routability_driven -density $place_density

# Move the scan enable buffers back to the centre of their loads
# The tree is built on the first placement, and the timing-driven one moves the flops away
# from it. Leaves move first, so that each level above follows the leaves' new places.
set block [ord::get_db_block]
foreach level {0 1 2 3 4} {
  foreach inst [$block getInsts] {
    if {![string match "scan_en_${level}_*_buffer" [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads > 0} {
      $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    }
  }
}
save_stage global

# Give each constant input its own tie cell
# Without this the band macros' write masks, which the RTL ties high, hang 1,024 pins on one
# tie net across the block.
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# Add the spare cells, where the layout asks for them
source $flow_dir/spares.tcl

# Buffer every port, then repair slew, capacitance and fanout, then setup with ideal clocks
buffer_ports -inputs -outputs

# Keep the port buffers
# Setup repair took the buffer off s_axis_tuser[1] and hung its logic on the port (layout
# run x4), which sign-off fails. The net between each port and its buffer is kept as it is.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
puts "timing before repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup

# Legalise
detailed_placement
optimize_mirroring
check_placement

# Check the supplies
# Stop when a supply pin is off its net or a grid falls apart, so that the flow never goes on
# with an unconnected supply.
global_connect
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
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
if {[llength $loose] > 0} {
  error "[llength $loose] supply pins are not on their supply, first [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}
save_stage placed

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/placed_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_design_area >> $timing_report
puts "timing at placement:"
report_worst_slack -max -digits 1
report_tns -digits 1

# Estimate congestion by global routing
global_route -allow_congestion -congestion_report_file $report_dir/placed_congestion.rpt
