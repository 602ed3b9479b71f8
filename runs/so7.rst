Sign-off run 7: make signoff from a clean checkout, SIGNOFF PASS
================================================================

Run 7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``7d02e32`` with an empty HOME. It rebuilt every stage, from synthesis to the
ECO stage and the GDS, in 2 minutes 18 s (the final DEF equals that of layout
run x7, byte for byte), then ran the whole sign-off in 13 minutes 40 s::

    PASS  electrical   13 of 13 items passed, 231 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  routing      5 of 5 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 659 s
            note: survivor 107 (control): rtl/sfc_gather.v:70: 'read_last_known & ~far_y[13]' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 749 s
    PASS  gatesim      20 of 20 items passed, 792 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` holds its figures. Every project check passed on its
layout::

    PASS  aspect: 1.400:1, die 231.336 x 165.240 um (38226 um2), core 227.016 x 160.920 um
    PASS  utilisation: 55.7% (6997 um2 of cells and taps, 13353 um2 of macros, 36531 um2 of core)
    PASS  sensor VDD drop: 3.14 mV at u_sensor/VDD, 0.449% of 0.700 V
    PASS  sensor VSS drop: 2.59 mV at u_sensor/VSS, 0.370% of 0.700 V
    PASS  sensor code min, func FF: 8.5 ps
    floorplan-note: doc/floorplan_tables.rst matches build/sfc/final.def
    vt share: PASS, SLVT 1.7% of cells against at most 32%
    check: project checks PASS

The four-state reset check and the scan shift through all eight chains of
the final netlist passed as part of those checks.

=======================  ===================  ===================
figure                   run 6                run 7
=======================  ===================  ===================
die                      234.144 x 168.480    231.336 x 165.240
die area                 39,449 um2           38,226 um2
placed cells             49,029               40,618
cell area                7,439 um2            6,761 um2
utilisation              55.7%                55.7%
setup, func SS           +29.5 ps             +25.1 ps
hold, FF                 +6.3 ps              +1.5 ps
clock skew               36 ps                27 ps
power                    164.2 mW             163.4 mW
IR drop                  1.70%                1.60%
scan enable slew         361 ps (open)        met
hold buffers             8,599                800
=======================  ===================  ===================

The make target then failed in the views that it builds after the sign-off.
The Liberty check found ``scan_out[7]`` with a ``falling_edge`` arc where it
expected a rising one::

    MISSING arc scan_out[7] late rise to sensor_clk: 20304.73 ps in the run, no rising_edge table in the Liberty
    UNEXPECTED arc scan_out[7] falling_edge to sensor_clk (line 11341): not checked
    liberty check: FAIL, 5 faults in 624 compared figures

The reordered chain 7 now ends on ``u_thermal.sensor_start``, the one flop of
the block that takes the falling edge (it drives the sensor's ``start`` half
a period before the sensor samples it), so ``scan_out[7]`` changes on the
falling edge of ``sensor_clk``. The model was right and the check was not. It
now adds the clock's fall time from the view constraints to a
``falling_edge`` arc, and ``make views`` then passed on this run's layout
(628 figures, ``manifest: ... sign-off verdict PASS``). The views are built
again by the release run.

Not judged by this run: antenna rules (the kit has none), and 837 of the
30,189 compare points of the rtl check, which rest on random cycles (the
equivalence check proved the netlist).
