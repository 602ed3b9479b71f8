# Pictures of ECO band_write_delay

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

# Read the ECO's layout
read_layout_views
read_def $build_dir/final.def
set picture_dir [project_path [setting PICTURE_DIR $build_dir]]
set picture_width [setting IMAGE_WIDTH 1000]
file mkdir $picture_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight the cells that the ECO added
set added {}
foreach inst [$block getInsts] {
  if {[string match u_band.stage_* [$inst getName]] || [string match band_write_delay_* [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "no cell of the ECO in $build_dir/final.def"
}
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
set new_nets 0
foreach net [$block getNets] {
  if {[string match band_write_delay_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
    incr new_nets
  }
}
set inputs 0
foreach inst [$block getInsts] {
  if {[string match u_band.input_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 2
    incr inputs
  }
}
puts "eco picture: [llength $added] new cells, $new_nets new nets and $inputs input registers highlighted"

proc draw {path area controls} {
  set options {}
  foreach {control value} $controls {
    lappend options -display_option [list $control $value]
  }
  if {[llength $area] == 4} {
    lappend options -area $area
  }
  save_image -width $::picture_width {*}$options $path
  puts "saved $path"
}

# Frame the valid stage and the registers around it
set valid NULL
foreach inst $added {
  if {[string match u_band.stage_valid* [$inst getName]]} {
    set valid $inst
  }
}
set box [$valid getBBox]
set half 12.0
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]

# Draw the band's input registers with the new cells and nets
draw $picture_dir/eco_band.png $area {
  Layers/* false
  Nets/* false
  Tracks/* false
  Rows/* false
  Instances/Physical/* false
  Misc/Instances/Names false
  Misc/Instances/Pins false
}

# Draw the whole block with the new cells
set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
draw $picture_dir/eco_block.png $die_area {
  Layers/* false
  Nets/* false
  Tracks/* false
  Rows/* false
  Instances/Physical/* false
  Blockages/Placement true
  Misc/Instances/Names false
}
