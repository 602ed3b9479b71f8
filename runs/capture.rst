Capture runs: the capture mode on the layout of release 1.1
============================================================

Release 1.2 times a third mode, ``capture`` (``constraints/capture.sdc``), on
the routed layout of release 1.1. The mode holds ``scan_en`` at 0,
``test_mode`` at 1 and both reset ports at 1, and keeps the functional clocks,
uncertainty, derates, port budgets and crossing bounds. It differs from the
functional mode only in the reset network, where both internal resets are
constant 0.

Run c1: timing of the capture mode
----------------------------------

Run c1 is ``signoff run signoff/sfc_capture.toml --only
lock,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,goals``
on the 1.1 database (final DEF ``ce525792...``), on 8 threads. Every timing
check passed in the three modes, and the capture entries of the locked
capture limits bound in the sdc check::

    PASS  slack        57 of 57 items passed, 215 s
    PASS  clocks       24 of 24 items passed, 384 s
    PASS  constrained  26 of 26 items passed, 384 s
    PASS  sdc          33 of 33 items passed, 384 s
    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +26.2 ps    +174.6 ps   +256.2 ps   +12.7 ps    +6.2 ps     +1.35 ps
shift    +830.7 ps   +885.1 ps   +913.6 ps   +12.7 ps    +6.2 ps     +1.35 ps
capture  +26.2 ps    +174.6 ps   +256.2 ps   +12.7 ps    +6.2 ps     +1.35 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The scan ports needed a budget in capture, as in function, so the block
settings' ``scan_*`` entry now names both modes. The reset exceptions of the
functional constraints are left out of the capture constraints, because they
match no path while both resets are constants.

Capture against function
------------------------

The worst slack of each mode is the same, but 206 of the 40,718 endpoint
checks differ at SS. ``scripts/mode_slack_diff.py`` compares the endpoint
slacks that the sign-off wrote for the two modes (its timing facts files), and
``scripts/check_capture_paths.tcl`` times the functional worst path of each
changed endpoint again in capture. ``make capture-modes`` runs both at every
corner. The differences at SS (TT and FF are alike):

=============================================  =========  =========================================
group                                          endpoints  cause
=============================================  =========  =========================================
timed in function alone                        9          recovery of the four synchroniser flops
                                                          on ``rst_n`` and ``sensor_rst_n``, the
                                                          bypass gates of the reset ports and the
                                                          sensor side's reset flop, all constant
                                                          in capture
worst path from a reset synchroniser           140        the functional worst path starts at
                                                          ``u_core_reset.release_n`` (121) or
                                                          ``u_sensor_reset.release_n`` (19); in
                                                          capture the internal reset is constant
                                                          and the next path is 0.2 to 358 ps better
same path, slower cell                         56         a cell on the path has an off-path input
                                                          held by capture alone, so only its arcs
                                                          for that value are timed
other startpoint                               1          as above, after which another path is the
                                                          worst
worse in capture                               0
=============================================  =========  =========================================

Two paths from the reports show the third group. The hold path from
``s_axis_tvalid`` to ``u_unpack.held`` passes ``remap5135`` (``OA211x2``),
which takes 28.9 ps in function and 30.9 ps in capture, so hold rises from
+46.8 to +48.8 ps. The hold path from the sensor's ``done`` to
``u_thermal.code_request`` passes ``_67027_`` (``AO33x2``) in 30.0 and 34.0 ps,
+40.5 and +44.4 ps. The path check found an input held by capture alone on all
57 paths of the last two groups at SS. Given five endpoints that capture leaves
unchanged (``tests/cases/capture_paths_unchanged.tsv``), it fails on all five,
and the comparison fails on function against shift (123 endpoints with another
startpoint).

Run c2: the frozen check on an unchanged layout
-----------------------------------------------

The configuration's frozen table had the 1.1 final DEF as its start. Release
1.2 takes that layout unchanged (``make capture-layout`` copies the 1.1 files
into ``build/sfc_capture``), and the frozen check stopped with "frozen.start is
the final layout itself". The goals on cells added, moved and rerouted then
had no figure. A start given as the 1.1 database instead could not be read by
the sign-off's OpenROAD, which is older than the router that wrote it.

The frozen check compares a changed layout with the layout that the change
started from, and its stop on a start with the same content is its rule, not
a fault. A release with no layout change has nothing for it to judge, so the
frozen table and the three goals were taken out of
``signoff/sfc_capture.toml``, and ``signoff/pending`` has no row for them. The
tool rows that runs 11 and 12 carried were wrong. The release check that the
1.2 layout is that of release 1.1 is ``make capture-unchanged``, in the
project checks: it compares the 1.2 DEF and GDS with the checksums of release
1.1 (``handoff/release_1.1.sha256``), and it fails on the 1.0 layout.

The capture test
----------------

``make capture-test`` loads the chains of the final netlist, gives two ``clk``
pulses 1.0 ns apart with ``scan_en`` low and ``test_mode`` high, and unloads.
The reference is the same simulation with ``test_mode`` low for the two
pulses. The SRAMs are filled with the same seeded words in both runs, since
their four-state contents would be unknown. On the 1.1 netlist::

    capture-test: random load, seed 29     CAPTURE PASS  8999 bits compared, 2039 changed by the capture, 0 mismatches, 0 X bits
    capture-test: random load, seed 4711   CAPTURE PASS  8999 bits compared, 2075 changed by the capture, 0 mismatches, 0 X bits
    capture-test: random load, seed 80513  CAPTURE PASS  8999 bits compared, 2188 changed by the capture, 0 mismatches, 0 X bits
    capture-test: ones   load, seed 1      CAPTURE PASS  8999 bits compared, 1684 changed by the capture, 0 mismatches, 0 X bits
    capture-test: CAPTURE PASS, 4 loads, 23.49 s

One of the 9,000 scan flops is not compared: the last flop of chain 7
(``u_thermal.sensor_start``) takes the falling edge of ``sensor_clk``, and its
loaded bit is checked through its output instead. Chain 7 captures nothing,
since a ``clk`` pattern does not pulse ``sensor_clk``. With
``scripts/capture_fault.py``, which connects ``test_mode`` to the test enable
of all 162 clock gates, every load fails (2,201 bits differ for seed 29, 2,199
of them behind clock gates). The sign-off's fault
``clock_gate_test_enable_on_test_mode`` plants that netlist and passed in run
c1's configuration (``--only faults``, 55 s). With no pulse, or without the
SRAM fill (294 unknown bits from the band and delay read data), the test fails
as well.

Not checked: paths between the clocks and from the sensor in any scan pattern,
and the SRAMs' write and read paths in a memory-sequential pattern, which need
the pattern generator.
