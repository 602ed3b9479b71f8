# Capture endpoints near the clock period

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode capture
set corner ss
set constraints [project_path [setting MODE_SDC constraints/$mode.sdc]]
set view_sdc $views_dir/${design}_$mode.sdc
set list_path $views_dir/${design}_${mode}_endpoints.tsv
set window_share 0.2
set scan_pins {SI SE}
set classes {two-pulse memory-sequential none}

# Load the slow corner with the capture constraints
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set_thread_count $thread_count
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
read_sdc $constraints

# Set each clock's window
set windows {}
set widest 0
foreach clock [all_clocks] {
  set window [expr {$window_share * [get_property $clock period]}]
  dict set windows [get_name $clock] $window
  set widest [expr {max($widest, $window)}]
}
puts "windows: [join [lmap {name window} $windows {format "%s %.1f ps" $name $window}] {, }]"

# Tell a scan flop by its scan pins
proc is_scan_flop {ref_name} {
  global scan_flop_masters scan_pins
  if {![info exists scan_flop_masters($ref_name)]} {
    set scan_flop_masters($ref_name) 1
    foreach pin $scan_pins {
      if {[llength [get_lib_pins -quiet */$ref_name/$pin]] == 0} {
        set scan_flop_masters($ref_name) 0
      }
    }
  }
  return $scan_flop_masters($ref_name)
}

# Sort the startpoints by kind and clock
# Two-pulse patterns launch from the scan flops, and from the budgeted inputs, whose
# neighbours in the SoC are functional flops.
set macro_masters [list $band_master $delay_master]
set start_sets {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -cells -clock $clock] {
    set ref_name [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} {
      continue
    } elseif {$ref_name in $macro_masters} {
      set kind macro
    } elseif {$ref_name eq $sensor_master} {
      set kind sensor
    } elseif {[is_scan_flop $ref_name]} {
      set kind launch
    } else {
      set kind unscanned
    }
    dict lappend start_sets [list $kind $clock_name] $cell
  }
}
dict for {port entry} [budgeted_ports $view_sdc] {
  lassign $entry direction clock_name
  if {$direction eq "input"} {
    dict lappend start_sets [list launch $clock_name] [get_ports $port]
  }
}
dict for {key objects} $start_sets {
  puts "startpoints: [llength $objects] $key"
}

# Name the kind of an endpoint
proc endpoint_kind {pin} {
  global macro_masters sensor_master scan_pins
  if {[get_property $pin is_port]} {
    return port
  }
  set ref_name [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref_name in $macro_masters} {
    return macro
  } elseif {$ref_name eq $sensor_master} {
    return sensor
  } elseif {[is_scan_flop $ref_name]} {
    return [expr {[get_property $pin name] in $scan_pins ? "scan_pin" : "flop"}]
  } elseif {[get_property [get_cells -of_objects $pin] is_sequential] &&
            ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    return unscanned
  } elseif {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
    # A clock gate's enable decides whether its registers take the second pulse, so a
    # two-pulse pattern observes it through them.
    return gate
  }
  error "endpoint [get_full_name $pin] of $ref_name has no class rule"
}

# Classify one path
# The sensor is analog and asynchronous, and a pattern pulses one clock only, so paths at
# the sensor or between the clocks are reached by no scan pattern. Neither are flops off
# the chains, which no pattern loads or unloads, nor scan pins, which capture nothing with
# scan_en at 0. The macros' read data is unknown at capture and no flop observes their
# inputs, so their paths need memory-sequential patterns.
proc path_class {start_kind start_clock end_kind end_clock} {
  if {$start_kind eq "sensor" || $end_kind eq "sensor" || $start_clock ne $end_clock} {
    return none
  }
  if {$start_kind eq "unscanned" || $end_kind in {unscanned scan_pin}} {
    return none
  }
  if {$start_kind eq "macro" || $end_kind eq "macro"} {
    return memory-sequential
  }
  return two-pulse
}

# Find the worst path of each endpoint
set start_time [clock milliseconds]
set endpoints {}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $widest]
foreach path $paths {
  set end_clock [get_property $path endpoint_clock]
  if {$end_clock eq ""} {
    continue
  }
  set end_clock [get_name $end_clock]
  set slack [get_property $path slack]
  if {$slack >= [dict get $windows $end_clock]} {
    continue
  }
  set pin [get_property $path endpoint]
  dict set endpoints [get_full_name $pin] [dict create clock $end_clock slack $slack \
    start [get_full_name [get_property $path startpoint]] kind [endpoint_kind $pin] classes {}]
}
puts "worst paths: [llength $paths] endpoints, [dict size $endpoints] inside their window"
if {[dict size $endpoints] == 0} {
  error "no capture endpoint lies inside its window"
}

# Find each startpoint set's worst path to every endpoint
dict for {key objects} $start_sets {
  lassign $key start_kind start_clock
  set paths [find_timing_paths -from $objects -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $widest]
  set inside 0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $name]} {
      continue
    }
    set entry [dict get $endpoints $name]
    if {$slack >= [dict get $windows [dict get $entry clock]]} {
      continue
    }
    set class [path_class $start_kind $start_clock [dict get $entry kind] [dict get $entry clock]]
    dict set endpoints $name classes [linsert [dict get $entry classes] end [list $class $slack]]
    incr inside
  }
  puts "from $key: [llength $paths] endpoints, $inside inside their window,\
    worst slack [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]"
}
puts "queries took [expr {[clock milliseconds] - $start_time}] ms"

# Give each endpoint the best class among its paths in the window
# The worst path must be one of the class paths, so that no kind of startpoint is missed.
set counts {}
foreach class $classes {
  dict set counts $class 0
}
set rows {}
dict for {name entry} $endpoints {
  set found [dict get $entry classes]
  set slacks [lmap item $found {lindex $item 1}]
  if {[llength $found] == 0 || abs([tcl::mathfunc::min {*}$slacks] - [dict get $entry slack]) > 1e-3} {
    error "the worst path of $name starts at [dict get $entry start], which no startpoint set holds"
  }
  set found_classes [lmap item $found {lindex $item 0}]
  foreach class $classes {
    if {$class in $found_classes} {
      break
    }
  }
  dict incr counts $class
  lappend rows [list $name [dict get $entry clock] [dict get $entry slack] [dict get $entry start] $class]
}

# Write the list, worst first
set summary [join [lmap class $classes {format "%s %d" $class [dict get $counts $class]}] {, }]
set out [open $list_path w]
puts $out "# $design capture-mode endpoints at $corner whose worst setup path leaves less than\
  [expr {round(100 * $window_share)}]% of the clock period"
puts $out "# written by handoff/endpoints.tcl from [setting BUILD build/sfc]/final.odb,\
  the view SPEF and [setting MODE_SDC constraints/$mode.sdc]"
puts $out "# [parasitics_note]"
puts $out "# windows: [join [lmap {name window} $windows {format "%s %.1f ps" $name $window}] {, }]"
puts $out "# endpoints: $summary"
puts $out "endpoint\tclock\tslack_ps\tstartpoint\tclass"
foreach row [lsort -real -index 2 $rows] {
  lassign $row name clock_name slack start class
  puts $out [format "%s\t%s\t%.2f\t%s\t%s" $name $clock_name $slack $start $class]
}
close $out
puts "wrote [llength $rows] endpoints to $list_path: $summary"
