# Layout settings for sfc

# Find the project and the stage settings
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc project_path {path} {
  return [file normalize [file join $::project_dir $path]]
}

set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set design [setting DESIGN sfc]
set build_dir [project_path [setting BUILD build/sfc]]
set report_dir $build_dir/reports
set thread_count [setting THREADS 4]

# List the layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL R} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $project_dir/views/thermal_sensor.lef]

# List the slow corner libraries
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $project_dir/views/thermal_sensor_ss.lib

# Name the masters
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set band_master fakeregfile_128x64
set delay_master fakeram_256x128
set sensor_master thermal_sensor
set scan_buffer_master BUFx6f_ASAP7_75t_L
set scan_root_master BUFx12f_ASAP7_75t_L

# Bar cells from repair
# Small drive strengths, flops with no scan twin and RVT stay out. RVT is read only for the
# clock gate cell of the RTL and the port driver of the constraints. The HB delay cells
# share the small cells' names, and are let in for hold repair alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
set delay_cells {}
foreach vt {L SL} {
  foreach size {1 2 3 4} {
    lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
  }
}

# Set the hold margins
# The SRAM views are typical ones, so their inputs keep 15 ps of hold in hand at the fast
# corner on top of the constraints' 10 ps of uncertainty. Other ends aim at the sign-off's
# own figure, and the ECO stage repairs what extraction shows to 3 ps, since sign-off read
# hold 0.1 to 1.5 ps below the ECO's own figure (layout runs x4 and x6). Hold repair runs with
# -hold_missed_only, since by default it also pads ends that meet hold narrowly, which put
# 2,102 buffers on 82 failing ends in one routing stage.
# Release 3.0 aims its ECO stage at 6 ps, since sign-off read one input port's hold 3.3 ps
# below the stage's own figure (layout run c4: -0.16 ps at s_axis_tdata[50], FF).
set hold_margin 0
set eco_hold_margin [setting ECO_HOLD_MARGIN 3]
set sram_hold_uncertainty [expr {10 + 15}]

# Set the routing layers
# M5 straps of the grid, shared by the grid and the memory placement
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_pitch [setting M6_STRAP_PITCH 5.4]
set m7_strap_pitch [setting M7_STRAP_PITCH 10.8]
set m7_extra_instances [setting M7_EXTRA_INSTANCES {}]

set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Set the floorplan targets
# A configuration may give its own utilisation target, a ceiling on the die area (MAX_DIE_AREA
# in um2) and its macro arrangement: columns, the three memory columns of releases 1.0 to 2.1,
# or compact, the arrangement of the smaller outline of release 3.0 (flow/arrange_compact.tcl).
set target_utilisation [setting TARGET_UTILISATION 0.56]
set max_die_area [setting MAX_DIE_AREA 0]
set macro_arrangement [setting ARRANGEMENT columns]
set target_aspect 1.4
set sensor_x_fraction 0.40
set sensor_y_fraction 0.50
set sensor_keepout 3.0
set pin_channel 10.0
set place_density 0.60

# Read libraries, layouts and constraints
proc read_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layout_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Leave scan_en free in the flow
# Both modes hold scan_en by case analysis, which hides its tree from repair, so the slew and
# fanout limits on the tree go unrepaired. With the case analysis taken off, and no input
# delay on the port, the tree is repaired for slew, capacitance and fanout. A layout whose
# shift mode bounds scan_en (SCAN_EN_TIMED) gets the same bound here, so that repair keeps
# the tree within it.
proc read_constraints {} {
  foreach sdc [setting SDC constraints/func.sdc] {
    read_sdc [project_path $sdc]
  }
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::env(SCAN_EN_TIMED)]} {
    set_max_delay [setting CORE_PERIOD 1000] -ignore_clock_latency -from [get_ports scan_en]
  }
}

# Repair hold with the delay cells
proc repair_hold {} {
  set_sram_hold_margin
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -allow_setup_violations
  set_dont_use $::delay_cells
}

# Keep the SRAM inputs' hold margin
proc set_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [list $::band_master $::delay_master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
  puts "hold uncertainty $::sram_hold_uncertainty ps at [llength $pins] SRAM clock pins"
}

# Set wire parasitics
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out and the
  # grid analysis needs.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Estimate clock nets on M5, where the tree is routed, and not at the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25
}

# Load a netlist or a saved stage
proc load_netlist {netlist} {
  read_layout_views
  read_views
  read_verilog $netlist
  link_design $::design
  read_constraints
  set_dont_use $::dont_use_cells
  set_parasitics
  set_thread_count $::thread_count
}

proc load_stage {stage} {
  read_views
  read_db $::build_dir/$stage.odb
  read_constraints
  set_dont_use $::dont_use_cells
  set_parasitics
  set_layers
  set_thread_count $::thread_count
}

proc save_stage {stage} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb and .def"
}

# Copy the signal pins of a released layout
# A speed grade is a drop-in for the released block, so each signal pin takes its shape,
# layer and place from the released DEF instead of from this placement.
proc copy_block_pins {def_path} {
  set in [open $def_path]
  set text [read $in]
  close $in
  regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "$def_path has no PINS section"
  }
  set placed 0
  foreach entry [split [string map {" ;\n" \x01} "$pins\n"] \x01] {
    if {[regexp {USE (POWER|GROUND)} $entry] || ![regexp {^\s*- (\S+) } $entry -> name]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
        [string trim $entry] -> layer x1 y1 x2 y2 x y]} {
      error "pin $name of $def_path is not one placed rectangle"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x1 + $x2) / 2.0) / $def_dbu}] [expr {double($y + ($y1 + $y2) / 2.0) / $def_dbu}]] \
      -pin_size [list [expr {double($x2 - $x1) / $def_dbu}] [expr {double($y2 - $y1) / $def_dbu}]]
    incr placed
  }
  set signal_pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$placed != $signal_pins} {
    error "$def_path places $placed signal pins, the block has $signal_pins"
  }
  puts "copied $placed signal pins from $def_path"
}

# Place the pins on their edges
# The test pins go above the sensor's column and the clock, reset and safety pins below the
# channel west of it, where no memory stands between a pin and its logic.
proc place_block_pins {} {
  if {[setting PIN_DEF ""] ne ""} {
    copy_block_pins [project_path [setting PIN_DEF ""]]
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sensor_master} {
      set box [$inst getBBox]
    }
  }
  set north_left [expr {[$box xMin] / double($dbu) - $::sensor_keepout}]
  set north_right [expr {[$box xMax] / double($dbu) + $::sensor_keepout}]
  set south_left [expr {$north_left - $::pin_channel}]
  set west {}
  set east {}
  set south {}
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
      s_axis_* { lappend west $name }
      m_axis_* { lappend east $name }
      safety_* - clk - rst_n - sensor_clk - sensor_rst_n { lappend south $name }
      scan_* - test_mode { lappend north $name }
      default { error "port $name has no edge" }
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_left $north_left]
  set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $north_left $north_right]
  place_pins -hor_layers M4 -ver_layers M5
}
