# sfc functional mode

# Core period
# The block runs clk at 1000 ps. A speed grade gives its own period in ps as
# the mode variable CORE_PERIOD, which its flow sets in the environment.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name sensor_clk -period 40000 [get_ports sensor_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk sensor_clk}]
}

# Test controls
# Hold scan_en low so that every flop captures its functional data and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that both resets pass through their synchronisers.
set_case_analysis 0 [get_ports test_mode]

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

# Input stream, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] s_axis_tlast s_axis_tdest[*]}]
set_input_delay {*}$core_clock -max 450 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Output stream, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast m_axis_tdest[*]}]
set_output_delay {*}$core_clock -max 400 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Safety manager, south edge
set safety_outputs [get_ports {safety_temp_code[*] safety_temp_valid safety_overtemp}]
set_output_delay {*}$core_clock -max 550 $safety_outputs
set_output_delay {*}$core_clock -min 0 $safety_outputs

# Scan ports, north edge
# The chains carry nothing in this mode, but their first and last flops are
# still on the ports. They get 30% of their clock's period so that these
# paths stay timed for setup and hold. Chain 7 runs on sensor_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {round(0.3 * $core_period)}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {round(0.3 * $core_period)}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$sensor_clock -max 12000 [get_ports {scan_in[7]}]
set_input_delay {*}$sensor_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$sensor_clock -max 12000 [get_ports {scan_out[7]}]
set_output_delay {*}$sensor_clock -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and sensor_rst_n have no clock. Each is bounded by one core period to
# the flops that it clears, and removal is left to the synchronisers, which
# release the internal resets on their own clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n sensor_rst_n}]
set_false_path -hold -from [get_ports {rst_n sensor_rst_n}]

# Clock domain crossings
# clk and sensor_clk are asynchronous. Every path between them ends in a
# synchroniser or in data held stable behind a four-phase handshake, so each
# direction is bounded by one core period in place of a clocked check, and hold
# is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
