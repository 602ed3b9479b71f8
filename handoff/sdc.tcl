# Stand-alone constraints of one mode

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set mode [setting MODE func]
set constraints [project_path [setting MODE_SDC constraints/$mode.sdc]]
set corners {ss tt ff}

# Load every corner with the parasitics
# The port budgets count from the register nearest the mean clock arrival at every corner
# at once, so one file serves all three. Each corner reads the same SPEF, since the kit has
# one RC model.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/final.odb
set_thread_count $thread_count
foreach corner $corners {
  read_spef -corner $corner $views_dir/$design.spef
}

# Resolve the constraints
set ::clock_tree_built 1
read_sdc $constraints
write_sdc $views_dir/${design}_$mode.sdc

# Check that the file stands alone
set in [open $views_dir/${design}_$mode.sdc]
set text [read $in]
close $in
set commands [regsub -all -line {^\s*#.*$} $text {}]
if {[regexp -line {^\s*source\s} $commands]} {
  error "$views_dir/${design}_$mode.sdc still sources a file"
}
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
  if {[string first $word $commands] >= 0} {
    error "$views_dir/${design}_$mode.sdc still holds '$word'"
  }
}
foreach command {create_clock set_input_delay set_output_delay} {
  if {![regexp -line "^$command " $text]} {
    error "$views_dir/${design}_$mode.sdc has no $command"
  }
}
puts "wrote $views_dir/${design}_$mode.sdc, [llength [split $text \n]] lines"
