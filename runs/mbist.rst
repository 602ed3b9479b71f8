Self-test derivative: layout runs d1 to d3, sign-off runs 18 to 20
==================================================================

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
                                 netlist, 539 of them spare (the 392 cells of the
                                 49 groups and 147 tie cells that repair added)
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
  at most 2.47% on a rail (step 10) and 0.44% at the sensor. Its workload reads 2.44%
  on VDD there, against the sign-off's 1.59% on the same layout, with the
  worst node at the core's east edge (x 228.3 um), so on this layout its rail
  figures are pessimistic. On the layout of release 1.4 the two agreed within
  0.05 points.

The cause of the IR check's reading was found after run d2. The check priced
the logic with every input toggling at half the clock rate (87 mW outside the
macros, against the sign-off's 19 mW from the workload's simulated activity,
most of it in the adders) and the macros at their fixed power alone. D2 had
placed adders east of the last M9 strap, where the check put its worst node.
On release 1.4 it had agreed only because that rate was tuned on it, with its
worst node in the logic at (209.7, 86.7) where the sign-off's is on bank 2's
macro 3. With the sign-off's power, resistances and M9 feeds the router's
solver still read 1.92% on VDD, so the check now prices every instance from
the sign-off's power table and solves in OpenROAD:

======  =================  ============  ===========
layout  sign-off VDD/VSS   check before  check after
======  =================  ============  ===========
1.4     1.60% / 1.45%      1.61 / 1.50   1.60 / 1.45
d2      1.59% / 1.45%      2.44 / 2.29   1.59 / 1.45
======  =================  ============  ===========

Run d3
------

The band drops a write to the word that its bank reads on the same edge
(``write_blocked`` in ``derivative/sfc_mbist/rtl.patch``), so that no scan
state gives a band macro a read and a write of one word on one edge. ``make
macro-pins-proof`` proves it over every state of the band's registers, with
the read registers of the gather as free inputs, and finds such a state in
the band of releases 1.1 to 1.4::

   macro pins: PASS, no state of the band's registers reads and writes one word on one edge
        1 \read_enable                                 12         c     1100
        1 \read_macro                                 111        6f     01101111
     init \g_parity[1].write_pending                    1         1        1
   macro pins: the band of build/sfc_band_write_delay/src reads and writes one word on one edge from the state above, as expected

With the derivative's register file model, which returns an unknown word for
that state, the capture test of the 1.4 block's netlist unloads 32 unknown
bits from the load of all ones, banks 2 and 3 of ``u_band.bank_pixel``
(``make -C build/sfc_mbist/src -f tb/bench.mk capture-test
CAPTURE_NETLIST=$PWD/build/sfc_chain7_head/final.v``), where the locked
model's old word lets it pass.

The sign-off's bench, mutants and coverage on the changed RTL (``--only
design,bench,mutants,coverage``) passed before the layout: 16 of 16 runs,
mutants 29 of 30 and 20 of 20 with two new mutants on the guard, both caught
(its address compare stuck at 1, caught by ``config``, and the guard
inverted, caught by ``config``), coverage 100% of 1,118 lines and 499
branches. A mutant that holds ``write_blocked`` at 0 changes no functional
result, and only the capture test and the proof would catch it.

Synthesis gave 36,491 cells (36,337 in d1 and d2) and the layout took 1 min
45 s. Sign-off run 20, the whole configuration with ``--record``, ended
SIGNOFF PASS with 31 checks passed (antenna, levels and record not
applicable):

===============================  =========================================================
item                             run 20
===============================  =========================================================
setup                            +42.2 ps SS, +207.9 TT, +280.7 FF; shift +848.3 ps SS
hold                             +10.7 ps SS, +6.7 TT, +1.93 FF
frozen                           ports, pins, pin order and outline of release 1.4 kept
bench and gatesim                16 and 24 items
mutants                          29 of 30, 20 of 20
coverage                         100% of 1,118 lines and 499 branches
equivalence                      9,134 registers and 3,172 macro inputs proved equal to
                                 the synthesized netlist
fault                            ``selftest_compare_never_fails`` caught by ``selftest``
IR drop                          1.59% VDD, 1.46% VSS
power                            164.0 mW at the workload
cells                            36,491 synthesized; 42,476 standard cells in the final
                                 netlist, 539 of them spare
===============================  =========================================================

Worst paths (``make mbist-paths`` with the router's parasitics, and run 20):

======  ==============================================  ==============================================
stage   the block's worst path                          the self-test's worst path
======  ==============================================  ==============================================
placed  +43.6 ps, ``u_triangulate.d11_tag[3]`` to       +96.6 ps, ``u_mbist.selftest_expect_odd`` to
        ``d12_nx_t1[18]``                               ``u_mbist.fail_address[0]``
final   +59.7 ps, ``u_triangulate.d13_x_t_high[0]`` to  +162.9 ps, ``u_mbist.selftest_expect_even`` to
        ``d14_x_t[34]``                                 ``u_mbist.fail_address[0]``
run 20  +42.2 ps SS, the same path                      not reported by the sign-off
======  ==============================================  ==============================================

The guard's path, from the write registers to the band macros' write
enables, has +329.5 ps on the final layout. The project's checks on d3:

- floorplan check: every item passes, utilisation 56.29%, chains 1,294 to
  1,295 and 62, the 49 spare flops on no chain; the floorplan note equals
  ``doc/floorplan_tables.rst``.
- sensor checks pass in every mode at both corners (VDD 0.432%, VSS 0.357%).
- four-state reset, chain cycles and scan shift pass.
- the capture test passes all four loads, the load of all ones with 0
  unknown bits (1,724 bits changed by the capture).
- capture against function passes at SS, TT and FF.
- SLVT share 1.6%.
- the self-test IR check's workload agrees with run 20 within 0.001 points;
  every step passes, the worst rail step 4 at 2.17% on VDD and the worst at
  the sensor step 2 at 0.44%; the over-limit map fails at 12.64%.

The project's checks took 13 min, and the IR check 8 min.

