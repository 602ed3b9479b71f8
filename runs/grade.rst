Grade runs: closure of the 1.2 GHz grade
========================================

The grade is the RTL of release 1.1 (``rtl/`` with the ECO's RTL patch),
synthesized and laid out again with ``clk`` at 833 ps, on the floorplan
script of release 1.1 with its outline. Runs g1 to g3 were made on 4 threads
in scratch folders, g4 and g5 on 8 threads with ``make grade-layout``. The
figures at placement and after the tree are the router's estimates at the
slow and fast corner with the functional constraints; the routed figures are
those of the ECO stage on extracted wires, before and after its repair.

=====  ===================================  ==========  ======  ======  =============  ==========
run    change                               synthesis   placed  tree    routed (ECO)   sign-off
=====  ===================================  ==========  ======  ======  =============  ==========
g1     synthesis at 833 ps, as at 1.0 GHz   35,335      +12.0   +20.0   +8.1 / +3.1    -
g2     g1 at synthesis effort high          35,583      +13.3   -       -              -
g3     ports timed from the registers'      37,066      +33.6   +31.1   +24.6 / +3.1   +30.0 / +1.83
       edge in synthesis
g4     g3 on 8 threads, pins copied from    37,066      +20.6   +14.7   +23.7 / +3.1   +29.9 / +2.34
       the 1.1 DEF
g5     g4 with chain 7 ending on its        37,066      +18.0   +2.6    +11.3 / +3.1   +15.6 / +2.21
       falling-edge flop
=====  ===================================  ==========  ======  ======  =============  ==========

Setup and hold are in ps (setup / hold for the routed and sign-off columns,
setup alone before), synthesis is the cell count of the synthesized netlist.
The sign-off figures of g3 come from a timing run (``--only`` slack and the
checks beside it) on the layout of g3 rebuilt on 8 threads, which still had
the pins that its own placement chose. g5 is the layout of the grade.

Step 1: synthesis at 833 ps
---------------------------

Synthesis at the grade's period with the settings of the 1.0 GHz block (g1)
estimated the clock missed by 228 ps, on ``u_unpack.pixel_valid`` to
``s_axis_tready``. Its port budgets count from the mean clock arrival at the
registers, which synthesis can't see before the tree, so it timed them from
the clock's source and took the tree's depth off every output. With one path
so far out of reach it built the whole clock for what was in reach. Its
worst path at placement was a 27-bit ripple-carry addition in the
triangulation, ``d13_x_t_low`` into ``d14_x_t``, through 15 full adders::

    u_triangulate.d13_x_t_low[8]$_DFF_P_/QN    45.6
    _52206_/CON (FAx1_ASAP7_75t_SL)           98.6
    ...
    _52241_/CON (FAx1_ASAP7_75t_SL)          647.4
    u_triangulate.d14_x_t[26]$_DFF_P_/D      758.0   slack +12.0

Effort high (g2) kept the same estimate and gained 1.3 ps. In g3 the
synthesis script gives both clocks a latency of 0 for the grade, so that the
ports are timed from the registers' edge, as the layout times them. The
estimate then met 833 ps with 4 ps to spare, the netlist took 1,731 more
cells (SLVT 14.5% against 9.5%), and the ripple-carry chains gave way to
faster adders: placement came out at +33.6 ps, the tree at +31.1 and routing
at +24.6. The worst routed path was in the reciprocal pipeline,
``u_recip_t.d11_seed`` into ``d12_scaled_high``.

Two changes of the floorplan followed, each required of a drop-in, and each
moved the result by more than any setting: the pins copied from the final DEF
of release 1.1 (g4; the placer's own pins had failed the frozen check on 157
pins), and chain 7 ending on ``u_thermal.sensor_start``, the only
falling-edge flop (g5). In g4 that flop stood inside the chain, where it
shares one load bit with the next flop, and the capture test failed its load
of all ones. In release 1.1 it was last by chance. g5's tree cost 15 ps at
placement, and the layout signed off at +15.6 ps.

The worst sign-off paths of g5 at SS are in the reciprocal and triangulation
pipelines, each from one multiplier stage to the next::

    0.015630  u_recip_e.d11_error[24]$_DFF_P_/D        from u_recip_e.d10_product_low[0]
    0.018094  u_recip_e.d11_error[23]$_DFF_P_/D        from u_recip_e.d10_product_low[0]
    0.024199  u_recip_t.d12_scaled_high[29]$_DFF_P_/D  from u_recip_t.d11_seed[10]
    0.026239  u_triangulate.d12_nx_t1[17]$_DFF_P_/D    from u_triangulate.d11_tag[4]

Steps 2 to 4
------------

The grade met its period after step 1 and the flow's own placement and
routed repair, which is step 3 as the 1.0 GHz flow runs it, so SLVT on the
critical cones and useful skew were not applied. The SLVT work set was
counted first, as the plan asks (``make slvt-cones``: ``scripts/slvt_cones.tcl`` on the 1.1 layout
with the endpoint slacks of its sign-off at SS)::

    slvt cones: 1175 endpoints under 210 ps, 17724 cells in their fan-in cones (640 SLVT already)
    slvt cones: 40693 cells, 681 SLVT (1.7%), share of 32% allows 13021, cones and SLVT elsewhere need 17765

The cones hold more cells than the 32% share allows, so an SLVT step would
have had to rank the cells by the failing paths through them. The grade's
final netlist has 11.9% SLVT cells (``scripts/vt_share.py``), all from
synthesis and repair. g3's routed path shows the capturing flop clocked 38 ps
before the launching one, which useful skew could use, but no step needed it.

Not met: the plan's bar of +45 ps at placement for a step judged there. No
step reached it (g3 +33.6 ps, g5 +18.0 ps). Each run was judged after the
tree, after routing and, for g3 to g5, at sign-off instead. The margin moves
by 10 to 15 ps with small changes of the placement (g3 to g5), so the grade's
+15.6 ps is not a figure that a later layout change keeps by itself.
