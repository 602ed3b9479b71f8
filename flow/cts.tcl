# Clock tree of sfc

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl

# Load the placed design at both corners
load_stage_corners placed
file mkdir $report_dir

# Build the trees of clk and sensor_clk
# The trunk is estimated and routed on M5 and above, so the buffers may sit far apart.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# Hold repair keeps a margin because the fast view of the SRAMs is their typical one.
repair_timing -hold -hold_margin 15 -allow_setup_violations

# Legalise the new cells
detailed_placement
check_placement
save_stage cts

# Report both corners
estimate_parasitics -placement
report_corners cts
