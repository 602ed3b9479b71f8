Sign-off run 23: release run of release 2.1, stopped
====================================================

``make signoff SIGNOFF_ARGS=--release`` ran at ``6306da2`` in a fresh clone
with an empty HOME and an empty build folder, for 26 minutes.

It rebuilt releases 1.0 to 2.0, and ``make release-check`` passed: 20, 18,
28, 29, 28 and 28 views of releases 1.0 to 1.4 and 46 of release 2.0 equal
their notes, with the final DEF and GDS of 1.3, 1.4 and 2.0 (the latter by
their full sha256) equal to the notes' checksums. The sign-off of
``signoff/sfc_mbist_overtemp_release.toml`` then failed at once::

    error run: design: there is no file build/sfc_mbist_overtemp_release/src/design.json
    SIGNOFF FAIL sfc_mbist_overtemp_release (not signed off): 2 passed; failed: design, bench, ...

The target's prerequisites built the ECO's layout, which starts from release
2.0's database and needs neither the 2.1 sources nor their synthesis, so
neither existed when the sign-off ran. The project checks, the alarm check
against the 2.0 RTL, the self-test IR check, the proof, the run through the
chains and the views ran after it, but on a build without a sign-off report.
``make signoff`` and ``make signoff-all`` now depend on the 2.1 sources and
synthesis. The next release run, 24 (``so24.rst``), is the release run of
release 2.1.

The layout and its checks passed in the working build (sign-off run 22,
``runs/otr.rst``).
