# ECO of sfc

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $project_dir/tools/routed_repair.tcl

# Load the routed design at both corners
load_stage_corners routed
set ::clock_tree_built 1
read_constraints
file mkdir $report_dir

# Extract the routed wires with the kit's rules
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules

# Count the misses that sign-off judges
# The constraints are the sign-off's, with scan_en free so that its tree's slew shows, and
# without the SRAM hold margin, which only repair adds.
proc count_misses {name} {
  set report $::report_dir/eco_$name.rpt
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
  set ::worst_hold $hold
  set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, failing ends %d setup and %d hold,\
    limits broken %d slew, %d capacitance, %d fanout" $name \
    $setup $hold [dict get $misses setup] [dict get $misses hold] \
    [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
  return $misses
}

set before [count_misses before]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair what is left, then route the changes
# The port budgets follow the mean clock arrival, which the repair moves a little, so the
# constraints are read again after each round and the misses counted anew.
proc misses_left {misses} {
  set left 0
  dict for {kind count} $misses {
    incr left $count
  }
  if {$::worst_hold < $::eco_hold_margin} {
    incr left
  }
  return $left
}

set misses $before
set round 0
if {[misses_left $misses] == 0} {
  puts "eco: nothing to repair"
} else {
  remove_fillers
}
while {[misses_left $misses] > 0 && $round < 3} {
  incr round
  set_sram_hold_margin
  unset_dont_use $delay_cells
  repair_routed $rules $eco_hold_margin M2 $top_signal_layer $report_dir/eco_drc.rpt
  set_dont_use $delay_cells
  read_constraints
  extract_parasitics -for_timing -ext_model_file $rules
  set misses [count_misses after_$round]
}
puts "eco: $round rounds, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# Fill the rows
set filler_masters {}
foreach vt {L SL R} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_${vt}
  }
}
filler_placement $filler_masters
global_connect
check_placement
save_stage eco
