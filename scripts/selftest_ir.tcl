# Static IR drop of the self-test's steps

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set stage [setting STAGE final]
set schedule_path [project_path [setting SCHEDULE_TSV build/selftest_schedule.tsv]]
set supply [setting SUPPLY_VOLTS 0.7]
set rail_limit [setting RAIL_LIMIT_PCT 3.0]
set sensor_limit [setting SENSOR_LIMIT_PCT 1.0]
set out_dir [project_path [setting IR_OUT $build_dir/selftest_ir]]
file mkdir $out_dir

# Load the layout and the schedule's power map, a line for each step and macro
load_stage $stage
estimate_parasitics -placement
set block [ord::get_db_block]
set steps {}
set in [open $schedule_path]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    error "$schedule_path: can't read '$line'"
  }
  lassign $fields name inst_name milliwatts
  if {![dict exists $steps $name]} {
    dict set steps $name {}
  }
  dict set steps $name $inst_name $milliwatts
}
close $in
if {[dict size $steps] == 0} {
  error "$schedule_path holds no step"
}

# Price the logic at the workload's activity
# Every input toggles at the given fraction of the clock rate, which the calibration step
# below sets against the sign-off's drop of the workload. The logic keeps this power in
# every step, although the datapath idles during a run.
set_power_activity -input -activity [setting INPUT_ACTIVITY 0.2]

set wanted [setting STEPS all]

# Feed each rail at its pin shapes, as the SoC grid does
# Each pin shape becomes a row of sources 2 um apart along its length.
proc source_file {net volts} {
  set path $::out_dir/${net}_sources.csv
  set out [open $path w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
        set size [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
        for {set along 1.0} {$along < $length} {set along [expr {$along + 2.0}]} {
          set x [expr {$vertical ? ($x0 + $x1) / 2 : $x0 + $along}]
          set y [expr {$vertical ? $y0 + $along : ($y0 + $y1) / 2}]
          puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $out
  if {$count == 0} {
    error "$net has no pin shapes to feed it"
  }
  return $path
}

set report [open $out_dir/steps.tsv w]
puts $report "step\tmacros_mw\tvdd_pct\tvss_pct\tsensor_vdd_pct\tsensor_vss_pct\tverdict"
set failed 0
dict for {name macro_mw} $steps {
  if {$wanted ne "all" && $name ni $wanted} {
    continue
  }

  # Set each macro's power for the step
  set total 0.0
  dict for {inst_name milliwatts} $macro_mw {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$name: macro $inst_name is not in the layout"
    }
    set_pdnsim_inst_power -inst $inst_name -power [expr {$milliwatts * 1e-3}]
    set total [expr {$total + $milliwatts}]
  }

  # Solve each rail and read the worst drop, and the drop at the sensor's pins
  set figures {}
  foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages $out_dir/[string map {" " _} $name]_$net.csv
    analyze_power_grid -net $net -vsrc [source_file $net $volts] -voltage_file $voltages
    set worst 0.0
    set sensor_worst -1.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst_name pin layer x y voltage
      set drop [expr {abs($voltage - $volts)}]
      set worst [expr {max($worst, $drop)}]
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] eq $sensor_master} {
        set sensor_worst [expr {max($sensor_worst, $drop)}]
      }
    }
    close $file
    if {$sensor_worst < 0} {
      error "$name: no voltage at the sensor's pins in $voltages"
    }
    lappend figures [expr {100 * $worst / $supply}] [expr {100 * $sensor_worst / $supply}]
  }
  lassign $figures vdd sensor_vdd vss sensor_vss

  # Judge the step against the rail and sensor limits
  set verdict PASS
  if {max($vdd, $vss) > $rail_limit || max($sensor_vdd, $sensor_vss) > $sensor_limit} {
    set verdict FAIL
    incr failed
  }
  puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name $total $vdd $vss $sensor_vdd $sensor_vss $verdict]
  puts [format "selftest ir: %-9s macros %6.2f mW, VDD %.2f%%, VSS %.2f%%, at the sensor %.2f%% and %.2f%%: %s" \
    $name $total $vdd $vss $sensor_vdd $sensor_vss $verdict]
}
close $report
if {$failed > 0} {
  puts "selftest ir: FAIL, $failed steps over $rail_limit% on a rail or $sensor_limit% at the sensor"
  exit 1
}
puts "selftest ir: PASS, every step within $rail_limit% on each rail and $sensor_limit% at the sensor"
