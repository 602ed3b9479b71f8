Runs
====

Every layout run that decided something has a row in the table and a record
of its own below. The figures come from the layout tool's reports of that run
(setup and hold at placement and after the tree are its estimates at the slow
and fast corner) or, where a sign-off run is named, from its report. WNS and
hold are in ps, area is the routed or placed standard cell area in um2 with
the taps, and overflow counts the gcell edges over the global route's reduced
capacity (none of them over the real one). ``runs/signoff.csv`` holds the
figures of the last recorded sign-off run, which the sign-off's record check
compares.

======  ==========================  ========  ======  ===  ======  ========  =====  ======  =====================
run     change                      stage     WNS     TNS  hold    overflow  DRC    area    outcome
======  ==========================  ========  ======  ===  ======  ========  =====  ======  =====================
place1  first placement, 8          placed    +53.3   0    -       4         -      6,383   placement met
        contexts
route1  first route                 routed    +9.6    0    +15.0   18        1,548  -       markers at band pins
route2  16 contexts, band pin       routed    +19.2   0    +15.0   -         26     -       markers at one bank
        edges on M5 tracks
route3  M5 blockage inside band     routed    +21.5   0    +14.8   -         1      -       marker at a sensor pin
        pin edges
route4  strap offset clear of       routed    +24.0   0    +15.0   -         5      -       markers at sensor pins
        the sensor pins
route5  sensor obstruction 144 nm   final     +17.3   0    +15.0   -         0      7,733   GDS, 58.6% used
        off its pins
so1     sign-off of route5 layout   sign-off  +30.4   0    +6.4    -         0      7,498   FAIL: shift reset path,
                                                                                            slew, port buffers
so2     shift resets held, ports    sign-off  +29.5   0    +6.1    84        0      7,453   FAIL: 2 scan enable
        buffered, core for 56%                                                              pins 3 ps over slew
so3     scan enable leaves of 12    sign-off  +29.5   0    +6.1    84        0      7,453   same layout as so2
so4     scan enable leaves of 8     sign-off  +29.5   0    +6.3    -         0      7,439   FAIL: 25 scan enable
                                                                                            pins over slew
so5     scan enable buffers moved   sign-off  +29.5   0    +6.3    -         0      7,439   FAIL: same 25 pins,
        to their loads, BUFx6f                                                              from a repair buffer
so6     make signoff, clean clone   sign-off  +29.5   0    +6.3    -         0      7,439   OPEN: only the listed
                                                                                            scan enable slew
hold0   run 6's tree stage with     cts       -       -    -       -         -      -       6,380 ends under the
        the hold histogram                                                                  15 ps margin
x1      SRAM-only margin, delay     eco       +31.9   0    +4.3    -         0      -       4,000 hold buffers
        cells, scan_en free
x2      chains reordered by leaf    eco       +18.8   0    +5.7    -         0      -       2,868 hold buffers
x4      failing ends only, ECO      eco       +10.8   0    +0.05   -         0      -       718 hold buffers,
        stage, die 1.4:1                                                                    port buffer lost
x6      outline at 56%, port        eco       +25.1   0    +1.5    -         0      -       800 hold buffers, all
        buffers kept, ECO aim 3                                                             slack and electrical
x7      x6 at 8 threads             final     +25.1   0    +1.5    -         0      -       DEF equal to x6
so7     make signoff, clean clone   sign-off  +25.1   0    +1.5    -         0      6,761   PASS; views failed a
                                                                                            falling-edge arc
so8     release run, make signoff   sign-off  +25.1   0    +1.5    -         0      6,761   PASS under the release
        --release, clean clone                                                              bars, views built
e1      ECO band_write_delay, each  eco       +27.7   0    +1.3    -         0      6,775   chain 3 over the
        stage behind its input                                                              balance target
e2      chains kept within the      eco       +26.2   0    +1.35   -         0      6,775   every ECO check
        balance target                                                                      passed, record open
so9     make signoff --record,      sign-off  +26.2   0    +1.35   -         0      6,775   PASS on both
        both configurations                                                                 configurations
so10    release run, make signoff   sign-off  +26.2   0    +1.35   -         0      6,775   PASS on both under the
        --release, clean clone                                                              release bars, views
c1      capture mode on the 1.1     sign-off  +26.2   0    +1.35   -         0      6,775   all timing met in three
        layout, timing checks                                                               modes
c2      frozen check on the         sign-off  -       -    -       -         -      -       tool: start equals the
        unchanged 1.1 layout                                                                final layout
