# Spare cells for metal-only ECOs

# Set the group's cells and the pitch of the array
# A group holds common gates and one scan flop, with every data input on a tie cell of
# its own. The flop's clock pin joins clk, so that the tree reaches it and every register
# stays clocked. The groups stand on a square grid over the standard cell area, named
# spare_ROW_COLUMN_KIND so that an ECO finds them by name and place.
set spare_pitch [setting SPARE_PITCH 0]
set spare_kinds {
  nand NAND2xp5_ASAP7_75t_L
  nor NOR2xp33_ASAP7_75t_L
  inv_a INVx1_ASAP7_75t_L
  inv_b INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  aoi AOI21xp5_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

if {$spare_pitch > 0} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set clock_net [[$block findBTerm clk] getNet]

  # Keep the groups off the macros, the sensor and a margin around them
  set margin [expr {round(3.0 * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Place one group at each free grid point
  set groups 0
  set row 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $margin} {incr y $pitch} {
    set column 0
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $margin} {incr x $pitch} {
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        set prefix spare_${row}_${column}
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach {kind master_name} $spare_kinds {
          set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
              continue
            }
            if {[$mterm getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          # Keep repair off the gates. The flop stays free, since the clock tree builder
          # stops on a flop that it may not touch.
          if {$kind ne "flop"} {
            $inst setDoNotTouch 1
          }
        }
        incr groups
      }
      incr column
    }
    incr row
  }
  puts "spares: $groups groups of [expr {[llength $spare_kinds] / 2 + 1}] cells at a pitch of $spare_pitch um"
}
