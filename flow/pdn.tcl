# Power grid of sfc

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# The M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_strap_pitch -offset 2.0

# Add M7 straps over the macros that a configuration names
# A macro far from the last M8 and M9 straps can need more M7 than the grid's pitch gives
# when the self-test runs it. The added pairs lie midway between the regular ones and
# within the macro's width, and run the core's height as every strap of the grid does.
foreach name $m7_extra_instances {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the added M7 straps"
  }
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $core_left}]
  set right [expr {[microns [$box xMax]] - $core_left}]
  set first [expr {2.0 + $m7_strap_pitch / 2}]
  set offset [expr {$first + ceil(($left - $first) / $m7_strap_pitch) * $m7_strap_pitch}]
  set count [expr {int(floor(($right - 2 * 0.544 - 0.128 - $offset) / $m7_strap_pitch)) + 1}]
  if {$count < 1} {
    error "$name is too narrow for an added M7 pair"
  }
  puts [format "M7 straps: %d pairs added over %s from %.3f um" $count $name [expr {$core_left + $offset}]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_strap_pitch -offset $offset \
    -number_of_straps $count
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0

# Connect the layers
# Set the V6, V7 and V8 cut pitch, because the default arrays break the 45 nm and 57 nm cut
# spacing of the design rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tie the memories' M4 rails to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $band_master $delay_master] -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

# Tie the sensor's M4 rails to the M5 straps above it
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $sensor_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sensor -layers {M4 M5}

pdngen
