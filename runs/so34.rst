Sign-off run 34: release run of release 3.2
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``a8cb878`` with an empty HOME and a build folder that started empty, on
2026-12-25 from 15:30:49. It took 142 min 3 s and ended with status 0. The CI
of a clean clone of the same commit (``.ci/run``) ran beside it and passed in
35 min 21 s.

Releases 1.0 to 3.1
-------------------

The run rebuilt releases 1.0 to 3.1 and compared them with their notes::

   release check 1.0: PASS, 20 views equal the notes
   release check 1.1: PASS, 18 views equal the notes
   release check 1.2: PASS, 28 views equal the notes
   release check 1.3: PASS, 29 views equal the notes, final DEF and GDS equal the notes' 7fe18910..., 49af107d...
   release check 1.4 (build/sfc_chain7_head/views): PASS, 28 views equal the notes, final DEF and GDS equal the notes' d7bb5294..., cb5be7bf...
   release check 1.4 (build/sfc_1200_chain7_head/views): PASS, 28 views equal the notes, final DEF and GDS equal the notes' 17a25f50..., 5f25b3f7...
   release check 2.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 61229273..., 8cd23bc3...
   release check 2.1: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 240fc328..., cf95a46a...
   release check 3.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' ac6c9c80..., 397fb8a0...
   release check 3.1: PASS, 46 views equal the notes, final DEF and GDS equal the notes' f4f23cbf..., bda00f48...

Release 3.2
-----------

The layout rebuilt to the final DEF and GDS of layout run m2
(``4f21cd68...`` and ``3eac6eb0...``, full sha256 in the release notes), and
the sign-off ended::

   PASS  gatesim      24 of 24 items passed, 1724 s
   PASS  faults       5 of 5 items passed, 242 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_compact_1200_output_reset: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run 33's: setup +30.6 ps at SS, hold +4.9 ps at FF, shift
setup +209.5 ps at SS on the ``scan_en`` bound, IR drop 2.14% on VDD and 2.18%
on VSS, 197.9 mW, a die of 34,570 um2 and 43,788 synthesized cells.

The project's checks on the rebuilt layout all passed::

   pin access check: PASS, 0 failed of 16 band pin edges and 13 sensor pins
   markers per edge: PASS, 0 markers in the report, 0 near a pin edge, 0 near none
   check: project checks PASS
   capture-test: CAPTURE PASS, 4 loads, 62.04 s
   compact-grade-cases-check: PASS
   otr old rtl: PASS, the RTL of release 2.0 fails the alarm check of release 2.1
   selftest ir: step_4    macros  27.51 mW, VDD 2.78%, VSS 2.83%, at the sensor 0.22% and 0.20%: PASS
   selftest ir: PASS, every step within 3.0% on each rail and 1.0% at the sensor
   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
   selftest-scan: SELFTEST PASS, 5 cases, 126.44 s
   selftest-scan-no-request: pass, the bench fails as it must  17.72 s
   output reset equiv: PASS, the netlist equals the release's RTL and differs from the 3.1 RTL
   sdf readback ss: 48983 of 48983 cells with arcs annotated
   manifest: wrote build/sfc_compact_1200_output_reset/views/MANIFEST, 46 views, sign-off verdict PASS
   dropin: block LEF equals release 3.1's, 31182 bytes
   liberty compare: PASS, every arc in both releases but 18 new tables at scan_en, 4247 of 8718 tables moved by more than 5 ps and listed
   dropin: PASS, block LEF equal and every arc of release 3.1 present, within 5 ps or listed

Nothing failed. The run did not sign off releases 1.0 to 3.1 again, since
their release runs did, and ``make signoff-all`` was not run.
