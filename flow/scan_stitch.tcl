# Scan chain stitching

# Set the chain count and the band of rows that the ordering sweeps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_chains 7
set chain_band [expr {round(2.7 * $dbu)}]

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the register behind a data pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"} {
      return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc register_clock {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [clock_port $iterm]
    }
  }
  return ""
}

# A synchroniser's first stage takes its data from a register on the other clock.
proc first_stage {inst clock} {
  set source [driving_register [$inst findITerm D]]
  return [expr {$source ne "NULL" && [register_clock $source] ne $clock}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Put the falling-edge flops at the end of their chain
# Inside a chain of rising-edge flops, a falling-edge flop passes its predecessor's bit on
# to its successor within one shift cycle, so the two hold one load bit between them and
# can't be loaded apart. At the end it only delays scan_out by half a cycle.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set rising {}
  set falling {}
  foreach flop [lindex $chains $chain] {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  if {[llength $falling] > 0} {
    puts "chain $chain ends on [llength $falling] falling-edge flops"
  }
  lset chains $chain [concat $rising $falling]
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
