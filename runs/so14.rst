Sign-off run 14: the release run of release 1.3
===============================================

Run 14 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``c0c8c85`` with an empty HOME, on 8 threads. It rebuilt the 1.0 layout, the
ECO and the 1.2 copy to their released DEF and GDS, built the 1.2 GHz grade
from synthesis on (final DEF ``7fe18910...``, GDS ``49af107d...``, equal to the
layout that the grade's recorded sign-off read), and signed off the four
configurations under the release bars, in 1 hour 40 minutes in all (10.1 GB at
most)::

    SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
    manifest: wrote build/sfc/views/MANIFEST, 18 views, sign-off verdict PASS
    SIGNOFF PASS sfc_band_write_delay: 32 passed; not applicable: antenna, levels
    manifest: wrote build/sfc_band_write_delay/views/MANIFEST, 18 views, sign-off verdict PASS
    SIGNOFF PASS sfc_capture: 31 passed; not applicable: frozen, antenna, levels
    manifest: wrote build/sfc_capture/views/MANIFEST, 28 views, sign-off verdict PASS
    SIGNOFF PASS sfc_1200: 32 passed; not applicable: antenna, levels
    grade-cases-check: PASS
    check: project checks PASS
    manifest: wrote build/sfc_1200/views/MANIFEST, 29 views, sign-off verdict PASS
    grade-lef-check: PASS, the grade's LEF equals that of release 1.1 (1532 lines)

The project checks passed on each layout. Every view of releases 1.0, 1.1
and 1.2 has the checksum of the release notes (20, 18 and 28 files compared).
The grade's sign-off matched its recorded figures (record 18 of 18), and its
faults were both caught: the band without the ECO's stage fails the handoff
run, and clock gates on ``test_mode`` fail the capture test.

=======================  ==================  ==================
figure                   1.0 GHz block       1.2 GHz grade
=======================  ==================  ==================
setup at SS              +26.2 ps            +15.6 ps
hold at FF               +1.35 ps            +2.2 ps
IR drop VDD, VSS         1.60%, 1.45%        1.89%, 1.73%
drop at the sensor       0.45%, 0.37%        0.49%, 0.40%
sensor code hold at FF   +8.5 ps             +5.3 ps
power (workload, TT)     163.5 mW            196.1 mW
capture test             4 loads passed      4 loads passed
changed capture ends     206 at SS           221 at SS
=======================  ==================  ==================

The grade's project checks on its layout::

    capture-test: CAPTURE PASS, 4 loads, 28.15 s
    capture paths, capture SS: 63 checked, 0 failed
    capture paths, capture FF: 57 checked, 0 failed
    PASS  sensor VDD drop: 3.44 mV at u_sensor/VDD, 0.492% of 0.700 V
    PASS  sensor VSS drop: 2.81 mV at u_sensor/VSS, 0.402% of 0.700 V
    vt share: PASS, SLVT 11.9% of cells against at most 32%

Not judged: antenna rules (the kit has none), the levels check (no hardened
block), and scan patterns from a pattern generator.
