# SLVT work set of a layout

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set window [setting WINDOW_PS 210]
set share_limit 0.32
set stage [setting STAGE final]
set endpoint_report [project_path [setting ENDPOINT_REPORT build/signoff/sfc/timing/func/SS/sta.tsv]]

# Load the layout
read_views
read_db $build_dir/$stage.odb
set_thread_count $thread_count

# Take the setup endpoints inside the window from the sign-off's report
# The report gives each endpoint's worst setup slack in ns at the slow corner.
set in [open $endpoint_report]
set ends {}
foreach line [split [read $in] \n] {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {slack max setup}} {
    continue
  }
  if {![string is double -strict [lindex $fields 4]]} {
    error "$endpoint_report: cannot read '$line'"
  }
  if {1000.0 * [lindex $fields 4] < $window} {
    set pin [get_pins -quiet [lindex $fields 5]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [lindex $fields 5]]
    }
    if {$pin eq ""} {
      error "$endpoint_report: endpoint [lindex $fields 5] is not in the layout"
    }
    lappend ends $pin
  }
}
close $in
if {[llength $ends] == 0} {
  error "$endpoint_report has no setup endpoint within $window ps"
}

# Collect their fan-in cones
# The cones stop at registers, and macros and registers are left out of the count.
set cone {}
foreach cell [get_fanin -to $ends -only_cells -flat -trace_arcs timing] {
  if {[get_full_name $cell] eq ""} {
    continue
  }
  set master [get_property $cell ref_name]
  set db_master [[ord::get_db] findMaster $master]
  if {![string match *_ASAP7_75t_* $master] || [$db_master isBlock] || [$db_master isSequential]} {
    continue
  }
  dict set cone [get_full_name $cell] $master
}

# Count them against the share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] \
      || [string match DECAP* $master] || ![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set cone_slvt [llength [lsearch -all -glob [dict values $cone] *_ASAP7_75t_SL]]
set cone_size [dict size $cone]
set allowed [expr {int($share_limit * $cells)}]
puts [format "slvt cones: %d endpoints under %s ps, %d cells in their fan-in cones (%d SLVT already)" \
  [llength $ends] $window $cone_size $cone_slvt]
puts [format "slvt cones: %d cells, %d SLVT (%.1f%%), share of 32%% allows %d, cones and SLVT elsewhere need %d" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $allowed [expr {$cone_size + $slvt - $cone_slvt}]]
