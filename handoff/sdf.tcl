# Delays of one corner

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner [setting CORNER ss]
set constraints [project_path [setting MODE_SDC constraints/func.sdc]]
set name ${design}_$corner

# Load this corner alone
# With several corners loaded, the fast file can take the slow corner's delays.
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
set_thread_count $thread_count
read_spef $views_dir/$design.spef

# List the libraries for the check
set out [open $work_dir/sdf_$corner.libs w]
puts $out [join $libs \n]
close $out

# Read the constraints without case analysis
# The file serves simulation in every mode, so no arc may be left out because a mode holds
# its input constant. The constraints give only the propagated clocks and the port drivers
# and loads, which are the same in every mode.
copy_sdc_without $constraints $work_dir/sdf_$corner.sdc {set_case_analysis}
set ::clock_tree_built 1
read_sdc $work_dir/sdf_$corner.sdc

# Write the delays
# Set and clear arcs of the flops are left out of timing by default, and would be written
# as 0 without this. The divider is /, since OpenSTA's read_sdf misses the flat names
# whose escaped dots a . divider leaves (9,192 cells in release 1.2). The views of releases
# 1.2 and 1.3 are rebuilt with the . of their release, to keep their checksums.
set sta_preset_clear_arcs_enabled 1
set divider [setting SDF_DIVIDER /]
write_sdf -divider $divider -digits 3 -no_timestamp $work_dir/$name.sdf

# Head the file with the parasitics that it was timed with
set in [open $work_dir/$name.sdf]
set delays [read $in]
close $in
set out [open $views_dir/$name.sdf w]
puts $out "// $design delays at $corner, written by handoff/sdf.tcl from [setting BUILD build/sfc]/final.odb"
puts $out "// [parasitics_note]"
puts -nonewline $out $delays
close $out
file delete $work_dir/$name.sdf
puts "wrote $views_dir/$name.sdf"
