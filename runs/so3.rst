Sign-off run 3: the same layout as run 2
========================================

Run 3 rebuilt the layout with scan enable leaves limited to 12 loads and gave
exactly the figures of run 2, with the same two pins over the limit::

    fail slew/func/SS: 2 pins over; worst u_check.check_reason[0]$_DFF_P_/SE 0.3232 ns (at most 0.32)
    SIGNOFF FAIL sfc (not signed off): 27 passed; failed: electrical, record

The tree builder halves the loads across their longer side until a group is
small enough, so limits of 16 and 12 both stop at 1,024 groups of about nine
loads (``scan_en level 0: 1024 buffers`` in both placement logs). The limit is
now 8, which gives 2,048 groups of four or five. A trial layout with it
(build folder ``pnr3``) routed with no marker. The bench in this run held the
new test_mode run and the directed cases for the mutants (14 of 14 items), and
runs/signoff.csv was written by it.
