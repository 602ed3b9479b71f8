# ECO overtemp_release on the routed layout of release 2.0

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/repair_fill.tcl
source $flow_dir/scan_procs.tcl

set start [project_path [setting ECO_START build/sfc_mbist_overtemp_release/start.odb]]
set eco_dir [project_path [setting ECO_BUILD build/sfc_mbist_overtemp_release]]

# Load the copy of the released layout at both corners
set build_dir [file dirname $start]
load_stage_corners [file rootname [file tail $start]]
set build_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the misses on the extracted wires
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
count_misses before

proc cell_list {} {
  return [lsort [lmap inst [[ord::get_db_block] getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }]]
}
set cells_before [cell_list]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Find the register behind a net, through buffers and inverters
proc net_register {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return $inst
  }
  return [driving_register [$inst findITerm A]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Find the nets of the compare stage
# The stage's alarm register takes overtemp_now with the core reset folded in on D, and
# stage_valid takes received_valid the same way. The code mark is the load select of
# received_code, which is high in the cycle that takes a code or clears it.
set alarm_flop {u_thermal.stage_overtemp$_DFF_P_}
set valid_flop {u_thermal.stage_valid$_DFF_P_}
set received_flop {u_thermal.received_valid$_DFFE_PP_}
set read_flop {u_unpack.resp_data[8]$_DFFE_PP_}

set existing [dict create \
  now [pin_net $alarm_flop D] \
  alarm_n [pin_net $alarm_flop QN] \
  valid [pin_net $valid_flop D] \
  written [find_net _14938_]]

set written_loads {}
foreach iterm [[dict get $existing written] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend written_loads [[$iterm getInst] getName]
  }
}
set received_gate [[net_driver [pin_net $received_flop D]] getInst]
if {[llength $written_loads] != 11 || [$received_gate getName] ni $written_loads} {
  error "net _14938_ is not the load select of received_code"
}

# Find the nets of BLOCK_INFO's version bit 8
# Bit 8 of the read data register takes the new value on A1 of its last gate while a read
# is taken. The version sets it for a global read of index 3: port_data[40] and the decode
# of port_data[39:32] == 3 are both on nets of the layout.
set read_gate [[net_driver [pin_net $read_flop D]] getInst]
if {[[$read_gate getMaster] getName] ne "AO32x1_ASAP7_75t_L"} {
  error "the D logic of $read_flop does not end on an AO32"
}
dict set existing read8 [[$read_gate findITerm A1] getNet]
dict set existing global [find_net net289]
dict set existing index3 [find_net _11892_]
if {[net_register [dict get $existing global]] ne [find_inst {u_unpack.port_data[40]$_DFF_P_}]} {
  error "net net289 does not carry port_data\[40\]"
}
set index_inputs {}
foreach iterm [[[net_driver [dict get $existing index3]] getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    set source [driving_register $iterm]
    lappend index_inputs [expr {$source eq "NULL" ? "?" : [$source getName]}]
  }
}
puts "eco: index decode _11892_ from [join $index_inputs {, }]"
dict for {name net} $existing {
  puts "eco: $name is net [$net getName]"
}

# Patch netlist
# Each gate: name, function, input nets, output net. A name in the existing dict is a net
# of the layout, mark_n, count0_n and count1_n are the spare flops' QN, and the rest are
# new nets. This is the RTL's next state of stage_overtemp and overtemp_count, with valid
# and now carrying the core reset:
#   next_alarm  = now | held & ~(mark & count == 3), held = valid & alarm & ~now
#   next_count  = held ? count + mark : 0
# The gates use as many NAND2, NOR2 and AOI21 as a spare group has of each, and two
# inverters a group, so that three groups hold the whole patch.
set gates {
  alarm        INV   {alarm_n}                   alarm
  held_n       NAND2 {valid alarm}               held_n
  held         NOR2  {held_n now}                held
  carry        NOR2  {count0_n mark_n}           carry
  sum0         AOI21 {count0_n mark_n carry}     sum0
  next_count0_n NAND2 {held sum0}                next_count0_n
  next_count0  INV   {next_count0_n}             next_count0
  carry_n      INV   {carry}                     carry_n
  last         NOR2  {count1_n carry_n}          last
  sum1         AOI21 {count1_n carry_n last}     sum1
  next_count1_n NAND2 {held sum1}                next_count1_n
  next_count1  INV   {next_count1_n}             next_count1
  last_n       INV   {last}                      last_n
  next_alarm_n AOI21 {held last_n now}           next_alarm_n
  next_alarm   INV   {next_alarm_n}              next_alarm
  version8_n   AOI21 {global index3 read8}       version8_n
  version8     INV   {version8_n}                version8
}

