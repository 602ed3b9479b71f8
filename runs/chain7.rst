ECO chain7_head: layout runs h1 and h2
======================================

Run h1 applies ``eco/chain7_head/eco.tcl`` to the final database of release
1.1 (``build/sfc_band_write_delay``), and run h2 to that of the 1.2 GHz grade
(``build/sfc_1200``), each into its own build folder. Both rebuilt their start
from the committed files to the checksums of its release notes first (DEF
``ce525792...`` and ``7fe18910...``). Sign-off runs 15 and 16 then ran the
whole sign-off of ``signoff/sfc_chain7_head.toml`` and
``signoff/sfc_1200_chain7_head.toml`` with ``--record`` on these layouts.

Hops
----

Release 1.1's chain 7 ended ``... code_hold[7], u_code_ack_sync.meta,
sensor_start``. With only the falling-edge flop moved, as the plan has it,
the chain would end on ``u_thermal.u_code_ack_sync.meta``, the first stage of
a synchroniser, so the ECO puts that stage behind ``sensor_start``. The
grade's chain ended ``... elapsed[8], elapsed[12], sensor_start`` and needs
the plan's three hops.

From ``reports/chain7_head_hops.txt`` of each run::

   h1  u_thermal.sensor_start$_DFF_N_/SI              was u_code_ack_sync.meta  now input4693 (scan_in[7])
       u_thermal.u_code_ack_sync.meta$_DFF_P_/SI      was code_hold[7]          now sensor_start
       u_thermal.elapsed[2]$_DFFE_PP_/SI              was input4693             now u_code_ack_sync.meta
       rebuffer934/A (path to scan_out[7])            was sensor_start          now code_hold[7]
       nets routed again: _03450_ _08861_ _08955_ _10969_ net4693

   h2  u_thermal.sensor_start$_DFF_N_/SI              was elapsed[12]           now input5531 (scan_in[7])
       u_thermal.active_interval[1]$_DFFE_PP_/SI      was input5531             now sensor_start
       rebuffer1398/A (path to scan_out[7])           was sensor_start          now elapsed[12]
       nets routed again: _08766_ _08890_ _10998_ net5531

In both layouts ``sensor_start``'s QN feeds one inverter, whose output drives
the sensor's ``start`` pin and the scan inverter ``rebuffer934`` (h1) or
``rebuffer1398`` (h2). The scan inverter is the first cell on the way to
``scan_out[7]`` that serves scan alone, so it takes the new last flop, and
the sensor keeps its driver. No cell was left serving only a cut hop. The
first run of h1 stopped at the start, because the trace took the net of
``scan_out[7]`` itself for the port at the far end. The trace now ends only
at an input port.

Results
-------

Setup and hold are the ECO session's own estimate in the functional mode
(before and after the routing) and the sign-off's (runs 15 and 16).

===  =========================  =========================  ========================================  ==============================
run  ECO session, before        ECO session, routed        sign-off                                  frozen and goals
===  =========================  =========================  ========================================  ==============================
h1   setup +24.1 ps, hold +3.1  setup +24.1 ps, hold +3.1  setup +27.3 ps SS, hold +1.30 ps FF       6 of 6 kept; 0 cells added,
                                                                                                      removed, resized or moved;
                                                                                                      5 nets rerouted
h2   setup +11.3 ps, hold +3.1  setup +11.3 ps, hold +3.1  setup +15.6 ps SS, hold +2.21 ps FF       6 of 6 kept; 0 cells; 4 nets
===  =========================  =========================  ========================================  ==============================

The new hops in shift, from each sign-off's ``timing/shift`` reports:

=======================================================  =========  =========  =========  =========
hop (grade, run 16)                                      setup SS   setup FF   hold SS    hold FF
=======================================================  =========  =========  =========  =========
``scan_in[7]`` to ``sensor_start`` SI, falling edge      +1.875 ns  +1.917 ns  +5.007 ns  +4.998 ns
``sensor_start`` to ``active_interval[1]`` SI            +4.852 ns  +4.908 ns  +5.061 ns  +5.024 ns
``elapsed[12]`` to ``scan_out[7]``                       +6.713 ns  +6.840 ns  +0.213 ns  +0.105 ns
=======================================================  =========  =========  =========  =========

The block's hops (run 15) are in the design review, section Review of the
metal-only ECO chain7_head. Release 1.1's worst hold at FF was +1.35 ps, and
run 15 reads +1.30 ps after the 5 nets were routed again.

Final DEF and GDS: h1 ``d7bb5294...`` and ``cb5be7bf...``, h2 ``17a25f50...``
and ``5f25b3f7...``. Each ECO was run twice and gave the same final DEF.

Tests
-----

``make chain-cycles-check`` passes on both ECO netlists, with chain 7 at 62
flops and 62 shift cycles, and fails on the netlists of releases 1.1 and 1.3
(chain 7: 62 flops, 61 shift cycles). ``make chain7-scan-shift`` passes on
both (chain 7: 62 shift cycles, 61 from scan_in to scan_out), and ``make
chain7-capture-test`` passes 4 loads on each with 9,000 bits compared and
every one of the 9,000 scan flops named by an unloaded bit of its own.

The locked capture bench fails its load of all ones on both ECO netlists:
with ``sensor_clk`` stopped high before its falling edge, the head flop still
holds the bit that its successor has just taken, and the two have opposite
inversions. Its three random loads pass with 8,999 bits compared. Run 15
ended SIGNOFF FAIL on this alone, since its fault
``clock_gate_test_enable_on_test_mode`` still ran the locked bench, which then
failed without the fault. Both configurations now run the release's copy
(``make chain7-capture-test``), and run 16 passed both faults and ended
SIGNOFF PASS with 31 checks.
