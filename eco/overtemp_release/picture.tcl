# Pictures of ECO overtemp_release

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

# Read the ECO's layout
read_layout_views
read_def $build_dir/final.def
set picture_dir [project_path [setting PICTURE_DIR $build_dir]]
set picture_width [setting IMAGE_WIDTH 1000]
file mkdir $picture_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spare cells that the ECO connected
# A used spare drives or reads a net that the ECO made, or sits on the chain hop.
set used {}
foreach net [$block getNets] {
  if {![string match overtemp_release_* [$net getName]]} {
    continue
  }
  gui::highlight_net [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && $inst ni $used} {
      lappend used $inst
    }
  }
}
if {[llength $used] == 0} {
  error "no spare cell of the ECO in $build_dir/final.def"
}
foreach inst $used {
  gui::highlight_inst [$inst getName] 0
}

# Mark the cells whose pins the ECO moved onto new logic
# These are the alarm register and the last gate of the read data register's bit 8. The
# graphical session can't find a name with brackets, so the gate is found by its pin.
set alarm [$block findInst {u_thermal.stage_overtemp$_DFF_P_}]
if {$alarm eq "NULL"} {
  error "no alarm register"
}
set read_gate NULL
foreach iterm [[$block findNet overtemp_release_version8] getITerms] {
  if {[$iterm isInputSignal]} {
    set read_gate [$iterm getInst]
  }
}
if {$read_gate eq "NULL"} {
  error "no gate takes the version bit"
}
set moved [list $alarm $read_gate]
foreach inst $moved {
  gui::highlight_inst [$inst getName] 2
}
puts "eco picture: [llength $used] spare cells and [llength $moved] cells with moved pins highlighted"

proc draw {path area controls} {
  set options {}
  foreach {control value} $controls {
    lappend options -display_option [list $control $value]
  }
  lappend options -area $area
  save_image -width $::picture_width {*}$options $path
  puts "saved $path"
}

# Frame every highlighted cell with a margin
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach inst [concat $used $moved] {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
  set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
  set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
  set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
}
set margin 6.0
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]

# Draw the spare cells with their new wires
draw $picture_dir/eco_overtemp_release.png $area {
  Layers/* false
  Nets/* false
  Tracks/* false
  Rows/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
}
