# Constraint, macro and supply checks of a placed stage

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage [setting STAGE placed]
set mode [setting MODE func]
set sdc_file [project_path [setting CHECK_SDC constraints/$mode.sdc]]
set faults 0

proc fault {text} {
  puts "check: FAIL $text"
  incr ::faults
}

# Load the stage
read_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
puts "check: $stage.odb in mode $mode"

# Note every query of the constraints that finds nothing
# Queries from the SDC file itself run at the top level; those inside the
# procedures it sources are left alone.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list unchecked_QUERY {*}$args]]
    if {[info level] == 1 && [llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
foreach query $unmatched {
  fault "constraint matches nothing: $query"
}
puts "check: [llength $unmatched] queries of $mode.sdc match nothing"

# Find unconstrained endpoints, unclocked registers and loops
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  puts $report
  fault "check_setup reports gaps in $mode"
} else {
  puts "check: check_setup is clean in $mode"
}

# Check the macros' places
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fault "macro $name is off the manufacturing grid"
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: $count macros checked"

# Check the cells' places
if {[catch {check_placement -verbose} message]} {
  fault "check_placement: $message"
} else {
  puts "check: check_placement is clean"
}

# Check that every supply pin is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fault "$open_pins supply pins are on no supply net"
}

# Check that each supply net is one grid
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName] is not one grid: $message"
  } else {
    puts "check: supply net [$net getName] is one grid"
  }
}

if {$faults} {
  puts "check: FAIL, $faults faults in $stage.odb"
  exit 1
}
puts "check: PASS, $stage.odb in mode $mode"
