# Repair and fill of a routed layout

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

# Add up the misses, with hold under the ECO's aim as one more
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

# Repair what is left on the extracted wires, in at most three rounds
# The port budgets follow the mean clock arrival, which the repair moves a little, so the
# constraints are read again after each round and the misses counted anew.
proc repair_rounds {misses rules} {
  set round 0
  while {[misses_left $misses] > 0 && $round < 3} {
    incr round
    set_sram_hold_margin
    unset_dont_use $::delay_cells
    repair_routed $rules $::eco_hold_margin M2 $::top_signal_layer $::report_dir/eco_drc.rpt
    set_dont_use $::delay_cells
    read_constraints
    extract_parasitics -for_timing -ext_model_file $rules
    set misses [count_misses after_$round]
  }
  return $round
}

# Fill the rows
proc fill_rows {} {
  set filler_masters {}
  foreach vt {L SL R} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend filler_masters ${size}_ASAP7_75t_${vt}
    }
  }
  filler_placement $filler_masters
  global_connect
}
