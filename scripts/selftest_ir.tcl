# Static IR drop of the self-test's steps

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set stage [setting STAGE final]
set schedule_path [project_path [setting SCHEDULE_TSV build/selftest_schedule.tsv]]
set signoff_dir [project_path [setting SIGNOFF_RUN build/signoff/[file tail $build_dir]]]
set limits_path [project_path [setting LIMITS signoff/$design.limits.toml]]
set supply [setting SUPPLY_VOLTS 0.7]
set rail_limit [setting RAIL_LIMIT_PCT 3.0]
set sensor_limit [setting SENSOR_LIMIT_PCT 1.0]
set agreement [setting AGREEMENT_PCT 0.1]
set out_dir [project_path [setting IR_OUT $build_dir/selftest_ir]]
file mkdir $out_dir
foreach path [list $schedule_path $limits_path $signoff_dir/power/instances.tsv $signoff_dir/ir/VDD.voltage.csv \
    $signoff_dir/ir/VSS.voltage.csv] {
  if {![file readable $path]} {
    error "$path does not exist"
  }
}

# Load the layout from its DEF
read_layout_views
read_def $build_dir/$stage.def
set_thread_count $thread_count

# Set the grid's resistance per square, and per cut for the vias
# The solver takes these from the technology, which the platform's LEF leaves without. They
# are set here, and set_parasitics is left out, because with the platform's values per
# micron loaded the solver read 33% on VDD. M1 to M7 take those values at their minimum
# width, and M8 and M9 take M7's, as the sign-off does. Their own extraction values (0.336
# and 0.356) read 0.05 points below the sign-off on the workload.
foreach {layer ohms} [setting GRID_OHMS {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 \
    M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Read the schedule's power map, a line for each step and macro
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
  if {![dict exists $instances $inst_name]} {
    error "$name: macro $inst_name is not in the layout"
  }
  dict set steps $name $inst_name $milliwatts
}
close $in
if {[dict size $steps] == 0} {
  error "$schedule_path holds no step"
}

# Read the fixed macro power of the limits
set fixed_mw {}
set in [open $limits_path]
foreach line [split [read $in] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set fixed_mw $master $milliwatts
  }
}
close $in
if {[dict size $fixed_mw] == 0} {
  error "$limits_path gives no macro power"
}

# Add the workload, every macro at its fixed power, where the map has none
if {![dict exists $steps workload]} {
  set steps [dict merge [dict create workload {}] $steps]
}

# Price every instance at the workload's power
# The check takes each instance's power from the sign-off's power table of this layout,
# which is priced at the workload's simulated activity. A toggle rate at the inputs put
# 87 mW on the logic instead of 19 mW, most of it in the adders (run d2).
set workload_w {}
set in [open $signoff_dir/power/instances.tsv]
gets $in
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$signoff_dir/power/instances.tsv: can't read '$line'"
  }
  dict set workload_w [lindex $fields 0] [lindex $fields 5]
}
close $in
set macros {}
set sensors {}
set logic_w 0.0
set priced 0
dict for {name inst} $instances {
  if {![dict exists $workload_w $name]} {
    error "$name is not in $signoff_dir/power/instances.tsv, which is of another layout"
  }
  set watts [dict get $workload_w $name]
  set master [[$inst getMaster] getName]
  if {$master eq $sensor_master} {
    lappend sensors $name
  }
  if {[dict exists $fixed_mw $master]} {
    dict set macros $name [list [$inst getName] $master $watts]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set logic_w [expr {$logic_w + $watts}]
  }
  incr priced
}
if {$priced != [dict size $workload_w]} {
  error "the layout has $priced instances and $signoff_dir/power/instances.tsv [dict size $workload_w]"
}
puts [format "selftest ir: %d instances at the workload's power, %.2f mW outside the macros" $priced [expr {1e3 * $logic_w}]]