# Flops: the register, its D net and its QN net
set flops {
  mark   written     mark_n
  count0 next_count0 count0_n
  count1 next_count1 count1_n
}

# Spare kinds that serve each function, with the pins that take the inputs in order
# An AOI21 serves as a NOR2 with A1 and A2 joined, and as a NAND2 with B left on its tie.
set serves {
  INV   {inv_a {A} inv_b {A} nand {{A B}} nor {{A B}}}
  NAND2 {nand {A B} aoi {A1 A2}}
  NOR2  {nor {A B} aoi {{A1 A2} B}}
  AOI21 {aoi {A1 A2 B}}
}

# Collect the spare groups
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(nand|nor|inv_a|inv_b|buf|aoi|flop)$} [$inst getName] -> row column kind]} {
    dict set spares [$inst getName] [list ${row}_$column $kind [centre $inst]]
  }
}
puts "eco: [dict size $spares] spare cells"

proc spare_point {name} {
  return [lindex [dict get $::spares $name] 2]
}

# Take the spare flops nearest the compare stage
set thermal_point [centre [find_inst $alarm_flop]]
set used [dict create]
set flop_of [dict create]
foreach {role d_net q_net} $flops {
  set best {}
  dict for {name info} $spares {
    lassign $info group kind point
    if {$kind eq "flop" && ![dict exists $used $name]} {
      set gap [distance $point $thermal_point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $name]
      }
    }
  }
  dict set used [lindex $best 1] $role
  dict set flop_of $role [lindex $best 1]
}

# Points of a net's other ends
# A net of the layout is placed by its driver and by the pin that the ECO moves onto the
# new logic, a flop net by its spare flop, and a gate's net by that gate once placed.
proc net_points {net_name skip_gate} {
  set points {}
  if {[dict exists $::existing $net_name]} {
    set driver [net_driver [dict get $::existing $net_name]]
    if {$driver ne "NULL"} {
      lappend points [centre [$driver getInst]]
    }
  }
  foreach {role d_net q_net} $::flops {
    if {$net_name eq $d_net || $net_name eq $q_net} {
      lappend points [spare_point [dict get $::flop_of $role]]
    }
  }
  if {$net_name eq "next_alarm"} {
    lappend points $::thermal_point
  } elseif {$net_name eq "version8"} {
    lappend points [centre $::read_gate]
  }
  foreach {name function inputs output} $::gates {
    if {$name eq $skip_gate || ![dict exists $::gate_spare $name]} {
      continue
    }
    if {$output eq $net_name || $net_name in $inputs} {
      lappend points [spare_point [dict get $::gate_spare $name]]
    }
  }
  return $points
}

# Place each gate on the spare nearest the cells that it connects
# Two passes: the first places each gate by what is placed before it, the second moves
# each gate again with all the others in place.
set gate_spare [dict create]
proc place_gate {name function inputs output} {
  dict unset ::gate_spare $name
  set points {}
  foreach net [concat $inputs [list $output]] {
    lappend points {*}[net_points $net $name]
  }
  # Take the version's gates from the groups nearest the read data register
  if {[string match version* $name]} {
    set points [list [centre $::read_gate]]
  }
  set best {}
  dict for {spare info} $::spares {
    lassign $info group kind location
    if {![dict exists [dict get $::serves $function] $kind]} {
      continue
    }
    if {[dict exists $::used $spare] && [dict get $::used $spare] ne $name} {
      continue
    }
    set cost 0
    foreach point $points {
      incr cost [distance $point $location]
    }
    # Keep substitutes for gates that need them
    if {[lindex [dict keys [dict get $::serves $function]] 0] ne $kind && !($function eq "INV" && $kind eq "inv_b")} {
      incr cost [expr {round(4.0 * $::dbu)}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spare [expr {$cost / max(1, [llength $points])}]]
    }
  }
  if {$best eq ""} {
    error "no spare cell left for gate $name ($function)"
  }
  dict for {spare owner} $::used {
    if {$owner eq $name} {
      dict unset ::used $spare
    }
  }
  dict set ::used [lindex $best 1] $name
  dict set ::gate_spare $name [lindex $best 1]
  dict set ::gate_gap $name [lindex $best 2]
}
foreach pass {1 2} {
  foreach {name function inputs output} $gates {
    place_gate $name $function $inputs $output
  }
}

