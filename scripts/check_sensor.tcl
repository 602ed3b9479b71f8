# Sensor interface and supply check

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/corners.tcl
package require json

set run_dir [project_path [setting SIGNOFF_RUN build/signoff/sfc]]
set layout [setting CHECK_DEF $build_dir/final.def]
set mode [setting MODE func]
set corner [setting CORNER slow]
set failures 0

proc result {verdict name detail} {
  puts [format "%-5s %s: %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Read the drop at the sensor's supply pins from the sign-off's static analysis
# The nominal supply follows from the sign-off's own pair of drop figures.
if {$mode eq "func" && $corner eq "slow"} {
  set figures [dict get [json::json2dict [read [open $run_dir/report.json]]] figures]
  set nominal [expr {[dict get $figures ir_drop_mv] / ([dict get $figures ir_drop_pct] / 100.0) / 1000.0}]
  foreach net {VDD VSS} {
    set found 0
    set csv [open $run_dir/ir/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      if {$inst ne "u_sensor"} {
        continue
      }
      set found 1
      set drop [expr {$net eq "VDD" ? $nominal - $volts : $volts}]
      set percent [expr {100.0 * $drop / $nominal}]
      set detail [format "%.2f mV at %s/%s, %.3f%% of %.3f V" [expr {1000 * $drop}] $inst $terminal $percent $nominal]
      result [expr {$percent <= 1.0 ? "PASS" : "FAIL"}] "sensor $net drop" $detail
    }
    close $csv
    if {!$found} {
      result FAIL "sensor $net drop" "no voltage for u_sensor/$net in $run_dir/ir/$net.voltage.csv"
    }
  }
}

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

# Time the paths into start and out of code and done
set checks [list \
  start max [get_pins u_sensor/start] to \
  start min [get_pins u_sensor/start] to \
  code max [get_pins {u_sensor/code[*] u_sensor/done}] through \
  code min [get_pins {u_sensor/code[*] u_sensor/done}] through]
foreach {name side pins direction} $checks {
  set paths [find_timing_paths -$direction $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    result FAIL "sensor $name $side, $mode $spef" "no timed path"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "sensor $name $side, $mode $spef" [format "%.1f ps" $slack]
}

puts "sensor check, $mode $spef: $failures failed"
exit [expr {$failures > 0}]
