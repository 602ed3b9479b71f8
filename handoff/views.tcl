# Physical views and parasitics of sfc

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Load the final layout
read_db $build_dir/final.odb
set_thread_count $thread_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the physical-only masters
# A master without a signal pin (fill, decap, tap) has nothing to simulate.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
puts "[llength [$block getInsts]] instances, $physical_count of them physical only"

# Write the netlists
write_verilog -remove_cells $physical_masters $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v

# Write the abstract
# The abstract blocks every layer in use over the whole die. Only the signal layers keep their
# blockage, so that the top can run its grid over the M8 and M9 supply pins.
write_abstract_lef -bloat_occupied_layers $work_dir/$design.abstract.lef
set signal_layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layer_names [$layer getName]
  }
  if {[$layer getName] eq $top_signal_layer} {
    break
  }
}
set in [open $work_dir/$design.abstract.lef]
set lines [split [read $in] \n]
close $in
set kept {}
set in_obs 0
set keep_layer 1
set blocked {}
foreach line $lines {
  set trimmed [string trim $line]
  if {$trimmed eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $trimmed eq "END"} {
    set in_obs 0
    set keep_layer 1
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $trimmed -> layer]} {
    set keep_layer [expr {$layer in $signal_layer_names}]
    if {$keep_layer} {
      lappend blocked $layer
    }
  }
  if {!$in_obs || $keep_layer || $trimmed eq "OBS"} {
    lappend kept $line
  }
}
set out [open $views_dir/$design.lef w]
puts -nonewline $out [join $kept \n]
close $out

# Check the abstract
set missing_layers {}
foreach layer $signal_layer_names {
  if {$layer ni $blocked} {
    lappend missing_layers $layer
  }
}
if {[llength $missing_layers] > 0} {
  error "the abstract blocks no shape on $missing_layers"
}
set lef_text [join $kept \n]
set pin_count [regexp -all -line {^\s*PIN\s+\S+\s*$} $lef_text]
set bterm_count [llength [$block getBTerms]]
if {$pin_count != $bterm_count} {
  error "the abstract has $pin_count pins for $bterm_count block terminals"
}
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\n.*?LAYER M8 ;.*?END $supply" $lef_text] ||
      ![regexp "PIN $supply\n.*?LAYER M9 ;.*?END $supply" $lef_text]} {
    error "the abstract has no M8 and M9 shapes on $supply"
  }
}
puts "abstract: $pin_count pins, blockage on [join $blocked { }]"

# Extract the routed wires
# The kit's rules hold one RC model, which serves the three timing corners, so one SPEF is
# written. Rules with more models would need an extraction and a SPEF for each corner.
set rules $platform_dir/rcx_patterns.rules
set in [open $rules]
set model_count [regexp -all -line {^DensityModel\s} [read $in]]
close $in
if {$model_count != 1} {
  error "$rules holds $model_count models, so one SPEF can't serve every corner"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views_dir/$design.spef