so11    capture configuration,      sign-off  +26.2   0    +1.35   -         0      6,775   all but frozen and goals
        --record                                                                            passed, figures recorded
so12    release run, make signoff   sign-off  +26.2   0    +1.35   -         0      6,775   1.0 and 1.1 PASS; 1.2
        --release, clean clone                                                              FAIL on its tool rows
so13    release run of 1.2 without  sign-off  +26.2   0    +1.35   -         0      6,775   PASS on all three under
        the frozen table                                                                    the release bars
g1      grade: synthesis at 833 ps  eco       +8.1    0    +3.1    -         0      -       placed +12.0; ripple
        as at 1.0 GHz                                                                       adders, clock given up
g2      g1 at synthesis effort      placed    +13.3   0    -       -         -      -       no gain
        high
g3      ports timed from the        eco       +24.6   0    +3.1    -         0      -       placed +33.6; sign-off
        registers' edge                                                                     +30.0, frozen pins fail
g4      pins copied from the 1.1    eco       +23.7   0    +3.1    -         0      -       sign-off +29.9; capture
        DEF                                                                                 test fails ones load
g5      chains end on their         sign-off  +15.6   0    +2.21   -         0      6,971   SIGNOFF PASS, recorded
        falling-edge flops                                                                  (the grade)
so14    release run of 1.3, four    sign-off  +15.6   0    +2.21   -         0      6,971   PASS on all four under
        configurations                                                                      the release bars
h1      ECO chain7_head on 1.1: 4   sign-off  +27.3   0    +1.30   -         0      6,775   5 nets rerouted, no cell
        hops                                                                                changed
h2      ECO chain7_head on the      sign-off  +15.6   0    +2.21   -         0      6,971   4 nets rerouted, no cell
        grade: 3 hops                                                                       changed
so15    recorded run of h1          sign-off  +27.3   0    +1.30   -         0      6,775   FAIL: the capture fault
                                                                                            ran the locked bench
so16    recorded run of h2          sign-off  +15.6   0    +2.21   -         0      6,971   SIGNOFF PASS, recorded
so17    release run of 1.4, both    sign-off  +27.3   0    +1.30   -         0      6,775   PASS on both under the
        configurations                                                                      release bars
d1      self-test derivative,       sign-off  +54.0   0    +2.52   -         0      6,938   so18 FAIL: spare flop
        first layout                                                                        clocks unconnected
d2      spare flops on clk          sign-off  +38.8   0    +1.87   -         0      6,932   so19 SIGNOFF PASS,
                                                                                            recorded
d3      band write guard            sign-off  +42.2   0    +1.93   -         0      6,974   so20 SIGNOFF PASS,
                                                                                            recorded
so21    release run of 2.0          sign-off  +42.2   0    +1.93   -         0      6,974   SIGNOFF PASS under the
                                                                                            release bars, 69 min
o1      overtemp_release, first     eco       +34.5   0    -1.0    -         -      -       hold miss at the first
        ECO trial                                                                           spare flop, 3 slew misses
o2      patch within three groups,  sign-off  +42.2   0    +1.93   -         0      6,974   so22 SIGNOFF PASS,
        inverter on the first hop                                                           recorded
so23    release run of 2.1          sign-off  -       -    -       -         -      -       FAIL: no 2.1 sources,
                                                                                            1.0 to 2.0 equal
so24    release run of 2.1          sign-off  +42.2   0    +1.93   -         0      6,974   SIGNOFF PASS under the
                                                                                            release bars, 76 min
c1      3.0, first floorplan, back  routed    +36.0   0    +3.2    -         18     -       macros 4 nm apart break
        to back macros 4 nm apart                                                           M1 to M3 spacing
c2      back-to-back gap of 36 nm   sign-off  +34.7   0    +1.25   5         0      6,920   so25 FAIL: no record;
                                                                                            self-test step 4 3.38%
c3      M7 straps at 5.4 um         sign-off  +31.1   0    +2.2    8         0      6,930   so26 PASS; Liberty check
                                                                                            5.4 ps off at one port
c4      full adder barred in        sign-off  -       -    -0.16   9         0      -       so27 FAIL: one port's
        synthesis                                                                           hold, stopped
c5      ECO stage aimed at 6 ps     sign-off  +29.1   0    +4.0    9         0      7,647   so28 SIGNOFF PASS,
                                                                                            recorded
so29    release run of 3.0          sign-off  +29.1   0    +4.0    -         0      7,647   SIGNOFF PASS under the
                                                                                            release bars; 2.1
                                                                                            compared in a 2nd clone
