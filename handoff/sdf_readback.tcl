# SDF read-back

set views_dir $::env(VIEWS)
set design $::env(DESIGN)
set corner $::env(CORNER)
set sdf [expr {[info exists ::env(SDF)] ? $::env(SDF) : "$views_dir/${design}_$corner.sdf"}]
set out_dir $::env(READBACK_DIR)
file mkdir $out_dir

# Read the corner's libraries and the netlist view
set in [open $views_dir/work/sdf_$corner.libs]
foreach lib [split [string trim [read $in]] "\n"] {
  read_liberty $lib
}
close $in
read_verilog $views_dir/$design.v
link_design $design

# Annotate the delays
read_sdf $sdf
puts "read back $sdf"

# List every cell arc and check, annotated or not
report_annotated_delay -cell -net > $out_dir/delay_summary.rpt
report_annotated_check > $out_dir/check_summary.rpt
report_annotated_delay -cell -report_annotated -max_lines 100000000 > $out_dir/delay_annotated.rpt
report_annotated_delay -cell -report_unannotated -max_lines 100000000 > $out_dir/delay_unannotated.rpt
report_annotated_check -report_annotated -max_lines 100000000 > $out_dir/check_annotated.rpt
report_annotated_check -report_unannotated -max_lines 100000000 > $out_dir/check_unannotated.rpt
puts "wrote the arc lists to $out_dir"
