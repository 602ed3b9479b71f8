Release 3.0: layout runs c1 to c5, sign-off runs 25 to 28
=========================================================

Release 3.0 lays out the 2.1 sources in the smaller outline (``make
compact-layout``, ``build/sfc_compact``), at 8 threads. The floorplan is that
of the floorplan document, section Release 3.0: a die of 219.996 x 157.140 um
(34,570 um2), three memory columns with bank rows, and bank 2 split around
the sensor. Every run took the layout from synthesis to GDS in under two
minutes, so each trial floorplan went through global placement, global route
and detailed route before the next change.

Run c1
------

The first floorplan put the two macros of each back-to-back pair 4 nm apart,
since each pin edge was moved onto its own M5 track. Placement met setup by
62.1 ps with ideal clocks, and 8 gcell edges were over the global route's
reduced capacity by one track, none over the real one. The detailed route left
18 markers and did not close:

::

    violation type: Metal Spacing
      srcs: inst:u_band.g_bank\[0\].g_macro\[0\].u_ram.u_macro inst:u_band.g_bank\[0\].g_macro\[1\].u_ram.u_macro
      bbox = (25.6660, 121.3440) - (25.6700, 154.9440) on Layer M1
    [WARNING DRT-9910] 18 violations are left after 8 rounds; this layout does not close.

All 18 are the macros' own M1, M2 and M3 obstructions, one on each layer in
each of the six 4 nm gaps, below the 18 nm spacing of those layers. None lies
at a pin edge. The fix keeps back-to-back macros at least 36 nm apart
(``back_gap`` in ``flow/arrange_compact.tcl``).

Run c2 and sign-off run 25
--------------------------

With the 36 nm gaps the pairs stand 52 nm apart. The detailed route converged
to no marker, with none at any macro pin edge (``make markers-per-edge``). The
ECO stage found nothing to repair beyond 292 cells and ended with setup
+27.7 ps and hold +3.1 ps. Global-route overflow per region
(``scripts/overflow_per_channel.py``):

=====================================  =========  ============  ===========
region                                 placement  global route  incremental
=====================================  =========  ============  ===========
pin edge of bank 1, macros 2 and 3     3          4             4
disparity pair's pin edges, channels   2          2             1
pin edges of flow macros 0 and 1       4          0             0
over flow macro 1 (upper layers)       4          0             0
outside the regions (die margin)       2          1             0
=====================================  =========  ============  ===========

Sign-off run 25 (``signoff run signoff/sfc_compact.toml --release``) passed
30 checks and failed only the record, which had no row for the new
configuration yet: setup +34.7 ps at SS, hold +1.25 ps at FF, IR drop 2.54%.
The self-test IR check then failed step 4:

::

    selftest ir: workload  macros  39.40 mW, VDD 2.53%, VSS 2.54%, at the sensor 0.28% and 0.24%: PASS
    selftest ir: step_4    macros  22.99 mW, VDD 3.31%, VSS 3.38%, at the sensor 0.27% and 0.23%: FAIL

The drop map of the sign-off's solution put the worst nodes on the band
macros of the north bank rows (2.5% on VDD at ``u_band.g_bank[3].g_macro[3]``),
where ten band macros and the flow pair share one 34 um band, and step 4 runs
macro 3 of every bank at 5.6 mW. Release 2.1 spread its banks over the height.
The fix belongs in the grid, not in the schedule. The grid was rebuilt on the
routed database for a comparison (no signal wires between the vias, so its
base case read 5.09% for step 4, not 3.31%): M7 straps at 5.4 um read 3.60%,
M6 straps at 2.7 um read 4.26%. So the M7 straps went from 10.8 to 5.4 um for
release 3.0 alone (``M7_STRAP_PITCH``).

Run c3 and sign-off run 26
--------------------------

With M7 straps at 5.4 um the layout routed with no marker again. Placement
met setup by 31.2 ps with ideal clocks, and 8 gcell edges were over the
reduced capacity after the incremental global route, one track each, none over
the real one. The ECO stage added 258 cells and ended with setup +21.0 ps and
hold +3.1 ps.

Sign-off run 26 (``signoff run signoff/sfc_compact.toml --record``) gave
SIGNOFF PASS with 30 checks and wrote the 17 figures of ``runs/signoff.csv``
for the configuration. The worst setup path runs inside the triangulation,
``u_triangulate.d13_y_t1_high[0]`` to ``u_triangulate.d14_y_t1[34]``.

=====================  ===========================  ===========================
figure                 run 25 (layout c2)           run 26 (layout c3)
=====================  ===========================  ===========================
setup, SS / TT / FF    +34.7 / +212.7 / +283.0 ps   +31.1 / +223.9 / +281.0 ps
hold, SS / TT / FF     +7.5 / +6.8 / +1.25 ps       +6.3 / +6.5 / +2.2 ps
shift setup, SS        +848.8 ps                    +848.5 ps
IR drop                2.54%                        1.89%
self-test step 4       3.31% VDD, 3.38% VSS (FAIL)  2.31% VDD, 2.58% VSS
sensor, worst step     0.28%                        0.22%
cell area              6,920 um2                    6,930 um2
utilisation            62.07%                       62.10%
=====================  ===========================  ===========================

