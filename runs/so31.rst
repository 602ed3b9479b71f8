Sign-off run 31: release run of release 3.1
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``8232602`` with an empty HOME and a build folder that started empty, on
2026-12-25 from 03:57:40. It took 75 min 41 s and ended with status 0. The CI
of a clean clone of ``b6b4a4f`` (``.ci/run``, documents only after
``8232602``) ran beside it and passed in 18 min 35 s.

Releases 1.0 to 3.0
-------------------

The run rebuilt releases 1.0 to 3.0 and compared them with their notes::

   release check 1.0: PASS, 20 views equal the notes
   release check 1.1: PASS, 18 views equal the notes
   release check 1.2: PASS, 28 views equal the notes
   release check 1.3: PASS, 29 views equal the notes, final DEF and GDS equal the notes' 7fe18910, 49af107d
   release check 1.4 (build/sfc_chain7_head/views): PASS, 28 views equal the notes, ...
   release check 1.4 (build/sfc_1200_chain7_head/views): PASS, 28 views equal the notes, ...
   release check 2.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 61229273..., 8cd23bc3...
   release check 2.1: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 240fc328..., cf95a46a...
   release check 3.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' ac6c9c80..., 397fb8a0...
   release check: 12 views of release 1.1 differ from the notes of release 1.0, as they must
   release check: 22 files of the grade differ from the block's table and checksums, as they must
   release check: PASS

Release 3.1
-----------

The layout rebuilt to the final DEF and GDS of layout run k2
(``f4f23cbf...`` and ``bda00f48...``, full sha256 in the release notes), and
the sign-off ended::

   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed, 88 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_compact_1200: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run 30's: setup +18.6 ps at SS, hold +5.0 ps at FF, IR drop
2.11% on VDD and 2.15% on VSS, 197.2 mW, a die of 34,570 um2 and 43,584
synthesized cells.

The project's checks on the rebuilt layout all passed::

   pin access check: PASS, 0 failed of 16 band pin edges and 13 sensor pins
   markers per edge: PASS, 0 markers in the report, 0 near a pin edge, 0 near none
   check: project checks PASS
   capture-test: CAPTURE PASS, 4 loads, 26.30 s
   compact-grade-cases-check: PASS
   otr old rtl: PASS, the RTL of release 2.0 fails the alarm check of release 2.1
   selftest ir: step_4    macros  27.51 mW, VDD 2.76%, VSS 2.81%, at the sensor 0.22% and 0.20%: PASS
   selftest ir: PASS, every step within 3.0% on each rail and 1.0% at the sensor
   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
   selftest-scan: SELFTEST PASS, 5 cases, 73.20 s
   selftest-scan-no-request: pass, the bench fails as it must  8.92 s
   compact grade equiv: PASS, the netlist equals the 2.1 RTL and differs from the 2.0 RTL
   sdf readback ss: 48475 of 48475 cells with arcs annotated
   manifest: wrote build/sfc_compact_1200/views/MANIFEST, 46 views, sign-off verdict PASS
   dropin: PASS, block LEF equal and every arc of release 3.0 present, within 5 ps or listed

The Liberty checks of the three shift models passed with the waiver of
``s_axis_tuser[2]``'s hold (``handoff/liberty_waivers_3.1.tsv``), and the
waiver with another figure failed as it must. Every other failing case failed
as it must: the moved band macro, the malformed marker report, the self-test
IR map over the limit, the band of release 1.1 in the pins proof, the 2.0 RTL
in the equivalence control, the stale case window and the altered cases, and
the altered LEF and the altered, shortened and garbled Liberty files of the
drop-in check. The 46 views equal the table of the release notes (``python3
scripts/release_check.py build/sfc_compact_1200/views --release 3.1 --layout
build/sfc_compact_1200`` on the run's build folder), and the list of port arcs
equals ``doc/port_arcs_3.1.rst``.
