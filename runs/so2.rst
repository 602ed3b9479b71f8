Sign-off run 2: two slew misses left
====================================

The second whole run, with ``--record``, passed 27 checks and failed two::

    fail slew/func/SS: 2 pins over; worst u_check.check_reason[0]$_DFF_P_/SE 0.3232 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row sfc:record: remove the row
    figures: ... setup_slack_ns=0.029539 hold_slack_ns=0.006112 power_mw=164.41 ...

Both slew misses are scan enable pins on one leaf of 16 loads, 3 ps over the
limit at the slow corner. The leaves now take at most 12 loads. The record row
was the first written, so its pending row goes. Setup was +29.5 ps at the slow
corner and hold +6.1 ps at the fast one, static IR drop 1.665% (the sensor's
pins 0.44% on VDD and 0.36% on VSS, from the project's sensor check on the
same run), power 164.4 mW, and the layout routed with no marker.
