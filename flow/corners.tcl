# Slow and fast corners for the clock tree, routing and repair

set fast_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
# The SRAMs have one view, which serves both corners under the wider derate
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  [project_path [setting SENSOR_FAST_LIB views/thermal_sensor_ff.lib]]

proc load_stage_corners {stage} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage.odb
  read_constraints
  set_dont_use $::dont_use_cells
  set_parasitics
  set_layers
  set_thread_count $::thread_count
}

proc report_corners {name} {
  set report $::report_dir/${name}_timing.rpt
  puts "$name timing:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
  report_design_area >> $report
}
