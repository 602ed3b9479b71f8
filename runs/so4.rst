Sign-off run 4: scan enable slew moves to the triangulation
===========================================================

With leaves of at most 8 loads the layout changed, and the two misses of runs
2 and 3 went, but 25 scan enable pins in the triangulation came out over the
limit::

    fail slew/func/SS: 25 pins over; worst u_triangulate.d14_focal_baseline[15]$_DFF_P_/SE 0.3614 ns (at most 0.32)
    SIGNOFF FAIL sfc (not signed off): 27 passed; failed: electrical

So the fan-out was never the cause. The tree is built on the first, spreading
placement and the timing-driven placement then moves the flops away from the
buffers, most where the multipliers' pipeline registers gather, and the net
is constant in both modes, so repair leaves it alone. After the timing-driven
placement, each scan enable buffer now moves to the centre of its loads,
leaves first, and the leaves are BUFx6f in place of BUFx4. Every other check
passed as in run 2.
