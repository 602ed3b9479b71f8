# Harzburgite-SFC

The scene-flow consistency unit (`sfc`) is a flat ASAP7 block of the stereo
ADAS camera SoC. It follows each pixel's optical-flow vector to the next
frame, interpolates the disparity there, rejects pixels that fail the
consistency checks and returns the 3-D motion of every accepted pixel, one
pixel per cycle at 1.0 GHz (SS, 0.63 V, 100 C). The block holds 16 band and 6
delay SRAM macros, the thermal sensor black box and 16 stream contexts.

Release 3.2 is release 3.1 with three faults mended: its output stage acts on
`rst_n` in the first cycle of reset, its output data holds the last beat sent
through reset, and its band checks no longer fire on legal input once the band
rows pass 63. Its scan shift mode also bounds `scan_en`. It is laid out again
for the 1.2 GHz bin as a drop-in for release 3.1. Release 3.1,
`sfc_compact_1200`, is the 1.2 GHz grade of release 3.0, a drop-in for it with
its LEF, pins and supply pins. Release 3.0, the cost-down
derivative `sfc_compact`, lays out the function of release 2.1 anew in a die
about 9% smaller (34,570 um2 against 38,226 um2), with a LEF, pins, port
timing and scan chains of its own. Release 2.1 holds the over-temperature
alarm until four codes in a row lie below the threshold. The release notes
(`doc/release_notes.rst`) list every release.

<img src="doc/layout_compact_1200_output_reset.png" width="480" alt="Final layout of release 3.2">

Release 3.2 (layout run m2, `make pictures`), 220.0 x 157.1 um, without wires,
with the sensor left of centre. Releases 3.0 and 3.1 have the same outline,
macros and sensor (release 3.0 in `doc/layout_compact.png`).

Test command: make ci

## Targets and results

Each column gives a sign-off run with the project's checks and the testbench:
run 34 for release 3.2 (`runs/so34.rst`; its figures equal those of run 33,
`runs/output_reset.rst`), run 31 for release 3.1 (`runs/so31.rst`; its figures equal those
of run 30, `runs/compact_grade.rst`), run 29 for release 3.0 (`runs/so29.rst`;
its figures equal those of run 28, `runs/compact.rst`) and run 24 for release
2.1 (`runs/so24.rst`). The columns of release 2.0 and older are in the release
notes.

