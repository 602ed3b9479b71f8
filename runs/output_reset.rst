Release 3.2: layout runs m1 and m2, sign-off runs 32 and 33
===========================================================

Release 3.2 is release 3.1's copy of the sources with ``eco/output_reset``'s
RTL and test patches, synthesized at 833 ps and laid out with release 3.1's
settings in ``build/sfc_compact_1200_output_reset`` (``make
output-reset-layout``, 8 threads). It mends three faults of release 3.1 and
times ``scan_en`` in the shift mode.

Faults and tests
----------------

The bench was first run on two copies at 0.833 ns: release 3.1's sources with
the new test patch, and the same with the RTL patch. On the first, every new
check fails where the specification is broken::

   BENCH FAIL [5829] m_axis_tvalid is 1 in cycle 2 after rst_n fell, while the core reset is high
   BENCH FAIL [1554747] m_axis_tdata 00000bc1ff95ffe4 in cycle 0 of a run, where the last beat sent was 0004000000000000
   %Error: sfc_band.v:388: Assertion failed in sfc_tb.dut.u_band.g_bank[1]

The first comes from ``reset_core`` (and ``reset_both``), the second from the
self-test run that ``selftest`` now requests after an ``rst_n`` that cut a
result in flight, the third from ``handoff`` at tile C's write of band row
64. With the error limit raised, the band check fires 585 times in
``handoff``, 584 of them in its section of mixed widths, and the run still
ends in BENCH PASS, so the data path was right. With the RTL patch all 12
runs pass, and the 10 runs that the test patch does not touch give the same
logs and cases as before. The sign-off's configuration plants the 3.1 RTL
under the new tests as three faults, and each is caught (runs 32 and 33).

The output stage now clears on a reset taken from the synchroniser's third
stage (``delay_n``), high one cycle ahead of the internal reset, and that
reset closes the output data register's clock gate. Synthesis drops the band
checks, so the netlist changes only in the output stage: 43,788 cells against
43,584 for release 3.1.

Run m1 and sign-off run 32
--------------------------

Run m1 used a first form of the shift constraint: ``scan_en`` an input on both
shift clocks with the 3 ns budget of the other scan inputs, and a false path
for its arrival on the other clock. In a timing trial of the layout it met
the shift period by 5.49 ns at the worst clock gate test enable, and hold by
58.7 ps at SS. Sign-off run 32 passed every check but two::

   FAIL  constrained  25 of 26 items passed, 609 s
         fail crossings/shift: clk to sensor_clk: no bound on the paths to u_thermal.active_enable$_DFFE_PP_/SE, ...
   ERROR rebuilt      0 of 1 items passed, 0 s
         error run: rebuilt.built: there is no file build/sfc/sensor_views/thermal_sensor.lef

The sign-off counts the false paths as crossings without a bound, and the
limits allow no ``set_max_delay`` longer than one core period. The
``rebuilt`` error came from a build folder in which ``make sensor-views`` had
not yet run. Its setup was +11.4 ps at SS and hold +5.0 ps at FF.

Since the tester changes ``scan_en`` only with the clocks stopped, the shift
mode now takes it as an input with no clock, bounded like the resets by one
core period (833 ps) to every scan enable and clock gate test enable, with
hold not checked. m1 missed that bound by 0.514 ns: the flow had left
``scan_en`` untimed, and repair had built its tree into a chain of 13
buffers, each driving about 65 enables and the next::

   Startpoint: scan_en (input port)
   Endpoint: u_triangulate.g_stage_gate[20].u_gate.u_icg
       0.052 ^ input5173/Y (BUFx2_ASAP7_75t_L)
       0.361 ^ rebuffer3956/Y (BUFx12_ASAP7_75t_L)
       ...
       1.252 ^ rebuffer2710/Y (BUFx12_ASAP7_75t_L)
       1.264   data arrival time
      -0.514   slack (VIOLATED)

Run m2 and sign-off run 33
--------------------------

With ``SCAN_EN_TIMED`` the flow reads the same bound, so repair keeps the tree
within it. Run m2 is the same netlist laid out again with that setting. Its
tree has 484 buffers and inverters in 14 levels (216 in release 3.1).

=================  =========  =====  =====  ============  ==============
figure             placement  tree   route  ECO stage     sign-off
=================  =========  =====  =====  ============  ==============
m1 setup at SS     -          -      -      +7.0          +11.4
m1 hold at FF      -          -      -      +6.07         +5.0
m2 setup at SS     +35.6      +25.0  +20.5  +26.5         +30.6
m2 hold at FF      -          +0.1   0.0    +6.06         +4.9
=================  =========  =====  =====  ============  ==============

Figures are in ps. m1's stage reports were overwritten by m2, so only its ECO
stage and sign-off figures are kept. Sign-off run 33 (``--record``) of m2
gave SIGNOFF PASS, 30 checks, and wrote ``runs/signoff.csv``::

   PASS  constrained  26 of 26 items passed, 799 s
         note: timed by set_max_delay alone, with no port budget: rst_n, scan_en, sensor_rst_n
   PASS  faults       5 of 5 items passed, 140 s
   SIGNOFF PASS sfc_compact_1200_output_reset: 30 passed; not applicable: frozen, antenna, levels, record

==========================  ==========================  ==========================
figure                      release 3.1 (k2, run 30)    release 3.2 (m2, run 33)
==========================  ==========================  ==========================
setup, func                 +18.6 / +117.2 / +151.6     +30.6 / +128.0 / +164.7
setup, shift                +673.2                      +209.5 (``scan_en``)
hold                        +8.6 / +7.7 / +5.0          +13.4 / +7.5 / +4.9
IR drop VDD, VSS            2.11%, 2.15%                2.14%, 2.18%
power (TT)                  197.2 mW                    197.9 mW
cells                       43,584 / 49,643             43,788 / 50,151
utilisation                 64.6%                       64.7%
overflow after incremental  9                           8
SLVT share                  2.1%                        5.7%
coverage                    1,122 lines, 501 branches   1,132 lines, 504 branches
==========================  ==========================  ==========================

Setup and hold are given at SS, TT and FF (ps), cells synthesized and in the
final netlist. The shift mode's worst setup is now the ``scan_en`` bound, from
the port to ``u_delay.skid_flow[1][3]``'s SE pin. Router markers at the macro
pin edges: 0. Releases 3.0 and 3.1 rebuilt to their final DEF and GDS
checksums with the flow change, since it acts only with ``SCAN_EN_TIMED``.