# Find the chain hop for the spare flops
# A hop runs from a chain flop's QN, through any buffers, to the next flop's SI. Only hops
# between two flops on clk qualify, so no hop from scan_in or to scan_out changes. The
# flops go in the order that adds the least wire, and an inverter on the last new hop
# keeps the chain's polarity, since each SDFH flop inverts and three are added.
proc passes_through {inst} {
  foreach pattern {BUF* INV* HB*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc hop_source {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list port NULL]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![passes_through $inst]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set successor [dict create]
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} {
    continue
  }
  lassign [hop_source [$si getNet]] kind source
  if {$kind eq "flop"} {
    dict set successor [$source getName] [$inst getName]
    lappend hops [list $source $inst]
  }
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set spare_flops [lmap role {mark count0 count1} {dict get $flop_of $role}]
set best_hop {}
foreach hop $hops {
  lassign $hop from to
  if {![dict exists $successor [$to getName]]} {
    continue
  }
  if {[distance [centre $to] $thermal_point] > round(40 * $dbu)} {
    continue
  }
  if {[register_clock $from] ne "clk" || [register_clock $to] ne "clk"} {
    continue
  }
  set start [centre [[net_driver [[$to findITerm SI] getNet]] getInst]]
  foreach order [permutations $spare_flops] {
    set cost [expr {-[distance $start [centre $to]]}]
    set point $start
    foreach flop $order {
      incr cost [distance $point [spare_point $flop]]
      set point [spare_point $flop]
    }
    incr cost [distance $point [centre $to]]
    if {$best_hop eq "" || $cost < [lindex $best_hop 0]} {
      set best_hop [list $cost $from $to $order]
    }
  }
}
if {$best_hop eq ""} {
  error "no clk chain hop within 40 um of the compare stage"
}
lassign $best_hop hop_cost hop_from hop_to hop_order
puts "eco: chain hop [$hop_from getName] to [$hop_to getName], flops in order [join $hop_order {, }], [um $hop_cost] um more wire"

# Take the inverter nearest the first new hop
# The spare flops hang on later clock leaves than the chain's own flops, so the hop into
# the first of them takes the inverter's delay against hold.
set last_point [centre [[net_driver [[$hop_to findITerm SI] getNet]] getInst]]
set hop_point [spare_point [lindex $hop_order 0]]
set best {}
dict for {spare info} $spares {
  lassign $info group kind location
  if {$kind in {inv_a inv_b} && ![dict exists $used $spare]} {
    set cost [expr {[distance $last_point $location] + [distance $location $hop_point]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spare]
    }
  }
}
set chain_inverter [lindex $best 1]
dict set used $chain_inverter chain_inverter

# Follow the edits in the global routes
global_route -start_incremental

set touched_nets {}
set emptied_nets {}
set new_nets [dict create]
set moves {}

proc net_of {name} {
  if {[dict exists $::existing $name]} {
    return [dict get $::existing $name]
  }
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block overtemp_release_$name]
    if {$net eq "NULL"} {
      error "net overtemp_release_$name exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# Move a pin to a net, and note both nets
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_nets $old
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      lappend ::emptied_nets $old
    }
  }
  $iterm connect $net
  lappend ::touched_nets $net
  lappend ::moves [list $pin $old_name [$net getName]]
}

# Free the spare cells that the ECO uses
# The gates were kept from repair with dont_touch, which also bars a change of their pins.
dict for {spare owner} $used {
  [find_inst $spare] setDoNotTouch 0
}

# Name the flops' outputs and feed their D pins
foreach {role d_net q_net} $flops {
  set flop [find_inst [dict get $flop_of $role]]
  move_pin [$flop findITerm QN] [net_of $q_net]
  move_pin [$flop findITerm D] [net_of $d_net]
}

# Connect the gates
foreach {name function inputs output} $gates {
  set spare [dict get $gate_spare $name]
  set inst [find_inst $spare]
  set kind [lindex [dict get $spares $spare] 1]
  foreach input $inputs pin_group [dict get [dict get $serves $function] $kind] {
    foreach pin $pin_group {
      move_pin [$inst findITerm $pin] [net_of $input]
    }
  }
  move_pin [$inst findITerm Y] [net_of $output]
}

