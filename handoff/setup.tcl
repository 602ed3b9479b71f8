# Hand-off view settings

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set views_dir [project_path [setting VIEWS $build_dir/views]]
set work_dir $views_dir/work
file mkdir $work_dir

# List the libraries of one corner (ss, tt or ff)
# The SRAMs have a typical view only, which serves every corner.
proc corner_libs {corner} {
  set kit_corner [string toupper $corner]
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
      if {[llength $found] == 0} {
        error "no $group $vt library for corner $corner in $::platform_dir/lib/NLDM"
      }
      lappend libs {*}$found
    }
  }
  lappend libs \
    $::platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $::platform_dir/lib/NLDM/fakeram_256x128.lib \
    $::project_dir/views/thermal_sensor_${corner}.lib
  return $libs
}

# Name the parasitics that a timing view was written with
# The views' SPEF is the router's own extraction, which is heavier than the sign-off's, so
# each file that is timed with it says so.
proc parasitics_note {} {
  return "parasitics: $::design.spef of these views, the router's extraction with the kit's\
    [file tail $::platform_dir]/rcx_patterns.rules, not the sign-off's extraction, whose slacks govern"
}

# Copy constraints without the named commands
# Commands are taken whole, so a command split over several lines goes as one.
proc copy_sdc_without {source target commands} {
  set in [open $source]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string index $line end] eq "\\"} {
      continue
    }
    regexp {^\s*(\S*)} $command -> word
    if {$word in $commands} {
      incr dropped
    } else {
      append kept $command
    }
    set command ""
  }
  set out [open $target w]
  puts -nonewline $out $kept
  close $out
  puts "copied $source to $target without [join $commands {, }] ($dropped commands left out)"
}

# Find the direction and clock of each budgeted port in view constraints
proc budgeted_ports {view_sdc} {
  set in [open $view_sdc]
  set sdc_text [read $in]
  close $in
  set port_clocks {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
        $line -> direction clock ports]} {
      foreach port $ports {
        dict set port_clocks $port [list $direction $clock]
      }
    }
  }
  if {[dict size $port_clocks] == 0} {
    error "$view_sdc budgets no port"
  }
  return $port_clocks
}
