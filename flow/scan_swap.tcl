# Scan flop swap

# Pair each flop with the scan flop of the same function and drive
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Find scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Find the register behind a data pin, through buffers and inverters
proc feeding_register {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Keep the reset synchronisers off the chains
# These are the flops with an asynchronous clear and the two flops after each of them.
set kept {}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    dict set kept [$inst getName] 0
  }
}
foreach stage {1 2} {
  foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]] || [dict exists $kept [$inst getName]]} {
      continue
    }
    set source [feeding_register $inst]
    if {$source ne "NULL" && [dict exists $kept [$source getName]] && [dict get $kept [$source getName]] == $stage - 1} {
      dict set kept [$inst getName] $stage
    }
  }
}

# Find the flops to swap
set swaps {}
set untwinned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind vt]} {
    continue
  }
  if {[dict exists $kept [$inst getName]]} {
    continue
  }
  if {[dict exists $scan_twins $kind]} {
    lappend swaps $inst [$db findMaster [dict get $scan_twins $kind]$vt]
  } else {
    lappend untwinned "[$inst getName] ($master_name)"
  }
}
if {[llength $untwinned] > 0} {
  error "flops without a scan twin: [lrange $untwinned 0 9]"
}

# Rebuild each flop as its twin under the same name
# The twin has two more pins, which a swap of masters refuses, so the instance is made anew
# on the same nets, with its scan enable on scan_en.
foreach {inst twin} $swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan swap: [expr {[llength $swaps] / 2}] flops swapped, [dict size $kept] kept out: [dict keys $kept]"
