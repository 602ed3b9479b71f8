# Capture paths slowed by constants

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/corners.tcl

set run_dir [project_path [setting SIGNOFF_RUN build/signoff/sfc_capture]]
set layout [setting CHECK_DEF $build_dir/final.def]
set path_list [setting PATH_LIST ""]
if {$path_list eq ""} {
  puts "FAIL no PATH_LIST given"
  exit 1
}
set mode capture
set corner [setting CORNER slow]
set failures 0

# Load the layout with the sign-off's parasitics of this corner
set spef [dict get {slow SS fast FF} $corner]
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_layout_views
read_def $layout
read_spef $run_dir/parasitics/$spef.spef
set ::clock_tree_built 1
read_sdc [project_path constraints/$mode.sdc]

# List the inputs held constant on the cells of a path
# Only inputs off the path count, since they can only change which arcs of a cell are timed.
proc held_inputs {path_end} {
  set on_path {}
  foreach point [get_property $path_end points] {
    lappend on_path [get_full_name [get_property $point pin]]
  }
  set held {}
  foreach name $on_path {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      set other_name [get_full_name $other]
      if {$other_name ni $on_path && [sta::pin_sim_logic_value $other] in {0 1}} {
        lappend held $other_name
      }
    }
  }
  return $held
}

# Check each endpoint's reference path in this mode
set checked 0
set held_by {}
set in [open $path_list]
while {[gets $in line] >= 0} {
  lassign [split $line \t] side check endpoint startpoint
  set from [get_pins -quiet $startpoint]
  if {$from eq ""} {
    set from [get_ports -quiet $startpoint]
  }
  set to [get_pins -quiet $endpoint]
  if {$to eq ""} {
    set to [get_ports -quiet $endpoint]
  }
  if {$from eq "" || $to eq ""} {
    puts "FAIL $check $endpoint: no pin or port $startpoint or $endpoint"
    incr failures
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $check $endpoint: no path from $startpoint in $mode"
    incr failures
    continue
  }
  dict set held_by "$check $endpoint from $startpoint" [held_inputs [lindex $paths 0]]
  incr checked
}
close $in

# Return the test controls and resets to their functional values
# An input that is constant in this mode but not in function is the cause of the change.
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports {rst_n sensor_rst_n}]
dict for {path pins} $held_by {
  set cause ""
  foreach pin $pins {
    if {[sta::pin_sim_logic_value [get_pins $pin]] ni {0 1}} {
      set cause $pin
      break
    }
  }
  if {$cause eq ""} {
    puts "FAIL $path: no input on the path is held by this mode alone"
    incr failures
  } else {
    puts "held $path: $cause"
  }
}

if {$checked == 0 && $failures == 0} {
  puts "FAIL no path in $path_list"
  incr failures
}
puts "capture paths, $mode $spef: $checked checked, $failures failed"
exit [expr {$failures > 0}]
