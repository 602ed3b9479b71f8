# Layout picture

source [file join [file dirname [info script]] setup.tcl]

# Read the layout
set stage [setting STAGE placed]
read_layout_views
read_def $build_dir/$stage.def

# Draw cells, macros and pins without the power grid
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  {Misc/Scale bar} true
  {Misc/Detailed view} true
  Instances/StdCells/* true
} {
  lappend options -display_option [list $control $value]
}
save_image -width [setting IMAGE_WIDTH 600] {*}$options $build_dir/$stage.png
puts "saved $build_dir/$stage.png"
