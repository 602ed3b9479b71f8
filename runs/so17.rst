Sign-off run 17: release run of release 1.4
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
``16d1b2e`` with an empty HOME and a build folder that started empty. It took
57 minutes (338 minutes of CPU time) and ended with every part passing.

A first attempt at the same target, from commit ``6b9dfca``, was stopped after
its release check: the rule that builds the views without a manifest had been
defined before the view lists, so it built nothing, and every one of the 95
views of releases 1.0 to 1.3 was missing. The rule now follows the lists, and
the comparison with the wrong release must find views that differ, not views
that are missing.

Releases 1.0 to 1.3
-------------------

The layouts of releases 1.0, 1.1 and 1.3 were rebuilt from the committed files
and release 1.2 copied from 1.1. ``make release-check`` then built the views
of each without a manifest and compared them with its release notes::

   release check 1.0: PASS, 20 views equal the notes
   release check 1.1: PASS, 18 views equal the notes
   release check 1.2: PASS, 28 views equal the notes
   release check 1.3: PASS, 29 views equal the notes
   release check: 12 views of release 1.1 differ from the notes of release 1.0, as they must
   release check: PASS

``make capture-unchanged`` passed inside it, so the 1.2 DEF and GDS are release
1.1's. The manifests are left out, since each records the commit and the
verdict of the run that made it.

Release 1.4
-----------

===========================================  =============================  =============================
item                                         ``sfc_chain7_head``            ``sfc_1200_chain7_head``
===========================================  =============================  =============================
verdict                                      SIGNOFF PASS, 32 checks        SIGNOFF PASS, 32 checks
setup, worst at SS                           +27.3 ps                       +15.6 ps
hold, worst at FF                            +1.30 ps                       +2.21 ps
frozen                                       6 of 6 kept                    6 of 6 kept
cells added, removed, resized, moved         0, 0, 0, 0                     0, 0, 0, 0
nets rerouted                                5 (goal at most 7)             4 (goal at most 6)
faults                                       ``chain7_tail`` and the        the same
                                             capture fault caught
record                                       18 of 18                       18 of 18
project checks                               PASS                           PASS
views                                        28, manifest PASS              28, manifest PASS
SDF read back at SS, TT and FF               39,673 of 39,673 cells         42,109 of 42,109 cells
===========================================  =============================  =============================

``make chain7-lef-check`` found both block LEF views equal to release 1.1's,
and ``make check-sdf-readback-fault`` found 9,192 of the 42,109 cells of
release 1.3's SDF at SS unannotated, as it must::

   sdf readback ss: 32917 of 42109 cells with arcs annotated
   sdf readback ss: instance u_band\/g_bank\[0\]\/g_macro\[0\]\/u_ram\/u_macro not found.
   check: the read-back caught the release 1.3 delay file, PASS

Nothing failed. The antenna and levels checks were not applicable, since the
kit has no antenna rules and no macro is a hardened block. The view checksums are in the
release notes, release 1.4.
