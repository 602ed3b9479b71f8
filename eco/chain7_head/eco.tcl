# ECO chain7_head on a routed layout

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/repair_fill.tcl
source $flow_dir/scan_procs.tcl

set start_dir [file dirname [project_path [setting ECO_START build/sfc_band_write_delay/final.odb]]]
set eco_dir [project_path [setting ECO_BUILD build/sfc_chain7_head]]
set chain [setting ECO_CHAIN 7]

# Load the released layout at both corners
set build_dir $start_dir
load_stage_corners final
set build_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Count the misses on the extracted wires
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -for_timing -ext_model_file $rules
count_misses before
set cells_before [lsort [lmap inst [$block getInsts] {$inst getName}]]

# Trace the chain from scan_out back to scan_in
# A hop may pass buffers and inverters that repair or the stitch put there.
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {BUF* INV* HB* CKINVDC*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc hop_source {net} {
  set cells {}
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $cells]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst $cells]
    }
    if {![passes_through $inst]} {
      error "the chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set in_bterm [$block findBTerm "scan_in\[$chain\]"]
set out_bterm [$block findBTerm "scan_out\[$chain\]"]
lassign [hop_source [$out_bterm getNet]] kind last out_cells
if {$kind ne "flop"} {
  error "scan_out\[$chain\] is not driven from a flop"
}
set flops {}
set flop $last
while 1 {
  if {$flop in $flops} {
    error "chain $chain meets [$flop getName] twice"
  }
  set flops [linsert $flops 0 $flop]
  lassign [hop_source [[$flop findITerm SI] getNet]] kind source cells
  if {$kind eq "port"} {
    if {$source ne $in_bterm} {
      error "chain $chain starts at [$source getName]"
    }
    break
  }
  set flop $source
}
puts "eco: chain $chain holds [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"

# Find the scan_in buffer and the scan_out path
# The new head takes the input buffer's output. The path to scan_out is taken from the
# first cell that serves it alone, so a gate that also feeds function keeps its input.
set in_loads {}
foreach iterm [[$in_bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend in_loads $iterm
  }
}
if {[llength $in_loads] != 1 || ![passes_through [[lindex $in_loads 0] getInst]]} {
  error "scan_in\[$chain\] does not feed one buffer"
}
set in_buffer [[lindex $in_loads 0] getInst]
set in_net [[$in_buffer findITerm Y] getNet]

set out_entry NULL
foreach inst $out_cells {
  set input [$inst findITerm A]
  set out_entry $input
  if {[load_count [$input getNet]] > 1 || [net_driver [$input getNet]] eq [$last findITerm QN]} {
    break
  }
}
if {$out_entry eq "NULL"} {
  error "scan_out\[$chain\] is driven by the last flop without a buffer"
}
puts "eco: scan_in buffer [$in_buffer getName], scan_out path from [[$out_entry getInst] getName]"

# Put the falling-edge flops at the head
# A synchroniser's first stage must not end the chain, so one that the new order leaves
# at the tail follows the falling-edge flops instead.
set rising {}
set falling {}
foreach flop $flops {
  if {[string match SDFL* [[$flop getMaster] getName]]} {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
if {[llength $falling] == 0} {
  error "chain $chain holds no falling-edge flop"
}
if {[lindex $flops 0] eq [lindex $falling 0]} {
  error "chain $chain already starts on its falling-edge flop"
}
set clock [register_clock [lindex $flops 0]]
set moved {}
while {[llength $rising] > 1 && [first_stage [lindex $rising end] $clock]} {
  set moved [linsert $moved 0 [lindex $rising end]]
  set rising [lrange $rising 0 end-1]
}
foreach flop $moved {
  puts "eco: synchroniser first stage [$flop getName] follows the falling-edge flops"
}
set order [concat $falling $moved $rising]

# Follow the edits in the global routes
global_route -start_incremental

# Reconnect each hop whose source changes
set touched_nets {}
set record [open $report_dir/chain7_head_hops.txt w]
puts $record "# hop\tsink\told source\tnew source"
set source_net $in_net
set source_name [$in_buffer getName]
set cut_cells {}
foreach flop $order {
  set si [$flop findITerm SI]
  lassign [hop_source [$si getNet]] kind old_source cells
  set old_name [expr {$kind eq "port" ? [$in_buffer getName] : [$old_source getName]}]
  set wanted [expr {$source_net eq $in_net ? "port" : "flop"}]
  set same [expr {$kind eq $wanted && ($kind eq "port" || $old_source eq [[net_driver $source_net] getInst])}]
  if {!$same} {
    set old_net [$si getNet]
    $si disconnect
    $si connect $source_net
    lappend touched_nets $old_net $source_net
    foreach inst $cells {
      if {$inst ne $in_buffer} {
        lappend cut_cells $inst
      }
    }
    puts $record "hop\t[$flop getName]/SI\t$old_name\t$source_name"
    puts "eco: [$flop getName]/SI from $source_name, was $old_name"
  }
  set source_net [[$flop findITerm QN] getNet]
  set source_name [$flop getName]
}
if {[lindex $order end] ne $last} {
  set old_net [$out_entry getNet]
  $out_entry disconnect
  $out_entry connect $source_net
  lappend touched_nets $old_net $source_net
  puts $record "hop\t[[$out_entry getInst] getName]/A\t[$last getName]\t$source_name"
  puts "eco: scan_out path [[$out_entry getInst] getName] from $source_name, was [$last getName]"
}

# Name the cells that served a cut hop
# They keep their place, and the record says what each now drives.
foreach inst [lsort -unique $cut_cells] {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $record "cell\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {[llength $loads] ? [join $loads { }] : {nothing}}]"
  puts "eco: [$inst getName] now drives [expr {[llength $loads] ? [join $loads { }] : {nothing}}]"
}

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  puts $record "net\t[$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $record
puts "eco: [llength $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
count_misses routed

# Check that no cell came or went
set cells_after [lsort [lmap inst [$block getInsts] {$inst getName}]]
if {$cells_after ne $cells_before} {
  error "the ECO changed the cells of the layout"
}
check_placement
save_stage eco