| target | requirement | release 3.2, run 34 at `a8cb878` | release 3.1, run 31 at `8232602` | release 3.0, run 29 at `44ec390` | release 2.1, run 24 at `5aad238` | check |
|---|---|---|---|---|---|---|
| clock | 1.0 GHz (grade 1.2 GHz) at SS, 0.63 V, 100 C, met at every corner | setup +30.6 ps SS, +128.0 TT, +164.7 FF; hold +13.4 ps SS, +7.5 TT, +4.9 FF | setup +18.6 ps SS, +117.2 TT, +151.6 FF; hold +8.6 ps SS, +7.7 TT, +5.0 FF | setup +29.1 ps SS, +208.5 TT, +275.6 FF; hold +7.0 ps SS, +7.8 TT, +4.0 FF | setup +42.2 ps SS, +208.1 TT, +280.4 FF; hold +10.5 ps SS, +6.7 TT, +1.93 FF; ECO endpoints +179.0 ps setup SS, +5.3 ps hold FF | sign-off |
| shift | 10 ns, every corner | setup +209.5 ps SS, on the `scan_en` bound of one core period | setup +673.2 ps SS | setup +835.2 ps SS | setup +848.2 ps SS | sign-off |
| modes | func, shift and capture, every corner | all 57 met | all 57 met | all 57 met | all 57 met | sign-off |
| capture against function | differs only in the reset network | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF | `make capture-modes` |
| capture test | two pulses equal two functional cycles | 4 loads of 9,129 bits, all ones among them, 0 mismatches, 0 unknown bits, pulses 0.833 ns apart | 4 loads of 9,129 bits, all ones among them, 0 mismatches, 0 unknown bits, pulses 0.833 ns apart | 4 loads of 9,129 bits, all ones among them, 0 mismatches, 0 unknown bits | 4 loads of 9,129 bits, all ones among them, 0 mismatches, 0 unknown bits, each new flop with a bit of its own | `make chain7-capture-test` |
| band macro pins | no read and write of one word on one edge | proved over every register state | proved over every register state | proved over every register state | proved over every register state | `make macro-pins-proof` |
| scan chain 7 | one shift per chain flop | 62 flops, 62 shift cycles | 62 flops, 62 shift cycles | 62 flops, 62 shift cycles | 62 flops, 62 shift cycles | `make chain-cycles-check` |
| scan chains | balanced within 1% | 1,295 to 1,296 flops on `clk` (0.08%), its own table | 1,295 to 1,296 flops on `clk` (0.08%), its own table | 1,295 to 1,296 flops on `clk` (0.08%), its own table | 1,294 to 1,298 flops on `clk` (0.3%), polarity of 2.0 kept | floorplan check |
| over-temperature alarm | falls with the fourth code in a row below the threshold (2.1) | bench run `overtemp_release` on the RTL and the netlist at 0.833 ns | bench run `overtemp_release` on the RTL and the netlist at 0.833 ns | bench run `overtemp_release` on the RTL and the netlist | bench run `overtemp_release` on the RTL and the netlist; the 2.0 RTL fails the check | bench, `make otr-old-rtl-check` |
| memory self-test | a run of 56,323 cycles with the model's status | bench run `selftest` at 0.833 ns, with a run after a reset that cut a result; 5 runs through the chains | bench run `selftest` at 0.833 ns; 5 runs through the chains | bench run `selftest`; 5 runs through the chains | bench run `selftest`; 5 runs through the chains | bench, `make mbist-selftest-scan` |
| self-test IR drop | every step within 3% per rail and 1% at the sensor | at 1.2 GHz, worst rail step 4 at 2.83% (VSS), sensor step 7 at 0.25% | at 1.2 GHz, worst rail step 4 at 2.81% (VSS), sensor step 7 at 0.24% | worst rail step 4 at 2.61% (VSS), sensor step 7 at 0.22% | worst rail step 4 at 2.17%, sensor step 2 at 0.44% | `make selftest-ir` |
| IR drop | 3% per rail | 2.14% VDD, 2.18% VSS | 2.11% VDD, 2.15% VSS | 1.95% VDD, 1.97% VSS | 1.59% VDD, 1.46% VSS | sign-off |
| IR drop at the sensor | 1% | 0.23% VDD, 0.21% VSS | 0.22% VDD, 0.20% VSS | 0.21% VDD, 0.19% VSS | 0.43% VDD, 0.36% VSS | sensor check |
| sensor place and keep-out | centre at 40% of width, 50% of height; no cell within 3 um | 40.0%, 50.0%, met | 40.0%, 50.0%, met | 40.0%, 50.0%, met | met | floorplan check |
| sensor interface | met in every mode | met in every mode at SS and FF | met in every mode at SS and FF | met in every mode at SS and FF | met in every mode at SS and FF | sensor check |
| drop-in | ports, pins, pin order, outline and LEF of the release replaced | a drop-in for 3.1: LEF equal, pins, order, outline and supply pins kept; 277 port arcs (4,247 of 8,718 tables) differ from 3.1 by over 5 ps, and 2 `scan_en` arcs (18 shift tables) are new, listed | a drop-in for 3.0: LEF equal, pins, order, outline and supply pins kept; 290 port arcs (4,278 of 8,718 tables) differ from 3.0 by over 5 ps, listed | not a drop-in: LEF, pins, port timing and chains its own; 297 port arcs (4,722 of 8,718 tables) differ from 2.1 by over 5 ps, listed | base layers, clock tree, cells and LEF of 2.0 kept; 0 of 8,718 port tables moved over 5 ps | sign-off frozen, `make mbist-dropin-check` |
| delay files | every cell annotated when OpenSTA reads them back | 48,983 of 48,983 at SS, TT and FF | 48,475 of 48,475 at SS, TT and FF | 46,989 of 46,989 at SS, TT and FF | 41,260 of 41,260 at SS, TT and FF | `make views` |
| released views | earlier releases rebuilt to their notes' checksums | 1.0 to 3.1 equal, with the 1.3 to 3.1 final DEF and GDS | 1.0 to 3.0 equal, with the 1.3 to 3.0 final DEF and GDS | 1.0 to 2.1 equal, with the 1.3 to 2.1 final DEF and GDS (2.1 in a second clean clone) | 1.0 to 2.0 equal, with the 1.3, 1.4 and 2.0 final DEF and GDS | `make release-check` |
| throughput | 1 pixel per cycle | 1.000 | 1.000 | 1.000 | 1.000 | bench `workload` |
| latency | at most 26 cycles | 23 cycles | 23 cycles | 23 cycles | 23 cycles | bench |
| size | about 50,000 cells (estimate) | 43,788 synthesized (full adder barred), 50,151 in the final netlist, 407 spare | 43,584 synthesized (full adder barred), 49,643 in the final netlist, 407 spare | 42,141 synthesized (full adder barred), 48,157 in the final netlist, 407 spare | 36,370 synthesized, 42,476 in the final netlist, 21 of 539 spares in use | sign-off |
| contexts | 4 to 16, nearest the estimate | 16 | 16 | 16 | 16 | synthesis |
| utilisation | 56% | 64.7% (target 65%) | 64.6% (target 65%) | 64.3% (target 64%) | 56.29% | floorplan check |
| outline | die area at most 39,449 um2 (grade: 38,226) | 34,570 um2, the outline of 3.0 | 34,570 um2, the outline of 3.0 | 34,570 um2 (at most 34,700), 219.996 x 157.140 um | 38,226 um2 | sign-off |
| SLVT share | at most 32% | 5.7% | 2.1% | 1.7% | 1.6% | SLVT check |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of 1,132 lines and 504 branches | 100% of 1,122 lines and 501 branches | 100% of 1,122 lines and 501 branches | 100% of 1,122 lines and 501 branches | sign-off |
| power | (workload, TT) | 197.9 mW (estimate) | 197.2 mW (estimate) | 165.1 mW (estimate) | 164.0 mW (estimate) | sign-off |

