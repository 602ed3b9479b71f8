Sign-off run 24: release run of release 2.1
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``5aad238`` with an empty HOME and a build folder that started empty, on
2026-12-24 from 15:08:55. It took 75 min 42 s, and every part passed (make
ended with status 0). The clean clone's CI (``.ci/run``) ran beside it for its
first 12 min 26 s and passed.

===============================================  ===========  ===============================
step                                             ended at     time
===============================================  ===========  ===============================
layouts of 1.0 to 2.0, the 2.1 ECO and sources   15:15:54     7 min
release check, LEF and read-back faults          about 15:29  13 min
sign-off of ``sfc_mbist_overtemp_release.toml``  15:55:35     26.5 min, gatesim 1,444 s of it
project checks and the alarm check on 2.0 RTL    16:09        13.5 min
self-test IR check and its failing case          16:17:16     8 min
macro pins proof, run through the chains         16:19        2 min
equivalence with spare flops mapped              16:20:42     1.5 min
views and drop-in check                          16:24:37     4 min
===============================================  ===========  ===============================

The times come from the log and from the output files' times; "about" marks
those read from neighbouring files.

Releases 1.0 to 2.0
-------------------

::

   release check 2.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 61229273707c06152475374ce9b3d5326861dd512a73ccf374a5e7b94a9364f0, 8cd23bc39561db7164a5e322fc57e4a28f1e89f0a43090b6b2f039cf24324963
   release check: 12 views of release 1.1 differ from the notes of release 1.0, as they must
   release check: 22 files of the grade differ from the block's table and checksums, as they must
   release check: PASS
   chain7-lef-check: PASS, both LEF views of release 1.4 equal that of release 1.1
   check: the read-back caught the release 1.3 delay file, PASS

Releases 1.0 to 1.4 gave 20, 18, 28, 29, 28 and 28 views equal to their notes,
with the final DEF and GDS of 1.3 and 1.4 equal to the notes' checksums.

Release 2.1
-----------

The ECO stage on the copy of release 2.0's database gave the final DEF and GDS
of run 22 (``240fc328...`` and ``cf95a46a...``, full sha256 in the release
notes), and the sign-off ended::

   PASS  frozen       6 of 6 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 1444 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 123 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_mbist_overtemp_release: 32 passed; not applicable: antenna, levels

============================  =============================================================
item                          run 24
============================  =============================================================
setup                         +42.2 ps SS, +208.1 TT, +280.4 FF; shift +848.2 ps SS
worst setup path at SS        ``u_triangulate.d13_x_t_high[0]`` to ``d14_x_t[34]``
hold                          +10.5 ps SS, +6.7 TT, +1.93 FF
worst hold path at FF         ``u_triangulate.d13_x_t1_low[2]`` to ``d14_x_t1[2]``
ECO endpoints                 setup +179.0 ps SS at ``u_unpack.resp_data[8]``, hold +5.3 ps
                              FF at ``spare_4_2_flop/SI`` (``make otr-paths`` on the run's
                              report, after the run)
frozen and goals              base layers, clock tree, ports, pins, pin order and outline
                              unchanged; 0 cells added, removed, resized or moved; 49 nets
                              rerouted (at most 49)
fault                         ``alarm_falls_on_third_code`` caught by run
                              ``overtemp_release``
IR drop                       1.59% VDD at ``u_band.g_bank[2].g_macro[3]``, 1.46% VSS
figures                       19 of 19 equal to run 22's record
============================  =============================================================

The project's checks on the layout::

   PASS  scan chain 1: 1298 flops on clk
   PASS  scan coverage: every scan flop is on a chain, with 3 spare flops stitched in, and the 46 unused spare flops on none
   PASS  scan balance: clk chains hold 1294 to 1298 flops
   chain cycles: PASS, every chain's shift cycles equal its flops, and its clock, polarity and flops other than spare ones equal handoff/chains_2.0.tsv
   capture-test: ones   load, seed 1      CAPTURE PASS    8.68 s  9129 bits compared, 1724 changed by the capture, 0 mismatches, 0 X bits, 0 X in the functional run (9129 of 9129 flops loaded, 9129 of them 1)
   capture-test: CAPTURE PASS, 4 loads, 31.83 s
   vt share: PASS, SLVT 1.6% of cells against at most 32%
   check: project checks PASS
   otr old rtl: PASS, the RTL of release 2.0 fails the alarm check of release 2.1
   selftest ir: step_4    macros  22.99 mW, VDD 2.17%, VSS 2.09%, at the sensor 0.44% and 0.37%: PASS
   selftest ir: PASS, every step within 3.0% on each rail and 1.0% at the sensor
   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
   selftest-scan: SELFTEST PASS, 5 cases, 81.93 s
   otr equiv: PASS, the mapped netlist equals the 2.1 RTL and the one with the ECO pin undone differs
   manifest: wrote build/sfc_mbist_overtemp_release/views/MANIFEST, 46 views, sign-off verdict PASS
   liberty compare: PASS, every arc in both releases, 0 of 8718 tables moved by more than 5 ps and listed
   dropin: PASS, block LEF equal and every arc of release 2.0 present, within 5 ps or listed

Each check's failing case (the flipped chain polarity, the over-limit power
map, the run without the self-test request, the netlist with the alarm
register's D pin on its 2.0 net, the altered LEF and Liberty copies) failed as
it must. OpenSTA read each SDF back with 41,260 of 41,260 cells annotated at
SS, TT and FF. After the run, ``scripts/release_check.py --release 2.1`` found
the 46 views and the final DEF and GDS equal to the table of the release notes,
section Release 2.1. ``make signoff-all`` was not run.
