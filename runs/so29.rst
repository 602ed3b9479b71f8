Sign-off run 29: release run of release 3.0
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``44ec390`` with an empty HOME and a build folder that started empty, on
2026-12-24 from 21:43:50. It took 74 min 24 s. The clean clone's CI
(``.ci/run``) ran beside it for its first 15 min 7 s and passed.

Every part of release 3.0 passed, and so did the rebuild of releases 1.0 to
2.0, but the release check stopped on release 2.1. ``make signoff`` no longer
made the 2.1 synthesis, and the 2.1 views copy the RTL against its stamp:

::

   rtl views: FAIL, build/sfc_mbist_overtemp_release/synth.stamp is missing, so the RTL of the layout is not known
   release check 2.1: FAIL, the views were not built
   release check: FAIL

So make ended with status 1. Commit ``7af0e1b`` makes the 2.1 synthesis one of
the release layouts' targets, and ``make release-check`` then ran in another
fresh clone, of ``7af0e1b``, with an empty HOME and an empty build folder,
from 22:25:40 (24 min 8 s). It rebuilt releases 1.0 to 2.1 and compared them with
their notes:

::

   release check 1.0: PASS, 20 views equal the notes
   release check 1.1: PASS, 18 views equal the notes
   release check 1.2: PASS, 28 views equal the notes
   release check 1.3: PASS, 29 views equal the notes, final DEF and GDS equal the notes' 7fe18910, 49af107d
   release check 1.4 (build/sfc_chain7_head/views): PASS, 28 views equal the notes, ...
   release check 1.4 (build/sfc_1200_chain7_head/views): PASS, 28 views equal the notes, ...
   release check 2.0: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 61229273..., 8cd23bc3...
   release check 2.1: PASS, 46 views equal the notes, final DEF and GDS equal the notes' 240fc328..., cf95a46a...
   release check: 12 views of release 1.1 differ from the notes of release 1.0, as they must
   release check: 22 files of the grade differ from the block's table and checksums, as they must
   release check: PASS

Release 3.0
-----------

The layout rebuilt to the final DEF and GDS of layout run c5
(``ac6c9c80...`` and ``397fb8a0...``, full sha256 in the release notes), and
the sign-off ended::

   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 117 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_compact: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run 28's: setup +29.1 ps at SS, +208.5 at TT and +275.6 at
FF, shift +835.2 ps, hold +7.0, +7.8 and +4.0 ps, IR drop 1.97%, 165.1 mW,
64.28% utilisation and a die of 34,570 um2.

The project's checks on the rebuilt layout all passed::

   pin access check: PASS, 0 failed of 16 band pin edges and 13 sensor pins
   markers per edge: PASS, 0 markers in the report, 0 near a pin edge, 0 near none
   check: project checks PASS
   otr old rtl: PASS, the RTL of release 2.0 fails the alarm check of release 2.1
   selftest ir: PASS, every step within 3.0% on each rail and 1.0% at the sensor
   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
   selftest-scan: SELFTEST PASS, 5 cases, 59.26 s
   selftest-scan-no-request: pass, the bench fails as it must  9.93 s
   compact equiv: PASS, the netlist equals the 2.1 RTL and differs from the 2.0 RTL
   sdf readback ss: 46989 of 46989 cells with arcs annotated
   manifest: wrote build/sfc_compact/views/MANIFEST, 46 views, sign-off verdict PASS
   dropin: PASS, every arc of release 2.1 present, within 5 ps or listed

Every failing case among them failed as it must: the moved band macro, the
malformed marker report, the self-test IR step over the limit, the band of
release 1.1 in the pins proof, the 2.0 RTL in the equivalence control, and
the altered, shortened and garbled Liberty files of the arcs list. The 46
views equal those of run 28 and the table of the release notes, and the list
of port arcs equals ``doc/port_arcs_3.0.rst``.

The chain checks, the capture test and capture against function ran inside
the project checks (four loads of 9,129 bits, 0 mismatches, 0 unknown bits).
``make signoff`` ended with status 1, for the release check of 2.1 alone.
