# Slack on the views' parasitics

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode [setting MODE func]
set corner [setting CORNER ff]
set constraints [project_path [setting MODE_SDC constraints/$mode.sdc]]
set spef $views_dir/$design.spef

# Load one corner with the hand-off SPEF
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set_thread_count $thread_count
if {![file exists $spef]} {
  error "$spef is missing, so the views are not built"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints

# Report the worst setup and hold slack
# Both come from the whole graph, so an endpoint left untimed would show as a missing figure.
foreach {kind delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "no $kind slack in $mode at $corner"
  }
  puts [format "view slack: %s %s %s %.2f ps" $mode $corner $kind [expr {$slack * 1e12}]]
}