# Hang the alarm register and the read data gate on the new logic
move_pin [[find_inst $alarm_flop] findITerm D] [net_of next_alarm]
move_pin [$read_gate findITerm A1] [net_of version8]

# Stitch the flops into the hop
# Each takes the scan enable of the flop after it on the chain.
set scan_enable [[$hop_to findITerm SE] getNet]
set inverter [find_inst $chain_inverter]
move_pin [$inverter findITerm A] [[$hop_to findITerm SI] getNet]
move_pin [$inverter findITerm Y] [net_of chain_inverted]
set hop_net [net_of chain_inverted]
foreach flop_name $hop_order {
  set flop [find_inst $flop_name]
  move_pin [$flop findITerm SI] $hop_net
  move_pin [$flop findITerm SE] $scan_enable
  set hop_net [[$flop findITerm QN] getNet]
}
move_pin [$hop_to findITerm SI] $hop_net

# Note the tie nets left without loads
# Their tie cells and nets stay, so that no cell leaves the netlist, and only their wires go.
set emptied_names [lsort -unique [lmap net $emptied_nets {$net getName}]]
set reroute [lsort -unique $touched_nets]

# Route the nets whose pins changed
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $reroute] nets to route again, [llength $emptied_names] of them tie nets left without loads"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
count_misses routed

# Check that no cell came, went, changed or moved
if {[cell_list] ne $cells_before} {
  error "the ECO changed the cells of the layout"
}
check_placement

# Write the record
set record [open $report_dir/overtemp_release.txt w]
puts $record "# ECO overtemp_release on [file tail $start], the final database of release 2.0"
puts $record "# spare\tmaster\trole\tgroup\tmean distance to its cells (um)"
foreach {role d_net q_net} $flops {
  set spare [dict get $flop_of $role]
  puts $record "flop\t$spare\t[[[find_inst $spare] getMaster] getName]\t$role\t[lindex [dict get $spares $spare] 0]\t[um [distance [spare_point $spare] $thermal_point]]"
}
foreach {name function inputs output} $gates {
  set spare [dict get $gate_spare $name]
  puts $record "gate\t$spare\t[[[find_inst $spare] getMaster] getName]\t$name ($function)\t[lindex [dict get $spares $spare] 0]\t[um [dict get $gate_gap $name]]"
}
puts $record "gate\t$chain_inverter\t[[[find_inst $chain_inverter] getMaster] getName]\tchain inverter\t[lindex [dict get $spares $chain_inverter] 0]\t[um [expr {[distance $last_point [spare_point $chain_inverter]]}]]"
puts $record "hop\t[$hop_from getName]\t[$hop_to getName]\t$chain_inverter [join $hop_order { }]"
foreach move $moves {
  puts $record "pin\t[join $move \t]"
}
foreach {role d_net q_net} $flops {
  puts $record "endpoint\t[dict get $flop_of $role]/D"
  puts $record "endpoint\t[dict get $flop_of $role]/SI"
}
puts $record "endpoint\t$alarm_flop/D"
puts $record "endpoint\t$read_flop/D"
puts $record "endpoint\t[$hop_to getName]/SI"
foreach name [lsort [dict keys $new_nets]] {
  puts $record "made\tovertemp_release_$name"
}
foreach name $emptied_names {
  puts $record "unloaded\t$name"
}
foreach net $reroute {
  puts $record "rerouted\t[$net getName]"
}
set groups_used [dict create]
dict for {spare owner} $used {
  dict set groups_used [lindex [dict get $spares $spare] 0] 1
}
set unused_groups {}
dict for {spare info} $spares {
  set group [lindex $info 0]
  if {![dict exists $groups_used $group] && $group ni $unused_groups} {
    lappend unused_groups $group
  }
}
puts $record "unused groups\t[llength $unused_groups]\t[join [lsort -dictionary $unused_groups] { }]"
puts $record "summary\t[dict size $used] spare cells used in [dict size $groups_used] groups, [llength $moves] pins moved,\
  [dict size $new_nets] nets made, [llength $emptied_names] tie nets left without loads, [llength $reroute] routed again"
close $record
puts "eco: [dict size $used] spare cells in [dict size $groups_used] groups, [llength $reroute] nets routed again"
save_stage eco
