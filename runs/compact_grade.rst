Release 3.1: layout runs k1 and k2, sign-off run 30
===================================================

Release 3.1 lays out the 2.1 sources at 833 ps in release 3.0's outline
(``make compact-grade-layout``, ``build/sfc_compact_1200``), at 8 threads.
The floorplan is release 3.0's: the same die and core, the same macro and
sensor places, and the signal pins copied from 3.0's final DEF. The first
layout was a trial for the power grid, made before any timing step beyond
synthesis, and it already met the period.

Synthesis at 833 ps
-------------------

Synthesis took release 3.0's bar on the full adder and gave the clocks a
latency of 0, so that the ports are timed from the registers' edge as in
release 1.3 (``COMPACT_GRADE_SYNTH_SETTINGS``). It wrote 43,584 cells
(42,141 for release 3.0 at 1.0 ns) with 9.0% SLVT, and 6,508 um2 of cells
against 6,412 um2. Its own estimate of the layout missed the clock by 34 ps
on ``u_unpack.pixel_valid`` to ``s_axis_tready``, the same miss that it
estimates for release 3.0 at 1.0 ns, and its worst register path with ideal
clocks and unbuffered fanout read -139 ps::

    synth: CONTEXTS 16, 43584 standard cells, 3937 SLVT (9.0%)
    Endpoint u_triangulate.d15_z_t1_low[23]$_DFF_P_/D, slack -139.3004
    Startpoint u_recip_e.out_y1[4]$_DFF_P_/CLK, rising edge of clk
      129.1402   184.6078 ^     30    24.6323   247.4102  _51289_/A -> Y (INVx1_ASAP7_75t_SL)

That path starts with a net of 30 loads and a slew of 247 ps, which placement
buffers, so the estimate was taken as no reason to change synthesis. The
utilisation target follows from this synthesis by the floorplan document's
sizing rule: (1.24 x 6,508 + 13,353) / 32,960 = 65%.

Run k1: the trial
-----------------

=================  =========  =====  =====  ============  ==============
figure             placement  tree   route  ECO stage     sign-off
=================  =========  =====  =====  ============  ==============
setup at SS, ps    +34.9      +21.2  +9.1   +11.5         +18.8
hold at FF, ps     -          0.0    +0.1   +6.06         +5.5
=================  =========  =====  =====  ============  ==============

The sign-off figures come from a timing run (``--only slack,electrical``, 57
of 57 items) with the grade's constraints. Before its repair the placement read
-29.4 ps. The worst sign-off paths at SS run from one multiplier stage to the
next in the triangulation and reciprocal pipelines, as in release 3.0::

    +0.018825  u_triangulate.d14_x_t1[34]$_DFF_P_/D       from u_triangulate.d13_x_t1_low[8]
    +0.019647  u_recip_t.d10_product_low[17]$_DFF_P_/D    from u_recip_t.d9_seed[2]
    +0.023769  u_triangulate.d14_x_t1[31]$_DFF_P_/D       from u_triangulate.d13_x_t1_low[8]
    +0.025043  u_delay.flow_write_word[11]$_DFF_P_/D      from u_delay.flow_write_word[1]

The power and IR checks ran on k1 with the grade's macro power and a workload
at 0.833 ns (sign-off 197.3 mW, IR drop 2.11% VDD and 2.35% VSS), and the
self-test IR check with every macro's step power scaled to 1.2 GHz then
failed step 4 on VSS, as the plan expected:

::

    selftest ir: step_4    macros  27.51 mW, VDD 2.76%, VSS 3.11%, at the sensor 0.22% and 0.20%: FAIL

The worst node is macro 3 of bank 3 in the north-east corner
(``compact_grade_k1_step4_vss.svg``), 6.6 um east of the last VSS strap on M9
(x 198.56 um) and north of the last VSS strap on M8 (y 133.76 um). Its current
reaches M8 through the M7 straps above it, whose pitch is 5.4 um.

The grid change was judged on k1's own placement: the final DEF's grid was
built again with each candidate and solved with k1's power (self-test IR check,
step 4):

========================================  ===========  ===========  =============
candidate                                 VDD          VSS          worst node
========================================  ===========  ===========  =============
k1 as built                               2.76%        3.11%        bank 3, m3
M7 at 2.7 um over the whole core          2.20%        2.57%        -
one more M8 pair near the top edge        2.20%        2.11%        -
one more M9 pair near the east edge       2.75%        2.81%        bank 0, m3
M7 pairs over bank 3's macro 3: one       2.75%        2.83%        bank 3, m3
two                                       2.75%        2.81%        bank 0, m3
three                                     2.75%        2.81%        bank 0, m3
========================================  ===========  ===========  =============

