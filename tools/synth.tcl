# sfc synthesis

set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set contexts $::env(CONTEXTS)
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, LVT and SLVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Read the RVT libraries with every cell barred
# The constraints name BUFx4_ASAP7_75t_R as the driver of each input, and the
# clock gate wrapper instantiates ICGx1_ASAP7_75t_R. Their libraries are read
# only to time these cells, so that synthesis maps to LVT and SLVT alone.
read_liberty -dont_use *_ASAP7_75t_R [list \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# Read the macros last, since the first library sets the units
read_liberty [list \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeram_256x128.lib]
set sensor_lib views/thermal_sensor_ss.lib
set sensor_stub {}
if {[file exists $sensor_lib]} {
    read_liberty $sensor_lib
} else {
    puts "synth: $sensor_lib not found, thermal_sensor stays a black box"
    read_rtl -blackbox thermal_sensor
    set sensor_stub views/thermal_sensor.v
}

# Bar cells that scan or layout can't use
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come only from the scan
# swap, and the thin cells crowd the pins.
# A configuration may bar more cells. Release 3.0 bars the full adder FAx1, whose SN output
# is timed from its own CON output. write_timing_model leaves that output-to-output arc out,
# so a port path through it came out 5.4 ps optimistic in the hand-off model.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the RTL
read_rtl -top $top -parameter CONTEXTS=$contexts {*}$::env(RTL_FILES) {*}$sensor_stub

# Keep every register of the RTL under its own name
# Constant and equal registers would otherwise be joined, which the register
# by register check against the RTL can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build for the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC)

# Time the ports from the registers' clock edge
# The budgets count from the mean clock arrival at the registers once the tree is built.
# Before it they are on the real clock, where synthesis takes the tree's depth off every
# output. At 833 ps that put s_axis_tready 228 ps short, and synthesis then built the
# whole clock for area. A given latency of 0 leaves the tree out.
if {[info exists ::env(SYNTH_CLOCK_LATENCY)] && $::env(SYNTH_CLOCK_LATENCY) ne ""} {
    set_clock_latency $::env(SYNTH_CLOCK_LATENCY) [get_clocks {clk sensor_clk}]
}

# Raise the late derate 5% above the layout's
# Synthesis spends all spare time on area, so without this margin the paths
# leave it just meeting the clock and miss it once placed.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -stages $out/stages
write_hints $out/stages

# Report timing and cells
report_results
report_checks -path_count 10 -group_path_count 10
report_cell_usage

# Count the SLVT share
set cells 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "synth: CONTEXTS %d, %d standard cells, %d SLVT (%.1f%%)" $contexts $cells $slvt $share]
set summary [open $out/cells.txt w]
puts $summary "contexts $contexts"
puts $summary "cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_percent %.2f" $share]
close $summary

write_netlist $::env(SYNTH_NETLIST)

if {$share > 32.0} {
    puts "synth: SLVT share [format %.1f $share]% is above 32%"
    exit 1
}
