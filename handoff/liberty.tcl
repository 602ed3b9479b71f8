# Timing model of one corner and mode

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode [setting MODE func]
set corner [setting CORNER ss]
set constraints [project_path [setting MODE_SDC constraints/$mode.sdc]]
set name ${design}_${mode}_$corner

# Load this corner alone
# With several corners loaded, a fast model can take the slow corner's clock-to-output.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set_thread_count $thread_count
read_spef $views_dir/$design.spef

# Read the constraints without the port driver
# The top puts its own driver on each port, so no arc may carry the delay of this one.
copy_sdc_without $constraints $work_dir/$name.sdc {set_driving_cell}
set ::clock_tree_built 1
read_sdc $work_dir/$name.sdc

# Write the model
write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib
puts "wrote $views_dir/$name.lib"
