# Harzburgite-SFC

The scene-flow consistency unit (`sfc`) is a flat ASAP7 block of the stereo
ADAS camera SoC. It follows each pixel's optical-flow vector to the next
frame, interpolates the disparity there, rejects pixels that fail the
consistency checks and returns the 3-D motion of every accepted pixel, one
pixel per cycle at 1.0 GHz (SS, 0.63 V, 100 C). The block holds 16 band and 6
delay SRAM macros, the thermal sensor black box and 16 stream contexts.

Release 2.0 is the derivative `sfc_mbist`. It adds a memory self-test (March
C- on the 22 macros, started and read through SELFTEST_CONTROL and
SELFTEST_STATUS in the global page) and spare cells for later metal-only ECOs,
and it is laid out anew as a drop-in for release 1.4. Release 1.4 is the
1.0 GHz block and its 1.2 GHz speed grade with scan chain 7 started on its
falling-edge flop. Every release, its commit, its layout and its sign-off
configuration are listed in the release notes (`doc/release_notes.rst`).

<img src="doc/layout_mbist.png" width="480" alt="Final layout of release 2.0">

The layout of release 2.0 from run d2, which sign-off run 19 signed off,
231.3 x 165.2 um, drawn with its cells and macros and without wires. The
macros and the thermal sensor (the small box left of centre) stand where
release 1.1 has them.

Test command: make ci

## Targets and results

Release 2.0 has not had its release run yet. Its column gives sign-off run 19
at `0fa8cd6`, the derivative's first whole sign-off (SIGNOFF PASS, 31 checks),
and marks with d2 the project's checks on the layout of run d2, which run 19
signed off (`runs/mbist.rst`). The 1.4 columns give run 17 at `16d1b2e`, the
release run of release 1.4, and the checks and testbench inside it
(`runs/so17.rst`).

| target | requirement | release 2.0, run 19 at `0fa8cd6` | 1.4 block, run 17 at `16d1b2e` | 1.4 grade, run 17 at `16d1b2e` | check |
|---|---|---|---|---|---|
| clock | 1.0 GHz (grade 1.2 GHz) at SS, 0.63 V, 100 C, met at every corner | setup +38.8 ps SS, +177.6 TT, +255.2 FF; hold +10.5 ps SS, +6.1 TT, +1.87 FF | setup +27.3 ps SS, +175.3 TT, +256.7 FF; hold +12.7 ps SS, +6.2 TT, +1.30 FF | setup +15.6 ps SS, +123.0 TT, +164.6 FF; hold +10.0 ps SS, +6.5 TT, +2.2 FF | sign-off |
| shift | 10 ns, every corner | setup +849.4 ps SS, hold met | setup +847.0 ps SS; hold +12.7 ps SS, +1.30 FF | setup +666.2 ps SS; hold +10.0 ps SS, +2.2 FF | sign-off |
| capture | the core period on `clk`, 40 ns on `sensor_clk`, every corner | met | as function | as function | sign-off |
| modes | func, shift and capture, every corner | all met | all 57 slack items met | all 57 slack items met | sign-off |
| maximum delays | one core period on crossings and reset ports, every mode | 1.0 ns | 1.0 ns | 0.833 ns | sign-off |
| capture against function | differs only in the reset network | met at SS, TT and FF (d2) | no endpoint worse, each better one traced to the constant resets | the same | `make capture-modes` |
| capture test | two pulses equal two functional cycles | **fails** the load of all ones, 64 unknown bits in `u_band.bank_pixel`; 3 random loads pass (d2) | 4 loads of 9,000 bits, 0 mismatches, 0 unknown bits, every flop with an unloaded bit of its own | the same | `make chain7-capture-test` |
| scan chain 7 | one shift per chain flop | 62 flops, 62 shift cycles (d2) | 62 flops, 62 shift cycles, from its falling-edge flop | the same | `make chain-cycles-check` |
| memory self-test | a run of 56,323 cycles with the model's status | bench run `selftest` passes, the fault `selftest_compare_never_fails` caught; 5 runs through the chains pass (d2) | - | - | bench, `make mbist-selftest-scan` |
| self-test IR drop | every step within 3% per rail and 1% at the sensor | at most 2.44% on a rail, 0.44% at the sensor (d2) | - | - | `make selftest-ir` |
| delay files | every cell annotated when OpenSTA reads them back | not built yet | 39,673 of 39,673 cells at SS, TT and FF | 42,109 of 42,109 | `make views` |
| released views | earlier releases rebuilt to the checksums of their release notes | release run to come | 1.0 to 1.3: 20, 18, 28 and 29 views equal | - | `make release-check` |
| throughput | 1 pixel per cycle | 1.000 | 1.000 | 1.000 | bench `workload` |
| latency | delay read to result at most 26 cycles | 23 cycles | 23 cycles in every run | 23 cycles in every run | bench |
| size | about 50,000 cells (estimate) | 36,337 synthesized, 41,982 in the final netlist, 392 of them spare | 35,395 synthesized, 40,693 placed | 37,066 synthesized, 43,129 placed | sign-off |
| contexts | 4 to 16, nearest the estimate | 16 | 16 | 16 | synthesis at 4, 8 and 16 |
| utilisation | 56% | 56.2% (d2) | 55.7% | 56.3% | floorplan check |
| aspect | 1.4:1 | the die of release 1.4 | 1.400, die 231.336 x 165.240 um | the same die | floorplan check |
| outline | die area at most 39,449 um2 (grade: 38,226) | 38,226 um2 | 38,226 um2 | 38,226 um2 | sign-off |
| drop-in | ports, pins, pin order and outline of the release replaced | those of release 1.4 kept | - | those of release 1.1 kept, block LEF equal to 1.1's | sign-off frozen, `make chain7-lef-check` |
| sensor place | centre at 40% of width, 50% of height | met (d2) | 40.0%, 50.0% | 40.0%, 50.0% | floorplan check |
| sensor keep-out | no cell within 3 um, no signal below M5 over it | met (d2) | met | met | floorplan check |
| sensor interface | met in every mode | 30 items met in every mode at SS and FF (d2) | met at SS and FF in every mode | met | sensor check |
| IR drop | 3% per rail | 1.59% | 1.60% VDD, 1.45% VSS | 1.89% VDD, 1.73% VSS | sign-off |
| IR drop at the sensor | 1% | met (d2) | 0.45% VDD, 0.37% VSS | 0.49% VDD, 0.40% VSS | sensor check |
| SLVT share | at most 32% | 2.7% (d2) | 1.7% of the final netlist's cells | 11.9% | SLVT check |
| routing layers | M1 to M7 | met (d2) | M2 to M7, pins on M1 | the same | floorplan check |
| scan chains | balanced within 1% | 1,294 to 1,295 flops on `clk` (d2) | 1,272 to 1,285 flops on `clk` | 1,276 to 1,277 flops on `clk` | floorplan check |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of 1,118 lines and 499 branches | 100% of lines and branches | 100% of lines and branches | sign-off |
| power | (workload, TT) | 163.9 mW, 145.0 mW of it in the macros (estimate) | 163.5 mW, 145.0 mW in the macros (estimate) | 196.1 mW, 173.1 mW in the macros (estimate) | sign-off |

