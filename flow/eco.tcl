# ECO of sfc

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/repair_fill.tcl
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
set before [count_misses before]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Repair what is left, then route the changes
if {[misses_left $before] == 0} {
  puts "eco: nothing to repair"
} else {
  remove_fillers
}
set round [repair_rounds $before $rules]
puts "eco: $round rounds, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# Fill the rows
fill_rows
check_placement
save_stage eco
