Sign-off run 5: the scan enable misses come from a repair buffer
================================================================

Run 5 moved every scan enable buffer to the centre of its loads after the
timing-driven placement and made the leaves BUFx6f. It gave the same 25 pins
and the same figures as run 4::

    fail slew/func/SS: 25 pins over; worst u_triangulate.d14_focal_baseline[15]$_DFF_P_/SE 0.3614 ns (at most 0.32)

The net of the worst pin shows why: its driver is ``rebuffer124``, a buffer
that repair put on the scan enable tree, not one of the tree's own. It drives
12 enable pins of the triangulation over a route from (100, 72) to
(152, 104) um. The fix still to make is to keep repair off the scan enable
tree (mark its nets so) or to rebuild the tree after repair, then a scripted
ECO on the routed database for any pin left. The miss stands in
signoff/pending with its figure. Every other check passed.
