# sfc scan shift mode

# Core period
# The crossings are bounded by the functional core period, 1000 ps, or by a
# speed grade's own, given in ps as the mode variable CORE_PERIOD, which its
# flow sets in the environment.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk sensor_clk}]
}

# Test controls
# From release 3.2 (mode variable SCAN_EN_TIMED) scan_en is free and bounded, below.
if {![info exists ::env(SCAN_EN_TIMED)]} {
    # Hold scan_en high so that every flop loads from its chain and every clock
    # gate stays open through its test enable.
    set_case_analysis 1 [get_ports scan_en]
}
# Hold test_mode high so that the reset ports drive the internal resets
# directly, as the tester needs while it shifts.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports safety_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
# The sensor's code and done are valid 4 ns after its clock edge, and no earliest time is
# given, so they may change at the edge. Its views carry the latest time, and the early
# derate of 0 times the hold of the flops that take them with no delay at all.
set_timing_derate -early 0.0 -cell_delay [get_lib_cells */thermal_sensor]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set sensor_clock [at_mean_arrival sensor_clk]

# Ports on clk
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] s_axis_tlast s_axis_tdest[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast m_axis_tdest[*]
    safety_temp_code[*] safety_temp_valid safety_overtemp
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on sensor_clk, chain 7
set_input_delay {*}$sensor_clock -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$sensor_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$sensor_clock -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$sensor_clock -min 0 [get_ports {scan_out[7]}]

# scan_en, from release 3.2
if {[info exists ::env(SCAN_EN_TIMED)]} {
    # The tester changes scan_en only while the clocks are stopped, between the shifts and
    # the capture pulses, so scan_en has no clock. It is bounded by one core period, the
    # longest bound that the limits allow and well inside the shift period that it must
    # settle in, to every scan enable and clock gate test enable, and hold is not checked.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Resets
# Hold both resets inactive, as the tester does while it shifts. With
# test_mode high they drive the internal resets straight from the ports, so
# a reset would otherwise reach s_axis_tready within the shift budgets.
set_case_analysis 1 [get_ports {rst_n sensor_rst_n}]

# Clock domain crossings
# The functional paths between clk and sensor_clk stay in the netlist in this
# mode. They end in synchronisers or in held data, so each direction is
# bounded by one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
