# Static IR drop estimate

source [file join [file dirname [info script]] setup.tcl]

# Load a placed stage
set stage [setting STAGE placed]
load_stage $stage
estimate_parasitics -placement

# Price the macros at the power of the limits
set limits [open $project_dir/signoff/$design.limits.toml]
set macro_power {}
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts * 1e-3}]
  }
}
close $limits
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# Toggle every input at a fifth of the clock rate
# Without the workload's activity this stands in for the logic's power, so the result is an
# estimate and not the sign-off figure.
set_power_activity -input -activity [setting INPUT_ACTIVITY 0.2]

# Feed each supply over its top straps and report the worst drop and the drop at the sensor
set supply [setting SUPPLY_VOLTS 0.63]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $report_dir/${stage}_ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set worst 0.0
  set sensor_worst 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[[[[ord::get_db_block] findInst $inst] getMaster] getName] eq $sensor_master} {
      set sensor_worst [expr {max($sensor_worst, $drop)}]
    }
  }
  close $file
  puts [format "IR estimate %s: worst %.2f%%, at the sensor %.2f%% of %.2f V" \
    $net [expr {100 * $worst / $supply}] [expr {100 * $sensor_worst / $supply}] $supply]
}
