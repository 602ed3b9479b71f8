# Sign-off settings shared by the block, its ECOs and its speed grade

# Sensor views, as their generator writes them ('make sensor-views')
[[rebuilt]]
committed = "views/thermal_sensor.lef"
built = "build/sfc/sensor_views/thermal_sensor.lef"

[[rebuilt]]
committed = "views/thermal_sensor_*.lib"
built = "build/sfc/sensor_views/thermal_sensor_*.lib"

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63 to 51 of every result and response beat are zero"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]"]
reason = "bits 62 to 58 are reserved in pixel and configuration beats alike, and ignored"

# Scan ports in the functional and capture modes
# The specification budgets them only in scan shift. In the functional and
# capture modes they stay timed, with 30% of their clock's period, since the
# stitched chains start and end on them.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0, 30]
output_pct = [0, 30]

# Resets, asserted and released on their own clocks
[[crossing]]
scheme = "reset"
from = ["rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "each reset port reaches only its synchroniser, which asserts and releases the internal reset through flops on its own clock"

# Handshake levels, the sensor tick and the sensor reset
[[crossing]]
scheme = "synchroniser"
from = [
    "u_thermal.control_request$*",
    "u_thermal.control_ack$*",
    "u_thermal.code_request$*",
    "u_thermal.code_ack$*",
    "u_thermal.sensor_tick$*",
    "u_sensor_reset.release_n$*",
]
reason = "four-phase request and acknowledge levels, the sensor clock's tick and the sensor reset, each into a two-flop synchroniser"

# Data held behind the handshakes
[[crossing]]
scheme = "qualified"
from = [
    "u_thermal.control_hold_enable$*",
    "u_thermal.control_hold_interval*",
    "u_thermal.code_hold*",
]
reason = "the control word and the code are held from before the request until the acknowledge, and taken only while the synchronised request is seen"

# Scan, stitched during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the scan flops and chains are put in after synthesis, and the RTL ties the scan outputs low"

# Power of the functional workload
[power]
mode = "func"
