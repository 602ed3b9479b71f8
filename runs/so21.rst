Sign-off run 21: release run of release 2.0
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``5d0a3e2`` with an empty HOME and a build folder that started empty. It took
69 min 29 s and ended with every part passing. The clean clone's CI ran beside
it for its first 10 minutes.

========================================  ===========  ==========================================
step                                      ended at     time
========================================  ===========  ==========================================
layouts of releases 1.0 to 1.4 and 2.0    05:15:30     6.5 min (the derivative's layout 1.7 min)
release check, LEF and read-back faults   05:29        13.5 min
sign-off of ``sfc_mbist.toml``            05:53:36     24.5 min, gatesim 1,428 s of it
project checks                            06:06        12.5 min
self-test IR check                        06:14:09     8 min
macro pins proof, run through the chains  06:16        2 min
views and drop-in check                   06:18:41     2.5 min
========================================  ===========  ==========================================

Releases 1.0 to 1.4
-------------------

::

   release check 1.0: PASS, 20 views equal the notes
   release check 1.1: PASS, 18 views equal the notes
   release check 1.2: PASS, 28 views equal the notes
   release check 1.3: PASS, 29 views equal the notes, final DEF and GDS equal the notes' 7fe18910, 49af107d
   release check 1.4 (build/sfc_chain7_head/views): PASS, 28 views equal the notes, final DEF and GDS equal the notes' d7bb5294, cb5be7bf
   release check 1.4 (build/sfc_1200_chain7_head/views): PASS, 28 views equal the notes, final DEF and GDS equal the notes' 17a25f50, 5f25b3f7
   release check: 12 views of release 1.1 differ from the notes of release 1.0, as they must
   release check: 22 files of the grade differ from the block's table and checksums, as they must
   release check: PASS

The notes give the first 8 digits of each final DEF's checksum, so only those
are compared. ``make chain7-lef-check`` passed, and the read-back of release
1.3's SDF failed as it must (32,917 of 42,109 cells annotated).

Release 2.0
-----------

The derivative's layout rebuilt to the final DEF and GDS of run d3
(``61229273...`` and ``8cd23bc3...``), and its sign-off ended::

   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed, 1428 s
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sfc_mbist: 32 passed; not applicable: antenna, levels

============================  =============================================================
item                          run 21
============================  =============================================================
setup                         +42.2 ps SS, +207.9 TT, +280.7 FF; shift +848.3 ps SS
worst setup path at SS        ``u_triangulate.d13_x_t_high[0]`` to ``d14_x_t[34]``
hold                          +10.7 ps SS, +6.7 TT, +1.93 FF
worst hold path at FF         ``u_triangulate.d13_x_t1_low[2]`` to ``d14_x_t1[2]``
IR drop                       1.59% VDD at ``u_band.g_bank[2].g_macro[3]``, 1.46% VSS
figures                       19 of 19 equal to run 20's record
============================  =============================================================

The project's checks on the layout::

   floorplan-note: doc/floorplan_tables.rst matches build/sfc_mbist/final.def
   capture-test: ones   load, seed 1      CAPTURE PASS    8.44 s  9126 bits compared, 1724 changed by the capture, 0 mismatches, 0 X bits
   vt share: PASS, SLVT 1.6% of cells against at most 32%
   check: project checks PASS
   selftest ir: step_4    macros  22.99 mW, VDD 2.17%, VSS 2.09%, at the sensor 0.44% and 0.37%: PASS
   selftest ir: workload  sign-off VDD 1.59%, VSS 1.46%, at the sensor 0.43% and 0.36%, 0.001 points apart at most: PASS
   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
   selftest-scan: SELFTEST PASS, 5 cases, 63.14 s
   manifest: wrote build/sfc_mbist/views/MANIFEST, 46 views, sign-off verdict PASS
   liberty compare: PASS, every arc in both releases, 4326 of 8718 tables moved by more than 5 ps and listed
   dropin: PASS, block LEF equal and every arc of release 1.4 present, within 5 ps or listed

OpenSTA read each SDF back with 41,260 of 41,260 cells annotated at SS, TT and
FF. The 46 views equal the table of the release notes, section Release 2.0
(``scripts/release_check.py --release 2.0`` on the run's views folder).
``make signoff-all`` was not run.
