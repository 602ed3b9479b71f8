Sign-off run 12: the release run of release 1.2
===============================================

Run 12 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``fdbaf2c`` with an empty HOME, on 8 threads. It rebuilt the 1.0 layout into a
final DEF of ``8fa43ad5...`` and a GDS of ``f3cba3c3...``, ran the ECO into a
final DEF of ``ce525792...`` and a GDS of ``2069be5e...``, all four equal to
runs 9 and 10, copied the 1.1 layout into ``build/sfc_capture`` and signed off
the three configurations under the release bars, in 50 minutes 44 s in all
(9.5 GB at most)::

    SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
    check: project checks PASS
    manifest: wrote build/sfc/views/MANIFEST, 18 views, sign-off verdict PASS
    SIGNOFF PASS sfc_band_write_delay: 32 passed; not applicable: antenna, levels
    check: project checks PASS
    manifest: wrote build/sfc_band_write_delay/views/MANIFEST, 18 views, sign-off verdict PASS
    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        3 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 45 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL sfc_capture (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, levels
    check: project checks PASS
    manifest: wrote build/sfc_capture/views/MANIFEST, 28 views, sign-off verdict FAIL

The capture configuration passed every check but the frozen check and the
three goals that need its figures, which are its tool rows in
``signoff/pending``. The release bars count such rows as failures, so its
verdict is FAIL, and the manifest of release 1.2 marks its views as not signed
off. A run without the release bars, which would give OPEN where every
failure is listed, was not made. The
capture configuration's figures equal run 11's (record 18 of 18), and the
figures of the other two equal run 10's.

The project checks of the 1.2 layout passed::

    check: the layout in build/sfc_capture is that of release 1.1
    final.def: OK
    final.gds: OK
    capture-test: CAPTURE PASS, 4 loads, 20.97 s
    mode_slack_diff: PASS no endpoint is worse in the mode, and those timed in the reference alone start at a reset
    capture paths, capture SS: 57 checked, 0 failed
    capture paths, capture FF: 57 checked, 0 failed

with the sensor check in capture at SS and FF, and the two comparisons that
must fail (the 1.0 layout against the 1.1 checksums, function against shift,
and the path check on five unchanged endpoints) failing. The views of release
1.1 are byte for byte those of the release notes. The views of release 1.2
passed all nine Liberty checks (628 figures each) and the SDF check (39,673
cells, 133,484 wires, 110,187 arcs in corner order).

Not judged: the frozen table and its goals (tool rows), antenna rules (the
kit has none), the levels check (no hardened block), and scan patterns from a
pattern generator.

Correction: the frozen check's stop on an unchanged layout is its rule, since
it judges a change, so the four tool rows were wrong. Commit ``ca61d6f`` took
the frozen table and its goals out of the capture configuration, and run 13
signed off release 1.2 (``so13.rst``).
