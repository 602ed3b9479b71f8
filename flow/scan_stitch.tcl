# Scan chain stitching

source $flow_dir/scan_procs.tcl

# Set the chain count and the band of rows that the ordering sweeps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_chains 7
set chain_band [expr {round(2.7 * $dbu)}]

# Order flops in bands of rows, the direction alternating from band to band
proc serpentine {flops downward} {
  set banded {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend banded [list [expr {$y / $::chain_band}] $x $flop]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $banded $band]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Order a stripe down its west half and back up its east half, so both ends face north
proc stripe_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Group the scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_by_clock [register_clock $inst] $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni {clk sensor_clk}} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops are not clocked from clk or sensor_clk (found '$clock')"
  }
}

# Split the clk flops into stripes of equal count, west to east
set clk_flops [lsort -integer -index 1 [lmap flop [dict get $flops_by_clock clk] {list $flop {*}[centre $flop]}]]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  lappend chains [stripe_order [lmap item [lrange $clk_flops $first $last] {lindex $item 0}]]
}
lappend chains [stripe_order [dict get $flops_by_clock sensor_clk]]

# Choose where the falling-edge flops go
# At the head, a falling-edge flop takes scan_in on the falling edge and hands its bit to
# the first rising-edge flop on the next rising edge, so every flop holds a bit of its
# own. The layouts of releases 1.0 to 1.3 put them at the tail, where such a flop takes
# its predecessor's bit within the same shift cycle. The two then hold one bit, and the
# predecessor's capture is overwritten before it reaches scan_out. Those builds set
# SCAN_FALLING_EDGE to tail, so that they still rebuild to their released checksums.
set falling_edge_place [setting SCAN_FALLING_EDGE head]
if {$falling_edge_place ni {head tail}} {
  error "SCAN_FALLING_EDGE is '$falling_edge_place', not head or tail"
}
puts "scan stitch: falling-edge flops at the $falling_edge_place of their chain"

proc split_by_edge {order} {
  set rising {}
  set falling {}
  foreach flop $order {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [list $rising $falling]
}

# Move the falling-edge flops to the head
if {$falling_edge_place eq "head"} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [split_by_edge [lindex $chains $chain]] rising falling
    if {[llength $falling] > 0} {
      puts "chain $chain starts on [llength $falling] falling-edge flops"
    }
    lset chains $chain [concat $falling $rising]
  }
}

# Move a synchroniser's first stage away from the end of its chain
set clocks [concat [lrepeat $clock_chains clk] sensor_clk]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [lindex $clocks $chain]
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [first_stage [lindex $order $end] $clock]} {
    incr end -1
  }
  if {$end < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  set last [lindex $order $end]
  set order [concat [lreplace $order $end $end] [list $last]]
  lset chains $chain $order
}

# Move the falling-edge flops to the tail, as releases 1.0 to 1.3 have them
if {$falling_edge_place eq "tail"} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [split_by_edge [lindex $chains $chain]] rising falling
    if {[llength $falling] > 0} {
      puts "chain $chain ends on [llength $falling] falling-edge flops"
    }
    lset chains $chain [concat $rising $falling]
  }
}

# Tell whether a pin is held by a tie cell
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match TIE* [[[$candidate getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Connect each chain from scan_in to scan_out
# The scan flops have only QN, so every stage inverts the shifted data.
set out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    error "scan_in\[$chain\] has no net"
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop in place of the constant that the RTL gives it
  set out_net [$out_bterm getNet]
  if {[llength [$out_net getBTerms]] != 1} {
    error "scan_out\[$chain\] shares its net with another port"
  }
  set buffer NULL
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $driver_master] && [tied [$driver findITerm A]]} {
      set buffer $driver
      [$buffer findITerm A] disconnect
    } else {
      error "scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not by a constant"
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan chain %d on %s: %d flops" $chain [lindex $clocks $chain] [llength $order]]
}

# Split sinks in halves across their longer side until each group is small enough
proc cluster {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cluster [lrange $sorted $half end] $limit]]
}

# Build the scan_en buffer tree
# The loads are halved across their longer side until a group holds at most 24, each group
# gets a buffer at its centre, and the buffers are grouped again by twelves until the port
# drives no more than twelve. The flow leaves scan_en free, so repair sizes and buffers the
# tree for its slew limit after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
}
set level 0
set limit 24
set master [[ord::get_db] findMaster $scan_buffer_master]
while {[llength $sinks] > 12} {
  set next {}
  set index 0
  foreach group [cluster $sinks $limit] {
    set name "scan_en_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en level $level: $index buffers"
  set sinks $next
  set limit 12
  set master [[ord::get_db] findMaster $scan_root_master]
  incr level
}
