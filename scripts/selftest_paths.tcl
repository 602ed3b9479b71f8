# Worst paths of the self-test

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# Load a stage with its parasitics
set stage [setting STAGE placed]
load_stage $stage
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  set rules $platform_dir/rcx_patterns.rules
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}
set ::clock_tree_built [expr {$stage ne "placed"}]

# Report the worst path of the block, into the self-test and out of it
set into [get_pins -quiet u_mbist.*/D]
set from [get_pins -quiet u_mbist.*/CLK]
set guard [get_pins -quiet u_band.*/wen_in]
if {[llength $into] == 0 || [llength $from] == 0} {
  error "no register of u_mbist in the $stage layout"
}
if {[llength $guard] != 16} {
  error "[llength $guard] band macro write enables in the $stage layout, not 16"
}
foreach {name options} [list block {} into [list -to $into] from [list -from $from] wen [list -to $guard]] {
  set path [lindex [find_timing_paths -path_delay max {*}$options -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path $name the self-test in the $stage layout"
  }
  puts [format "selftest paths: %s, %-6s slack %7.1f ps, from %s to %s" $stage $name \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from $from -digits 1 -fields {fanout}
