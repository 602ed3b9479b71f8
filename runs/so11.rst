Sign-off run 11: the capture configuration, recorded
====================================================

Run 11 is ``signoff run signoff/sfc_capture.toml --record`` in the working
tree at commit ``949de72``, on 8 threads, on the layout of release 1.1 copied
into ``build/sfc_capture``. It took 17 minutes and wrote the capture
configuration's 16 rows of ``runs/signoff.csv``::

    PASS  slack        57 of 57 items passed, 276 s
    PASS  sdc          33 of 33 items passed, 629 s
    PASS  crossings    7 of 7 items passed, 168 s
    PASS  gatesim      22 of 22 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  faults       1 of 1 items passed, 51 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sfc_capture (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, levels, record

The figures equal those of release 1.1 but for the timed endpoints (61,080
against 40,723), the exceptions (22 against 15) and the endpoints they cover
(162 against 114), which count the capture mode's as well. The frozen check
stopped with "frozen.start is the final layout itself", and the goals on the
size of the change had no figure (``runs/capture.rst``, run c2). Both are now
tool rows of ``signoff/pending``.

``make project-checks BUILD=build/sfc_capture SIGNOFF_NAME=sfc_capture`` on
this run's reports passed: the floorplan, the sensor in the three modes at SS
and FF (capture: start +17,879 ps, code hold +29.0 ps at SS), the checksums of
release 1.1, the capture test, the capture comparison at the three corners,
the four-state reset and scan shift, and the SLVT share.

The first attempt at these project checks ran with ``THREADS=4``, which the
ECO's stamps record, so make rebuilt the ECO at four threads and then stopped,
because ``BUILD`` on the command line overrode the ECO's own final-stage
folder. The final stage now overrides it in turn, and ``make eco-layout`` at
the default 8 threads restored the 1.1 DEF ``ce525792...`` exactly.
