# ECO band_write_delay on the routed 1.0 layout

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/repair_fill.tcl
source $project_dir/tools/routed_repair.tcl

set start_dir [file dirname [project_path [setting ECO_START build/sfc/final.odb]]]
set eco_dir [project_path [setting ECO_BUILD build/sfc_band_write_delay]]
set reference [project_path [setting ECO_NETLIST build/sfc_band_write_delay/synth.v]]

# Load the signed-off layout at both corners
set build_dir $start_dir
load_stage_corners final
set build_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Count the misses on the extracted wires
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
set before [count_misses before]

# Find the new registers in the patched netlist
# Synthesis names each stage register after its RTL register, and the stage takes the
# place of its input register's name: u_band.stage_col[3] follows u_band.input_col[3].
set in [open $reference]
set netlist [read $in]
close $in
set stage_names {}
foreach {match name} [regexp -all -inline -line {^\s*\S+\s+\\(u_band\.stage_\S+)\s+\(} $netlist] {
  lappend stage_names [string map {[ \\[ ] \\]} $name]
}
set stage_names [lsort $stage_names]
if {[llength $stage_names] == 0} {
  error "no u_band.stage_* register in $reference"
}
unset netlist
puts "eco: [llength $stage_names] stage registers in $reference"

# Find the true core reset and its buffered copies
# The reset synchroniser keeps its scan bypass as a net of its own, which feeds only
# the gate that makes the reset.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set bypass [$block findNet u_core_reset.bypass]
if {$bypass eq "NULL"} {
  error "u_core_reset.bypass is not in the layout"
}
set reset_nets {}
foreach iterm [$bypass getITerms] {
  if {[$iterm isInputSignal]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend reset_nets [$output getNet]
      }
    }
  }
}
if {[llength $reset_nets] != 1} {
  error "u_core_reset.bypass feeds [llength $reset_nets] gates, not one"
}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "eco: core reset on [llength $reset_nets] nets: [lmap net $reset_nets {$net getName}]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest_driven {nets point} {
  set best NULL
  foreach net $nets {
    set length [distance [centre [[net_driver $net] getInst]] $point]
    if {$best eq "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return $best
}

# Tell scan loads from functional ones
# A load is a scan load if it is an SI pin, or a buffer or inverter whose loads are all
# scan loads or a scan_out port (hold repair puts such cells on chain hops).
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  set inputs 0
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  if {$inputs != 1 || $output eq "NULL" || [$inst findITerm CLK] ne "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {$load ne $output && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

# Find the SI pins that a net reaches through buffers and inverters
proc reached_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found {*}[reached_scan_inputs [$pin getNet]]
      }
    }
  }
  return $found
}

# Tell whether a net's chain hop can be moved apart from its functional loads
proc separable {net} {
  set scan {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_load $iterm]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan $iterm
      } else {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            lappend scan {*}[reached_scan_inputs [$pin getNet]]
          }
        }
      }
    }
  }
  set reached [reached_scan_inputs $net]
  return [expr {[llength $reached] == 1 && [llength $scan] == 1}]
}

# Trace the chains from scan_in to scan_out
set chain_of {}
set chain_lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [reached_scan_inputs $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      error "scan chain $chain forks after [$net getName]"
    }
    set flop [[lindex $next 0] getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend chain_lengths $length
}
set clock_chains [expr {[llength $chain_lengths] - 1}]
puts "eco: scan chains hold [join $chain_lengths {, }] flops"

# Tell whether a chain can take one more flop within the balance target
# The clk chains must stay within one flop and 1% of the longest of each other.
proc chain_has_room {chain} {
  set lengths [lrange $::chain_lengths 0 [expr {$::clock_chains - 1}]]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  return [expr {$longest - $shortest <= 1 + $longest / 100}]
}

# Take out the fill, so that the new cells find free sites
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$cells_before - [llength [$block getInsts]]}]
puts "eco: $fill_removed fill cells removed"
set old_insts [$block getInsts]

# Follow the edits in the global routes
global_route -start_incremental

# Insert each stage register behind its input register
# The scan flops give only QN. The input register's QN net keeps its driver and now
# feeds the stage: an inverter into D, so that the stage holds the true value, and SI,
# which puts the stage next in the chain. Every former load of that net moves to the
# stage's QN, which carries the same polarity one edge later. The valid stage takes the
# core reset through a NOR2 in place of the inverter.
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set reset_gate_master [$db findMaster NOR2x1_ASAP7_75t_L]
set new_insts {}
set touched_nets {}
set scan_groups {}

