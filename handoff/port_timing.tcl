# Port timing of the routed netlist

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode [setting MODE func]
set corner [setting CORNER ss]
set name ports_${mode}_$corner
set view_sdc $views_dir/${design}_$mode.sdc

# Load the netlist view at this corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.spef

# Find the clock of each budgeted port
set port_clocks [budgeted_ports $view_sdc]

# Read the view constraints without budgets, drivers and margins
# Each port then counts from its clock's edge at the clock port with no slew, as the
# model's arcs do.
copy_sdc_without $view_sdc $work_dir/$name.sdc \
  {set_input_delay set_output_delay set_driving_cell set_input_transition set_clock_uncertainty}
read_sdc $work_dir/$name.sdc
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  set_${direction}_delay 0 -clock $clock [get_ports $port]
}

# Time each port
# A setup or hold figure is the margin that the port needs at its clock port, and a
# clock-to-output figure the arrival at the port.
set out [open $work_dir/$name.tsv w]
puts $out "port\tkind\tclock\tedge\tvalue"
set lines 0
dict for {port entry} $port_clocks {
  lassign $entry direction clock
  foreach edge {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
      }
      set worst {}
      foreach path $paths {
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        if {$direction eq "input"} {
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock eq ""} {
            continue
          }
          set clock_name [get_name $end_clock]
          if {$side eq "max"} {
            set kind setup
            set value [expr {$arrival - $required + [get_property $end_clock period]}]
          } else {
            set kind hold
            set value [expr {$required - $arrival}]
          }
          set worse [expr {![dict exists $worst $clock_name] || $value > [dict get $worst $clock_name]}]
        } else {
          set clock_name [get_name [get_property $path startpoint_clock]]
          set kind [expr {$side eq "max" ? "late" : "early"}]
          set value $arrival
          set worse [expr {![dict exists $worst $clock_name] ||
            ($side eq "max" ? $value > [dict get $worst $clock_name] : $value < [dict get $worst $clock_name])}]
        }
        if {$worse} {
          dict set worst $clock_name $value
        }
      }
      dict for {clock_name value} $worst {
        puts $out [format "%s\t%s\t%s\t%s\t%.3f" $port $kind $clock_name $edge $value]
        incr lines
      }
    }
  }
}
close $out
puts "wrote $lines figures for [dict size $port_clocks] ports to $work_dir/$name.tsv"