## Building

You need the sign-off command `signoff`, the four design tools of
`tools/README.rst`, OpenROAD, OpenSTA (`sta`), KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME` (`make tools-check`).
Each stage is redone only when the content of its inputs changes.

| command | what it does | time here |
|---|---|---|
| `make ci` | sign-off of the design, bench, mutants and coverage on the frozen sources and on the copies of 1.1, 2.0 and 2.1, the self-test model's checks, the band macro pins proof, the locks of the capture, grade, 1.4 and 3.1 configurations, the grade's cases check, synthesis and placement of 1.0 and of 3.0 with the pin access of 3.0's floorplan, release 3.2's design, bench, mutants and coverage, the layout of 3.0 and placement of 3.2, their early sign-off and floorplan checks, equivalence of the placed netlist with the RTL | 36 min 58 s for `.ci/run` on a clean clone of `c7d76a3`, run alone |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, ECO stage and GDS of release 1.0 in `build/sfc` | about 2 minutes |
| `make eco-layout` | the patched copy, its synthesis, ECO band_write_delay on the 1.0 layout and its GDS in `build/sfc_band_write_delay` | about a minute |
| `make grade-layout` | synthesis and layout of the 1.2 GHz grade in `build/sfc_1200` | about 3 minutes |
| `make chain7-layout chain7-grade-layout` | ECO chain7_head on the layouts of releases 1.1 and 1.3 | about a minute each |
| `make mbist-layout` | the self-test derivative's sources, synthesis and layout in `build/sfc_mbist` | about 2 minutes |
| `make otr-layout` | ECO overtemp_release on a copy of the 2.0 database, in `build/sfc_mbist_overtemp_release` | about 3 minutes |
| `make compact-layout` | the 2.1 sources' synthesis and the layout of release 3.0 in `build/sfc_compact` | about 2 minutes |
| `make compact-grade-layout` | synthesis at 833 ps and the layout of release 3.1 in `build/sfc_compact_1200` | about 3 minutes |
| `make output-reset-layout` | the copy of release 3.2, its synthesis at 833 ps and its layout in `build/sfc_compact_1200_output_reset` | about 3 minutes |
| `make signoff` | the release run: releases 1.0 to 3.1 rebuilt and compared with their notes, then the whole sign-off of release 3.2, its project checks, the grade's cases check, self-test IR at 1.2 GHz, equivalence, pin access, views and drop-in check against 3.1 (`make signoff-2.1`, `make signoff-3.0` and `make signoff-3.1` repeat those releases') | 142 min 3 s (run 34, from a clean clone of `a8cb878`, with CI beside it) |
| `make signoff-all` | every configuration signed off as in its release run, for a change to the flow that touches the released builds | not run |
| `make views` | the hand-off views of a final layout, their Liberty check and manifest | about a minute |
| `make pictures`, `make eco-pictures` | the layout pictures, and those of the ECO's cells | under a minute |
| `make bench` | every testbench run of the frozen sources in the simulator | under a minute |

The hand-off guide (`handoff/README.rst`, section Sign-off) gives every
release's sign-off configuration and the project's own checks.

## What is closed and open

- Release 3.2 is signed off by release run 34 with every project check, its
  views and its drop-in check against 3.1, and releases 1.0 to 3.1 rebuilt to
  their notes in the same run, with status 0 (`runs/so34.rst`). It mends
  three faults of release 3.1 (design review, Found later): `m_axis_tvalid` was high in the first cycle of reset, the
  output data register loaded results that a reset dropped, and the band
  checks fired on legal input past band row 63. The testbench's reset window
  now starts in the first cycle of reset, and three faults of its
  configuration rebuild the 3.1 RTL under the new tests, which must fail. Its
  shift mode bounds `scan_en` by one core period (met by 209.5 ps at SS), the
  longest bound that the limits allow, in place of the shift period, and the
  flow builds the `scan_en` tree for it. Its shift models pass the Liberty
  check with no waiver.
- Release 3.1 is signed off by release run 31 with every project check, its
  views and its drop-in check against 3.0, and releases 1.0 to 3.0 rebuilt
  to their notes in the same run, with status 0 (`runs/so31.rst`). It met
  833 ps with synthesis at the period and the flow's own repair, by 18.6 ps at
  SS. Two more M7 pairs over macro 3 of bank 3 keep self-test step 4 within 3%
  at 1.2 GHz (2.81%, from 3.11%). Its shift models overstate the hold of
  `s_axis_tuser[2]` by 5.0 to 8.5 ps, which the Liberty check waives by figure
  (release notes, Release 3.1). Your supply grid must be checked at its
  current, 1.19 times release 3.0's.
- Release 3.0 is signed off by release run 29 (`runs/so29.rst`). It is
  synthesized without the full adder, whose arc made a hand-off model 5.4 ps
  optimistic, and its M7 straps are twice as dense (`runs/compact.rst`).
- Releases 1.0 to 2.0 keep the alarm that follows every compare. The 1.4
  grade meets setup at SS by 15.6 ps.
- `signoff/pending` is empty.
- `make signoff-all` (every configuration signed off again) has not been run.
- The SRAMs have typical views only, so their paths, the power and the IR drop
  are estimates (release notes, section Known limitations). Pixels run at half
  rate while 16 configuration reads are outstanding (design review).

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the block's behaviour, formats, arithmetic, timing, resets, test and memory self-test |
| `doc/interface.rst` | ports, registers and the outcome of requests that meet |
| `doc/microarchitecture.rst` | units, pipeline stages and the signals between them |
| `doc/floorplan.rst` | die, macro, sensor and pin placement, power grid, scan, clock trees, routing and the ECOs |
| `doc/floorplan_tables_3.2.rst`, `doc/floorplan_tables_3.1.rst`, `doc/floorplan_tables_3.0.rst`, `doc/floorplan_tables.rst` | the figures of the layouts of releases 3.2, 3.1, 3.0 and 2.1, generated by `make floorplan-note` |
| `doc/port_arcs_3.2.rst`, `doc/port_arcs_3.1.rst`, `doc/port_arcs_3.0.rst`, `doc/dropin_arcs.rst`, `doc/dropin_arcs_2.1.rst` | the port arcs of 3.2 that differ from 3.1, of 3.1 from 3.0, of 3.0 from 2.1, of 2.0 that moved against 1.4, and of 2.1 against 2.0 (none), generated by the drop-in check |
| `doc/integration.rst` | how the SoC connects the block: budgets, clocks, resets, scan, supply and views |
| `doc/release_notes.rst` | releases 1.0 to 3.2: commits, release runs, ECOs, views and known limitations |
| `doc/selftest_plan.rst` | the memory self-test of release 2.0: structure, size, spare cells, schedule, power and IR drop of each step |
| `doc/design_review.rst` | the findings of the design reviews and the tests that cover them |
| `handoff/README.rst` | the hand-off views, the sign-off configurations and the project's checks |
| `tools/README.rst` | the design tools, their versions and the steps that each runs |
| `runs/README.rst` | the run table and the records of the runs that decided something |
