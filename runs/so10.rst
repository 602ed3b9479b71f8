Sign-off run 10: the release run of release 1.1
===============================================

Run 10 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``ca65a78`` with an empty HOME, on 8 threads. It rebuilt the 1.0 layout into
a final DEF of ``8fa43ad5...`` and a GDS of ``f3cba3c3...``, ran the ECO into
a final DEF of ``ce525792...`` and a GDS of ``2069be5e...``, all four equal to
run 9's, and signed off both configurations under the release bars, in
37 minutes 21 s in all::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
    check: project checks PASS
    manifest: wrote build/sfc/views/MANIFEST, 18 views, sign-off verdict PASS
    PASS  frozen       5 of 5 items passed, 206 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 30 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfc_band_write_delay: 32 passed; not applicable: antenna, levels
    floorplan-note: doc/floorplan_tables.rst matches build/sfc_band_write_delay/final.def
    check: project checks PASS
    manifest: wrote build/sfc_band_write_delay/views/MANIFEST, 18 views, sign-off verdict PASS

Its figures equal run 9's and ``runs/signoff.csv`` for both configurations
(record 18 of 18 each). Both manifests name commit ``ca65a78`` with a clean
work tree, and the views of the ECO are byte for byte those of run 9. The
release notes list them with their checksums. The ECO's block LEF and its two
SDC views equal release 1.0's.

Between run 9 and this commit, the repair and fill steps that the ECO stage
and the ECO share moved into one file of procedures, and a rebuild before the
run had already given the same two final DEFs.

``make check-liberty-fault`` on the ECO's views of run 9 showed the Liberty
check failing on each altered copy of the SS model, as on release 1.0's.

Not judged: antenna rules (the kit has none), the levels check (no hardened
block), LVS of the netlist with physical cells in a chip, and the block LEF
read by a top-level router.
