Self-test derivative: layout runs d1 and d2, sign-off runs 18 and 19
====================================================================

Release 2.0 is laid out anew from the derivative's sources (``make
mbist-layout``): synthesis of the patched copy at 1.0 GHz, the floorplan of
release 1.1 with the outline and signal pins of release 1.4's final DEF, the
spare groups, the scan stitch with the falling-edge flop at the head of chain
7, the clock tree, routing, the routed repair and the GDS. The macros and the
sensor stand where release 1.1 has them.

Run d1
------

Synthesis gave 36,337 standard cells (the sign-off's ``synth_cells``), 942
more than release 1.1's 35,395 with the same script; the first synthesis of
an earlier version of the RTL had given 36,173. The layout placed 49 spare
groups of eight cells on the 20 um grid and stitched 9,126 scan flops into
seven ``clk`` chains of 1,294 to 1,295 flops and chain 7 of 62 on
``sensor_clk``. The floorplan check passed with a utilisation of 56.2%.

The worst paths, from ``scripts/selftest_paths.tcl`` (the layout tool's own
parasitics) and the sign-off's reports:

===================  ==========================================  ==============================================
stage                the block's worst path                      the self-test's worst path
===================  ==========================================  ==============================================
placed               +48.4 ps, ``u_recip_e.d9_seed[12]`` to       +239.3 ps, ``u_mbist.selftest_expect_odd`` to
                     ``d10_product_high[16]``                     ``u_mbist.fail_address[3]``
routed (ECO stage)   +31.4 ps (d2), +43.2 ps (d1)                 +177.5 ps (d2), to ``u_mbist.fail_address[6]``
sign-off, d2, SS     +38.8 ps, ``s_axis_tuser[0]`` to             +169.6 ps, ``u_mbist.selftest_expect_odd`` to
                     ``u_unpack.credits[4]``                      ``u_mbist.fail_address[6]``
===================  ==========================================  ==============================================

No self-test cell lies on the block's worst paths. The worst is the input
budget of the stream into the unpacker's credit counter, through five full
adders, and the next ones are the reciprocal's and the triangulation's
multipliers, as in release 1.1. The self-test's own worst path is the compare
into the capture of the first failure's address, with 170 ps to spare.

Sign-off run 18, the whole ``signoff/sfc_mbist.toml`` on d1, ended SIGNOFF
FAIL with 29 checks passed::

   FAIL  structure    6 of 7 items passed
         fail undriven: 49 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_0_flop.CLK, ...
   FAIL  constrained  22 of 26 items passed
         fail registers: 49 registers are clocked in no mode: spare_0_0_flop/CLK, ...
   ERROR record       runs/signoff.csv has no row for sfc_mbist

The spare flops' clock pins were left unconnected, because the script tied
only signal pins. Tied low, they would still be unclocked registers, which the
constrained check fails with no listed reason to excuse them. Setup was
+54.0 ps at SS, hold +2.5 ps at FF, IR drop 1.59%, and the fault (a comparator
that never reports a mismatch) was caught by the bench run ``selftest``.

Run d2
------

The spare flop's clock pin joins ``clk``, so the tree reaches the 49 spare
flops (``clkbuf_leaf_76_clk`` for ``spare_0_0_flop``), and its other inputs
stay on the group's tie cell. Placement is that of d1 up to the tree. Sign-off
run 19, the whole configuration with ``--record``, ended SIGNOFF PASS with 31
checks passed (antenna, levels and record not applicable):

===============================  =========================================================
item                             run 19
===============================  =========================================================
setup                            +38.8 ps SS, +177.6 TT, +255.2 FF; shift +849.4 ps SS
hold                             +10.5 ps SS, +6.1 TT, +1.87 FF
frozen                           ports, pins, pin order and outline of release 1.4 kept
bench and gatesim                16 and 24 items, the run ``selftest`` among them
mutants                          29 of 30, 20 of 20; the survivor is release 1.1's
                                 mutant of ``u_band.stage_close``
coverage                         100% of 1,118 lines and 499 branches
fault                            ``selftest_compare_never_fails`` caught by ``selftest``
IR drop                          1.59%
power                            163.9 mW at the workload, 145.0 mW of it in the macros
cells                            36,337 synthesized; 41,982 standard cells in the final
                                 netlist, 392 of them spare
===============================  =========================================================

The project's checks on d2:

- floorplan check: every item passes, utilisation 56.2%, chains 1,294 to 1,295.
- sensor checks: all 30 items pass in every mode at both corners.
- four-state reset, chain cycles (chain 7: 62 flops, 62 shift cycles) and scan
  shift pass.
- capture against function passes at SS, TT and FF.
- SLVT share 2.7%.
- the run started through the chains (``make mbist-selftest-scan``) passes 5
  cases, each 56,323 cycles with the model's status, and fails as it must
  without the request.
- the capture test **fails** its load of all ones: 64 unknown bits, all of
  them ``u_band.bank_pixel``, in the capture and in the functional run alike.
  The three random loads pass. With every scan flop at 1 the self-test's
  pipeline drives a read and a write of one band word on one edge, which the
  register file model answers with an unknown word. A functional run never
  reaches that state. This stays open for the second part.
- the self-test's IR check on the derivative's own layout passes every step,
  at most 2.44% on a rail and 0.44% at the sensor. Its workload reads 2.44%
  on VDD there, against the sign-off's 1.59% on the same layout, with the
  worst node at the core's east edge (x 228.3 um), so on this layout its rail
  figures are pessimistic. On the layout of release 1.4 the two agreed within
  0.05 points.


