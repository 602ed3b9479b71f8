Sign-off run 13: the release run of release 1.2
===============================================

Run 13 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``ca61d6f`` with an empty HOME, on 8 threads. It rebuilt the 1.0 layout into a
final DEF of ``8fa43ad5...`` and a GDS of ``f3cba3c3...``, ran the ECO into a
final DEF of ``ce525792...`` and a GDS of ``2069be5e...``, all four equal to
runs 9, 10 and 12, copied the 1.1 layout into ``build/sfc_capture`` and signed
off the three configurations under the release bars, in 1 hour 6 minutes in
all (9.3 GB at most). The machine ran layout experiments of the 1.2 GHz grade
beside it, which made it slower than run 12::

    SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
    check: project checks PASS
    manifest: wrote build/sfc/views/MANIFEST, 18 views, sign-off verdict PASS
    SIGNOFF PASS sfc_band_write_delay: 32 passed; not applicable: antenna, levels
    check: project checks PASS
    manifest: wrote build/sfc_band_write_delay/views/MANIFEST, 18 views, sign-off verdict PASS
    SIGNOFF PASS sfc_capture: 31 passed; not applicable: frozen, antenna, levels
    check: project checks PASS
    manifest: wrote build/sfc_capture/views/MANIFEST, 28 views, sign-off verdict PASS

Against run 12, the capture configuration has no frozen table and no goals on
the size of the change, and ``signoff/pending`` is empty. Its frozen check
has nothing to judge (N/A), and every figure of the three configurations
equals run 12's (record 18 of 18 each). The project checks of the 1.2 layout
passed, the release check among them::

    check: the layout in build/sfc_capture is that of release 1.1
    final.def: OK
    final.gds: OK
    check: the same comparison on the layout of release 1.0, which must fail
    final.def: FAILED

Every view of releases 1.0 and 1.1 has the checksum of the release notes, and
so has every view of release 1.2 but the three SDF files, the endpoint list
and the manifest, which changed by their header lines alone. The SDF check
passed on the three corners and the nine Liberty checks on 628 figures each.

``make view-slack BUILD=build/sfc_capture SIGNOFF_NAME=sfc_capture`` in the
same clone gave the bias of the views' extraction (the total capacitance
lines were taken with the commands of the later target on the same files)::

    view slack: build/sfc_capture/views/sfc.spef, 45371 nets, 69.889 pF
    view slack: build/signoff/sfc_capture/parasitics/SS.spef, 45366 nets, 64.724 pF
    view slack: func ss setup 20.41 ps
    view slack: func ss hold 11.85 ps
    view slack: func ff hold 3.10 ps
    view slack: capture ss setup 20.41 ps
    view slack: capture ff hold 3.10 ps

=======================  =============  =============
figure                   views' SPEF    sign-off
=======================  =============  =============
total net capacitance    69.9 pF        64.7 pF
setup at SS              +20.4 ps       +26.2 ps
hold at SS               +11.85 ps      +12.7 ps
hold at FF               +3.10 ps       +1.35 ps
=======================  =============  =============

Not judged: antenna rules (the kit has none), the levels check (no hardened
block), and scan patterns from a pattern generator.