k1      3.1 trial at 833 ps, grid   sign-off  +18.8   0    +5.5    8         0      -       timing met; self-test
        of 3.0                                                                              step 4 3.11% on VSS
k2      two M7 pairs over macro 3   sign-off  +18.6   0    +5.0    9         0      7,759   so30 SIGNOFF PASS,
        of bank 3                                                                           recorded; step 4 2.81%
so31    release run of 3.1          sign-off  +18.6   0    +5.0    -         0      7,759   SIGNOFF PASS under the
                                                                                            release bars, 1.0 to
                                                                                            3.0 equal, 76 min
m1      3.2, output stage reset     sign-off  +11.4   0    +5.0    -         0      7,747   so32 FAIL: scan_en's
        and band checks mended                                                              false paths; tree 0.51
                                                                                            ns over 833 ps
m2      flow bounds scan_en by one  sign-off  +30.6   0    +4.9    8         0      7,794   so33 SIGNOFF PASS,
        core period                                                                         recorded
so34    release run of 3.2          sign-off  +30.6   0    +4.9    -         0      7,794   SIGNOFF PASS under the
                                                                                            release bars, 1.0 to
                                                                                            3.1 equal
======  ==========================  ========  ======  ===  ======  ========  =====  ======  =====================

Records: ``route1.rst`` (band and sensor pin access, routes 1 to 5),
``so1.rst`` (first whole sign-off), ``so2.rst`` to ``so6.rst``,
``closure.rst`` (layout runs x1 to x7: hold repair, the scan enable tree, the
ECO stage and the outline), ``so7.rst`` and ``so8.rst`` (the release run of
1.0), ``eco_bench.rst`` (the bench of ECO band_write_delay on 1.0 and on the
ECO, and the assertions on the read schedule), ``eco_layout.rst`` (ECO layout runs e1 and e2), ``so9.rst`` and ``so10.rst``
(the release run of 1.1). For x1 to x6, WNS and hold are
the ECO stage's own figures on extracted wires, except x4 and x6, whose
figures are sign-off's (``--only slack,electrical``). For e1, e2 and so9 the
figures are those of the ECO's sign-off, and the area is the ECO's cell area.
so8 is the release run of release 1.0. so9, ``make signoff`` from a clean
checkout, signed off both configurations and recorded ``runs/signoff.csv``,
and so10 is the release run of release 1.1. ``capture.rst`` records the
capture mode on the 1.1 layout (c1, c2), the comparison with function and the
capture test, ``so11.rst`` the recorded run of the capture configuration,
``so12.rst`` the release run of release candidate ``fdbaf2c`` and ``so13.rst``
the release run of release 1.2. Their figures are those of the capture
configuration. ``grade.rst`` records the closure runs g1 to g5 of the 1.2 GHz
grade, whose figures are the ECO stage's (routed) or the grade's sign-off's,
and ``so14.rst`` the release run of release 1.3, whose row gives the grade's
figures. ``chain7.rst`` records ECO chain7_head on both layouts (h1, h2) and
the recorded sign-off runs so15 and so16, whose figures the rows of h1 and h2
give, and ``so17.rst`` the release run of release 1.4, whose row gives the
1.0 GHz block's figures. ``mbist.rst`` records the first layouts of the
self-test derivative (d1, d2), their whole sign-off runs so18 and so19, and
the layout of release 2.0 (d3) with its recorded sign-off run so20, and
``so21.rst`` the release run of release 2.0. ``otr.rst`` records the trials
of ECO overtemp_release (o1, whose figures are the ECO stage's own, and o2) and
the recorded sign-off run so22, ``so23.rst`` a release run of release 2.1
that stopped before the sign-off, and ``so24.rst`` the release run of release
2.1. ``compact.rst`` records the layouts of release 3.0 (c1 to c5) with their
sign-off runs 25 to 28. The figures of c1 are the ECO stage's own, and those
of c2 to c5 the sign-off's, with the overflow after the incremental global
route. ``so29.rst`` records the release run of release 3.0.
``compact_grade.rst`` records the layouts of release 3.1 (k1, k2), with the
sign-off timing run of k1 (``--only slack,electrical``) and the whole,
recorded sign-off run 30 of k2, and the self-test IR drop before and after the
grid change. ``so31.rst`` records the release run of release 3.1.
``output_reset.rst`` records the layouts of release 3.2 (m1, m2), the tests
of its three mended faults on release 3.1's RTL, and sign-off runs 32 and 33,
and ``so34.rst`` the release run of release 3.2.