Every self-test step of run c3 is within 3% on each rail and 1% at the sensor
(``make selftest-ir``, worst step 4).

The views of run c3 then failed the Liberty check at one port:

::

    MISMATCH s_axis_tdata[63] setup fall to clk: Liberty 142.75 ps (line 6427), run 144.93 ps, off by -2.18 ps, 1.00 allowed
    MISMATCH s_axis_tdata[63] setup rise to clk: Liberty 133.88 ps (line 6427), run 139.32 ps, off by -5.44 ps, 1.00 allowed
    liberty check: FAIL, 2 faults in 628 compared figures

The port's worst setup path runs through the credit counter's adder, from the
``CON`` output of full adder ``_67660_`` to its own ``SN`` output, an arc that
the cell's Liberty times from an output pin. Timed in the model writer's own
session with the same constraints, the path gives 139.32 ps, as the check's
run does, but the written model holds 133.88 ps. The likely cause is that the
model writer leaves the output-to-output arc out. That was not proved in the
writer itself, but release 2.1's worst port paths run through no such arc and
its views pass, and with the cell barred every view of release 3.0 passes
(run c4). The fix bars ``FAx1`` from the synthesis of release 3.0
(``COMPACT_SYNTH_SETTINGS``).

Run c4 and sign-off run 27
--------------------------

Without the full adder the netlist has 42,141 cells and 6,412 um2, against
36,370 and 5,732 um2, and the final layout fills the core to 64.3%, 2.3 points
over the first target of 62%. The target is the figure that the slot and the
measured area give, so it moved to 64%. The die is the same, since the area
rule still gives one over the slot. Placement met setup by 41.9 ps, the
detailed route ended with no marker, and all nine Liberty views then passed
their check with no mismatch. Sign-off run 27 (``--record``) failed one slack
item in three modes and was stopped:

::

    fail hold/func/FF: -0.000159 ns (at least 0), s_axis_tdata[50] to u_unpack.port_data[50]$_DFF_P_/D

The ECO stage had read that end at +3.1 ps or better, 3.3 ps above the
sign-off, where earlier layouts saw at most 1.5 ps between the two. The ECO
stage of release 3.0 now aims at 6 ps (``ECO_HOLD_MARGIN``).

Run c5 and sign-off run 28
--------------------------

The gcells over the global route's reduced capacity in run c5, at placement
(red), after the routing stage's global route (orange) and after its
incremental route (blue), are drawn over the macros in
``runs/compact_congestion_c5.svg`` (``scripts/overflow_per_channel.py
--svg``), and the final layout in ``doc/layout_compact.png``. Each over by
one track, none over the real capacity, and they lie at macro pin edges and
in the west strip beside the disparity pair.

The ECO stage of run c5 added 375 cells and ended with setup +24.6 ps and
hold +6.1 ps. The sign-off's slack and electrical groups (``--only``) then
read setup +29.1 ps at SS and hold +4.0 ps at FF, and sign-off run 28
(``--record``, 24 min) gave SIGNOFF PASS with 30 checks and wrote the 17
figures of ``runs/signoff.csv``. On its layout every project check passed
(floorplan at 64.3%, sensor in every mode, four-state reset, chain cycles and
the chain table, the capture test's four loads of 9,129 bits with no mismatch
and no unknown bit, capture against function, the floorplan tables, SLVT
1.7%), as did the self-test IR check (worst step 4 at 2.32% on VDD and 2.61%
on VSS, the sensor at 0.22% at most), the five self-test runs through the
chains, the equivalence of the final netlist with the 2.1 RTL and its control
against the 2.0 RTL, the pin access of the floorplan and final layout, the 46
views with all nine Liberty checks and the SDF read back whole (46,989 of
46,989 cells), and the list of port arcs against release 2.1 (297 arcs, 4,722
of 8,718 tables over 5 ps).

The floorplan check, run on release 2.1's final layout with this flow, still
reads 56.3% (7,210 um2 of cells and taps, 13,353 um2 of macros over
36,531 um2) and passes against 56%.

=====================  ===========================  ===========================
figure                 run 26 (layout c3)           run 28 (layout c5)
=====================  ===========================  ===========================
setup, SS / TT / FF    +31.1 / +223.9 / +281.0 ps   +29.1 / +208.5 / +275.6 ps
hold, SS / TT / FF     +6.3 / +6.5 / +2.2 ps        +7.0 / +7.8 / +4.0 ps
shift setup, SS        +848.5 ps                    +835.2 ps
IR drop                1.89%                        1.97%
self-test step 4       2.31% VDD, 2.58% VSS         2.32% VDD, 2.61% VSS
cells synthesized      36,370                       42,141
cell area (final)      6,930 um2                    7,647 um2
utilisation            62.10%                       64.28%
power (TT)             163.6 mW                     165.1 mW
=====================  ===========================  ===========================