Release 1.4 changes only the wiring of chain 7 of releases 1.1 and 1.3, so
their other figures are those of sign-off run 14 within a few picoseconds. The
cell counts stay below the estimate at the largest number of contexts that the
requirements accept.

## Building

You need the sign-off command `signoff`, the four design tools that
`tools/README.rst` lists with their versions and steps, OpenROAD, OpenSTA
(`sta`, for the SDF read-back), KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make tools-check` shows where each
tool is installed and fails when one is missing. Each stage is redone only
when the content of its inputs changes.

| command | what it does | time here |
|---|---|---|
| `make ci` | sign-off of the design, bench, mutants and coverage, on the frozen sources, on the ECO's patched copy and on the self-test derivative's, the self-test model's checks, the locks of the capture, grade and release 1.4 configurations, the grade's cases check, synthesis, layout through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off in the modes of 1.0 and in capture, floorplan check | about 7 minutes (7 min 26 s from a clean clone, beside other runs) |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, ECO stage and GDS of release 1.0 in `build/sfc` | about 2 minutes |
| `make eco-layout` | the patched copy, its synthesis, ECO band_write_delay on the 1.0 layout and its GDS in `build/sfc_band_write_delay` | about a minute |
| `make grade-layout` | synthesis and layout of the 1.2 GHz grade in `build/sfc_1200` | about 3 minutes |
| `make chain7-layout chain7-grade-layout` | ECO chain7_head on the layouts of releases 1.1 and 1.3 | about a minute each |
| `make mbist-layout` | the self-test derivative's sources, synthesis and layout in `build/sfc_mbist` | about 6 minutes |
| `make signoff` | the release run's target: the earlier releases rebuilt and their views compared with their notes, then the whole sign-off of the release, its project checks and its views (releases 1.0 to 1.3 and both 1.4 configurations in run 17) | about an hour (57 min in run 17) |
| `make signoff-all` | every configuration signed off as in its release run, for a change to the flow that touches the released builds | about 2 h 30 min for releases 1.0 to 1.4 (estimate, not run) |
| `make views` | the hand-off views of a final layout, their Liberty check and manifest | about a minute |
| `make pictures`, `make eco-pictures` | the layout pictures, and those of the ECO's cells | under a minute |
| `make bench` | every testbench run of the frozen sources in the simulator | under a minute |

Run 19 signed off the derivative's layout with the sign-off command on
`signoff/sfc_mbist.toml` alone. The hand-off guide (`handoff/README.rst`,
section Sign-off) gives every release's sign-off configuration and the
project's own checks.

## What is closed and open

- Release 2.0: the self-test's RTL, testbench, reference model and run through
  the scan chains pass, and its first layout is signed off (run 19). Open are
  the capture test's load of all ones, the documents of the derivative's
  layout and hand-off, and its release run (release notes, section Release
  2.0).
- Release 1.4: chain 7 starts on its falling-edge flop, and OpenSTA reads the
  SDF back whole. The grade meets setup at SS by 15.6 ps, and your supply grid
  must be sized for its current (release notes, sections Release 1.4 and
  Release 1.3).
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
| `doc/floorplan_tables.rst` | the figures of the released layout, the ECO's, generated by `make floorplan-note` |
| `doc/integration.rst` | how the SoC connects the block: budgets, clocks, resets, scan, supply and views |
| `doc/release_notes.rst` | releases 1.0 to 2.0: commits, release runs, ECOs, views and known limitations |
| `doc/selftest_plan.rst` | the memory self-test of release 2.0: structure, size, spare cells, schedule, power and IR drop of each step |
| `doc/design_review.rst` | the findings of the design reviews and the tests that cover them |
| `handoff/README.rst` | the hand-off views, the sign-off configurations and the project's checks |
| `tools/README.rst` | the design tools, their versions and the steps that each runs |
| `runs/README.rst` | the run table and the records of the runs that decided something |