# Feed each rail at its M9 pin shapes, as the sign-off does
# The M8 pin shapes lie under them and are no sources. Each shape becomes a row of sources
# 2 um apart along its length.
set feed_layers [setting FEED_LAYERS M9]
proc source_file {net volts} {
  set path $::out_dir/${net}_sources.csv
  set out [open $path w]
  set dbu [$::block getDbUnitsPerMicron]
  set top [$::block findNet $net]
  set count 0
  foreach bterm [$top getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $::feed_layers} {
          continue
        }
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
    error "$net has no pin shapes on $::feed_layers to feed it"
  }
  return $path
}

# Read the worst drop of a voltage file, and the worst at the sensor's pins
proc worst_drops {path volts} {
  set worst 0.0
  set sensor_worst -1.0
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[string map {\\ {}} $inst_name] in $::sensors} {
      set sensor_worst [expr {max($sensor_worst, $drop)}]
    }
  }
  close $file
  if {$sensor_worst < 0} {
    error "no voltage at the sensor's pins in $path"
  }
  return [list [expr {100 * $worst / $::supply}] [expr {100 * $sensor_worst / $::supply}]]
}

set wanted [setting STEPS all]
set report [open $out_dir/steps.tsv w]
puts $report "step\tmacros_mw\tvdd_pct\tvss_pct\tsensor_vdd_pct\tsensor_vss_pct\tverdict"
set failed 0
set figures {}
dict for {name step_mw} $steps {
  if {$wanted ne "all" && $name ni $wanted && $name ne "workload"} {
    continue
  }

  # Price each macro for the step
  # The sign-off adds each macro's fixed power to its power at the workload's activity.
  # The step's power takes the place of that fixed power, and a macro that the map leaves
  # out, such as the sensor, keeps it.
  foreach inst_name [dict keys $step_mw] {
    if {![dict exists $macros $inst_name]} {
      error "$name: $inst_name is no macro with a fixed power in $limits_path"
    }
  }
  set total 0.0
  dict for {inst_name entry} $macros {
    lassign $entry db_name master watts
    set milliwatts [expr {[dict exists $step_mw $inst_name] ? [dict get $step_mw $inst_name] : [dict get $fixed_mw $master]}]
    set_pdnsim_inst_power -inst $db_name -power [expr {$watts + $milliwatts * 1e-3}]
    set total [expr {$total + $milliwatts}]
  }

  # Solve each rail
  set drops {}
  foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages $out_dir/[string map {" " _} $name]_$net.csv
    analyze_power_grid -net $net -vsrc [source_file $net $volts] -voltage_file $voltages
    lappend drops {*}[worst_drops $voltages $volts]
  }
  lassign $drops vdd sensor_vdd vss sensor_vss
  dict set figures $name [list $vdd $vss $sensor_vdd $sensor_vss]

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

# Compare the workload with the sign-off's own drop on this layout
# A step's figure means nothing if the workload disagrees, so a difference over the
# agreement limit fails the check as a step over its limit does.
set signoff {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  lappend signoff {*}[worst_drops $signoff_dir/ir/$net.voltage.csv $volts]
}
lassign $signoff signoff_vdd signoff_sensor_vdd signoff_vss signoff_sensor_vss
lassign [dict get $figures workload] vdd vss sensor_vdd sensor_vss
set apart [expr {max(abs($vdd - $signoff_vdd), abs($vss - $signoff_vss), \
  abs($sensor_vdd - $signoff_sensor_vdd), abs($sensor_vss - $signoff_sensor_vss))}]
set verdict [expr {$apart <= $agreement ? "PASS" : "FAIL"}]
puts [format "selftest ir: workload  sign-off VDD %.2f%%, VSS %.2f%%, at the sensor %.2f%% and %.2f%%, %.3f points apart at most: %s" \
  $signoff_vdd $signoff_vss $signoff_sensor_vdd $signoff_sensor_vss $apart $verdict]
if {$verdict eq "FAIL"} {
  puts "selftest ir: FAIL, the workload is more than $agreement points from the sign-off in $signoff_dir"
  exit 1
}

if {$failed > 0} {
  puts "selftest ir: FAIL, $failed steps over $rail_limit% on a rail or $sensor_limit% at the sensor"
  exit 1
}
puts "selftest ir: PASS, every step within $rail_limit% on each rail and $sensor_limit% at the sensor"
