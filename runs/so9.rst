Sign-off run 9: release 1.0 and ECO band_write_delay, recorded
==============================================================

Run 9 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``3a98dd2`` with an empty HOME, on 8 threads. It rebuilt the 1.0 layout into a
final DEF equal to release 1.0's (sha256 ``8fa43ad5...``) and a GDS of
``f3cba3c3...``, the reproducible checksum of the 1.0 layout. The ECO then
rebuilt the patched copy and its synthesis and gave a final DEF of
``ce525792...``, equal to that of layout run e2. The whole run took 38 minutes
23 s: 2 minutes of layout, 13 minutes of sign-off of the 1.0 configuration,
16 of the ECO's, and the checks and views of both::

    SIGNOFF PASS sfc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    check: project checks PASS
    manifest: wrote build/sfc/views/MANIFEST, 18 views, sign-off verdict PASS
    PASS  frozen       5 of 5 items passed, 187 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 33 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfc_band_write_delay: 31 passed; not applicable: antenna, levels, record
    floorplan-note: doc/floorplan_tables.rst matches build/sfc_band_write_delay/final.def
    check: project checks PASS
    manifest: wrote build/sfc_band_write_delay/views/MANIFEST, 18 views, sign-off verdict PASS

The run wrote the ECO's 16 rows of ``runs/signoff.csv``. The 1.0 rows were
left as they were, since every 1.0 figure equals release 1.0's. The six
Liberty checks passed on each layout's views (628 figures each). The
manifests name commit ``3a98dd2`` with one changed file, the recorded
``runs/signoff.csv``.

=======================  ==================  ==================
figure                   1.0 layout          ECO layout
=======================  ==================  ==================
setup at SS              +25.1 ps            +26.2 ps
hold at FF               +1.54 ps            +1.35 ps
cells synthesized        35,768              35,395 (patched RTL)
cells placed             40,618              40,693
cell area                6,760.5 um2         6,775.0 um2
power at TT              163.4 mW            163.5 mW
IR drop                  1.60% VDD, 1.45%    1.60% VDD, 1.45%
                         VSS                 VSS
sensor IR drop           0.45%, 0.37%        0.45%, 0.37%
sensor code hold, FF     +8.5 ps             +8.5 ps
mutants                  30 of 30, 19 of 20  29 of 30, 19 of 20
cells added, moved       -                   75, 0
nets rerouted            -                   143
=======================  ==================  ==================

The patched RTL synthesizes to fewer cells than the frozen RTL, although it
adds 31 registers. That netlist is only the reference of the ECO's
equivalence check, and the ECO's layout is the 1.0 layout with its 75 cells.
The ECO's fault, the 1.0 band in a copy with the test patch alone, was caught
by the bench run ``handoff``.

Not judged: antenna rules (the kit has none), the levels check (no hardened
block), and the record, which this run wrote.