A denser M7 over the whole core would take tracks from every channel, and M8 or
M9 straps would change the supply pins, so the grid takes two M7 pairs over
macro 3 of bank 3 and nowhere else (``M7_EXTRA_INSTANCES``). With them that
macro drops 2.70%, and the block's worst node is then macro 3 of bank 0,
2.81%, which no candidate but the global ones moved. A macro grid with denser
M6 over bank 3's east macros was also tried and read 3.65%, worse than
without it. Its cause was not looked into.

Run k2 and sign-off run 30
--------------------------

k2 is k1 with the two M7 pairs. Placement, the tree and routing come within
a picosecond of k1's figures.

=================  =========  =====  =====  ============  ==============
figure             placement  tree   route  ECO stage     sign-off
=================  =========  =====  =====  ============  ==============
setup at SS, ps    +34.9      +21.8  +9.9   +11.98        +18.6
hold at FF, ps     -          0.0    +0.4   +6.06         +5.0
=================  =========  =====  =====  ============  ==============

The whole sign-off of k2 passed 30 checks and failed only the record, which
had no row for the configuration. Run 30 (``--record``) wrote the row. Setup
is +18.6 ps at SS, +117.2 ps at TT and +151.6 ps at FF, shift +673.2 ps, and
hold +8.6 ps at SS, +7.7 ps at TT and +5.0 ps at FF. The ECO stage read hold
1.1 ps above the sign-off, within its 6 ps aim. The worst paths at SS:

::

    +0.018583  u_triangulate.d14_x_t1[34]$_DFF_P_/D     from u_triangulate.d13_x_t1_high[0]
    +0.019805  u_triangulate.d14_y_t1[31]$_DFF_P_/D     from u_triangulate.d13_y_t1_low[8]
    +0.020232  u_triangulate.d14_x_t[34]$_DFF_P_/D      from u_triangulate.d13_x_t_low[8]
    +0.020460  u_check.check_reason[0]$_DFF_P_/D        from u_gather.gather_desc[1]

Self-test IR drop of every step at 1.2 GHz, before (k1) and after (k2), in %
of the supply (``make compact-grade-selftest-ir``):

=========  ===========  ===========  ===========  ===========  ==================
step       k1 VDD       k1 VSS       k2 VDD       k2 VSS       k2 at the sensor
=========  ===========  ===========  ===========  ===========  ==================
workload   2.12         2.35         2.12         2.15         0.22, 0.20
1          2.64         2.60         2.62         2.60         0.22, 0.20
2          2.48         2.49         2.44         2.49         0.22, 0.20
3          2.51         2.49         2.44         2.49         0.22, 0.20
4          2.76         3.11         2.76         2.81         0.22, 0.20
5          1.67         1.94         1.67         1.71         0.22, 0.20
6          1.67         1.94         1.67         1.71         0.23, 0.20
7          1.67         1.94         1.67         1.72         0.24, 0.21
8          1.67         1.94         1.67         1.72         0.22, 0.20
9          1.67         1.94         1.67         1.72         0.21, 0.19
10         1.67         1.95         1.67         1.73         0.21, 0.19
=========  ===========  ===========  ===========  ===========  ==================

Global-route overflow per region (``scripts/overflow_per_channel.py``, gcells
over the reduced capacity; k1 was routed again for this table at 4 threads
from its own settings):

=====================================  ========  ========  ========  ========
region                                 k1 route  k1 incr.  k2 route  k2 incr.
=====================================  ========  ========  ========  ========
pin edge of bank 1, macros 2 and 3     10        6         7         5
pin edges of the delay macros          1         1         4         2
over bank 1's macro 3, flow macro 1    6         0         3         0
outside the regions (die margin)       5         1         1         2
east channel beside bank 3             0         0         0         0
=====================================  ========  ========  ========  ========

Every such gcell is horizontal congestion. The east channel beside bank 3, 8.32 um against its need
of 8.3 um, has none before or after, since the added straps stand over the
macro. The congestion pictures after the incremental route are
``compact_grade_congestion_k1.svg`` (k1 routed again) and
``compact_grade_congestion_k2.svg``, and the step 4 drop maps
``compact_grade_k1_step4_vss.svg`` and ``compact_grade_k2_step4_vss.svg``.

Steps 2 to 4 of the timing plan
-------------------------------

The grade met its period after synthesis at the period and the flow's own
placement and routed repair, so SLVT on the critical cones and useful skew
were not applied, and no cell was given SLVT by hand. The final netlist's
SLVT cells come from synthesis and repair.