# Order the stages
# Insert the registers whose input's chain hop can't be moved first, so that the chains'
# room goes to them, and divert only those whose hop can.
set ordered {}
foreach stage_name $stage_names {
  set input [$block findInst [string map {u_band.stage_ u_band.input_} $stage_name]]
  if {$input eq "NULL"} {
    error "$stage_name has no input register in the layout"
  }
  lappend ordered [list [separable [[$input findITerm QN] getNet]] $stage_name]
}
set index 0
foreach stage_name [lmap item [lsort -integer -index 0 $ordered] {lindex $item 1}] {
  set input_name [string map {u_band.stage_ u_band.input_} $stage_name]
  set input [$block findInst $input_name]
  if {$input eq "NULL"} {
    error "$stage_name has no input register $input_name in the layout"
  }
  if {[$block findInst $stage_name] ne "NULL"} {
    error "$stage_name is in the layout already"
  }
  set input_q [[$input findITerm QN] getNet]
  set clock [[$input findITerm CLK] getNet]
  set scan_leaf [[$input findITerm SE] getNet]
  lassign [$input getLocation] x y

  # Choose the chain hop that the stage joins
  # The stage follows its input register on that register's chain. Where that chain has
  # no room left, it follows the nearest scan flop of a clk chain that has room.
  set chain [dict get $chain_of $input_name]
  set previous $input
  if {![chain_has_room $chain]} {
    if {![separable $input_q]} {
      error "the chain of $input_name has no room, and its hop can't be moved"
    }
    set previous NULL
    foreach candidate [$block getInsts] {
      set name [$candidate getName]
      if {![dict exists $chain_of $name] || [string match u_band.input_* $name]} {
        continue
      }
      set other [dict get $chain_of $name]
      if {$other >= $clock_chains || ![chain_has_room $other]} {
        continue
      }
      set length [distance [centre $candidate] [centre $input]]
      if {$previous ne "NULL" && $length >= $previous_length} {
        continue
      }
      if {[separable [[$candidate findITerm QN] getNet]]} {
        set previous $candidate
        set previous_length $length
      }
    }
    if {$previous eq "NULL"} {
      error "no clk chain has room for $stage_name"
    }
    set chain [dict get $chain_of [$previous getName]]
    puts "eco: $stage_name joins chain $chain behind [$previous getName], [format %.1f [expr {$previous_length / 1000.0}]] um away"
  }
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  set previous_q [[$previous findITerm QN] getNet]

  # Create the stage register and move the loads to its output
  # The input register's functional loads move to the stage, and so do the scan loads of
  # the hop that the stage joins.
  set stage [odb::dbInst_create $block [$input getMaster] $stage_name]
  set stage_q [odb::dbNet_create $block "band_write_delay_q_$index"]
  foreach iterm [$input_q getITerms] {
    if {[$iterm getInst] ne $input && ($previous eq $input || ![scan_load $iterm])} {
      $iterm disconnect
      $iterm connect $stage_q
    }
  }
  if {$previous ne $input} {
    foreach iterm [$previous_q getITerms] {
      if {[$iterm getInst] ne $previous && [scan_load $iterm]} {
        $iterm disconnect
        $iterm connect $stage_q
      }
    }
    lappend touched_nets $previous_q
  }
  [$stage findITerm QN] connect $stage_q
  [$stage findITerm SI] connect $previous_q
  [$stage findITerm CLK] connect $clock

  # Drive D through the inverter or the reset gate
  set data [odb::dbNet_create $block "band_write_delay_d_$index"]
  if {[string match {u_band.stage_valid*} $stage_name]} {
    set gate [odb::dbInst_create $block $reset_gate_master "band_write_delay_reset_gate"]
    set reset [nearest_driven $reset_nets [centre $input]]
    [$gate findITerm A] connect $input_q
    [$gate findITerm B] connect $reset
    lappend touched_nets $reset
  } else {
    set gate [odb::dbInst_create $block $inverter_master "band_write_delay_inverter_$index"]
    [$gate findITerm A] connect $input_q
  }
  [$gate findITerm Y] connect $data
  [$stage findITerm D] connect $data

  # Place both beside the input register
  foreach inst [list $stage $gate] {
    $inst setLocation $x $y
    $inst setOrient [$input getOrient]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
  lappend touched_nets $input_q $stage_q $data $clock
  dict lappend scan_groups [[net_driver $scan_leaf] getInst] [$stage findITerm SE]
  incr index
}

puts "eco: scan chains hold [join $chain_lengths {, }] flops with the stages"

# Give the new scan enable pins leaves of their own
# Each group of pins whose input registers share a leaf gets a copy of that leaf's driver,
# on the same branch, so the polarity is kept and no leaf passes the flow's 24 loads.
set leaf_limit 24
set leaf_index 0
dict for {driver pins} $scan_groups {
  set branch [[$driver findITerm A] getNet]
  for {set first 0} {$first < [llength $pins]} {incr first $leaf_limit} {
    set group [lrange $pins $first [expr {$first + $leaf_limit - 1}]]
    set buffer [odb::dbInst_create $block [$driver getMaster] "band_write_delay_scan_en_buffer_$leaf_index"]
    set leaf [odb::dbNet_create $block "band_write_delay_scan_en_$leaf_index"]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf
    set x 0
    set y 0
    foreach pin $group {
      $pin connect $leaf
      lassign [centre [$pin getInst]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend touched_nets $branch $leaf
    puts "eco: scan enable leaf $leaf_index, [llength $group] pins, from [$branch getName] through a [[$driver getMaster] getName]"
    incr leaf_index
  }
}
global_connect
puts "eco: [llength $new_insts] cells added"

# Legalise the new cells alone
# Every 1.0 cell is locked while the new cells are legalised, then given back its status.
set statuses {}
foreach inst $old_insts {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $old_insts {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
set routed [count_misses routed]

# Repair timing on the extracted wires, as the 1.0 flow does
set round [repair_rounds $routed $rules]
puts "eco: $round repair rounds, [expr {[llength [$block getInsts]] - $cells_before + $fill_removed}] cells added in all"

# Fill the rows again
fill_rows
check_placement
save_stage eco
