# Harzburgite-SFC

The scene-flow consistency unit (`sfc`) is a flat ASAP7 block of the stereo
ADAS camera SoC. It follows each pixel's optical-flow vector to the next
frame, interpolates the disparity there, rejects pixels that fail the
consistency checks and returns the 3-D motion of every accepted pixel, one
pixel per cycle at 1.0 GHz (SS, 0.63 V, 100 C), or at 1.2 GHz in the speed
grade of release 1.3. It holds 16 band and 6 delay
SRAM macros, the thermal sensor black box and, at 16 stream contexts, 40,693
standard cells in the final layout of release 1.1 with scan, clock trees and
hold buffers. Release 1.1 is the layout of release 1.0 (35,768 cells after
synthesis, 40,618 placed) changed by ECO `band_write_delay`, which adds one
register stage on the band's input. Release 1.2 is the same layout, signed off
in a third mode, at-speed capture, and handed off with what at-speed pattern
generation needs. Release 1.3 adds the 1.2 GHz grade, the same RTL laid out
anew at 833 ps as a drop-in for the 1.0 GHz block (43,129 cells). Release 1.4
starts scan chain 7 on its falling-edge flop in both, by a metal-only ECO,
and hands off SDF files that OpenSTA reads back whole. Release 2.0, a
derivative with a memory self-test and spare cells, is in progress.

![Final layout](doc/layout.png)

The final block of releases 1.1 and 1.2, 231.3 x 165.2 um, drawn with its cells and
macros and without wires: the memory columns with the bank under the thermal
sensor (the small box left of centre), the unpacker along the west edge, where
the input stream enters, and the back end along the east edge, where the
output stream leaves (sign-off run 10). The routing is drawn in
`doc/layout_routing.png`, and the ECO's cells beside the band's input
registers in `doc/eco_band.png`.

Test command: make ci

## Targets and results

**Release 1.4 is signed off.** Sign-off run 17, the release run of release
1.4, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
`16d1b2e` with an empty HOME, ended with SIGNOFF PASS on both configurations
of the release: `signoff/sfc_chain7_head.toml`, the 1.0 GHz block (32 checks
passed), and `signoff/sfc_1200_chain7_head.toml`, the 1.2 GHz grade (32).
Every project check passed on both layouts, their views were built and
checked, and the views of releases 1.0 to 1.3, rebuilt from the same
checkout, equal the tables of their release notes. Every figure below is from
that run, from the project check named in it, or from the testbench inside
it. Release 1.4 changes only the wiring of scan chain 7 of releases 1.1 and
1.3, so their other figures are those of sign-off run 14 within a few
picoseconds. The records are in `runs/`.

| target | requirement | 1.0 GHz block (release 1.4, on 1.1) | 1.2 GHz grade (release 1.4, on 1.3) | source, run 17 |
|---|---|---|---|---|
| clock | 1.0 GHz (block), 1.2 GHz (grade) at SS, 0.63 V, 100 C | setup +27.3 ps at SS, hold +1.30 ps at FF | setup +15.6 ps at SS, hold +2.2 ps at FF | sign-off |
| function | every corner | setup +27.3 ps SS, +175.3 TT, +256.7 FF; hold +12.7 ps SS, +6.2 TT, +1.30 FF | setup +15.6 ps SS, +123.0 TT, +164.6 FF; hold +10.0 ps SS, +6.5 TT, +2.2 FF | sign-off |
| shift | 10 ns, every corner | setup +847.0 ps SS; hold +12.7 ps SS, +1.30 FF | setup +666.2 ps SS; hold +10.0 ps SS, +2.2 FF | sign-off |
| capture | the core period on `clk`, 40 ns on `sensor_clk`, every corner | as function | as function | sign-off |
| modes | func, shift and capture, every corner | all 57 slack items met | all 57 slack items met | sign-off |
| maximum delays | one core period on crossings and reset ports, every mode | 1.0 ns | 0.833 ns | sign-off |
| capture against function | differs only in the reset network | no endpoint worse, each better one traced to the constant resets | the same | `make capture-modes` |
| capture test | two pulses equal two functional cycles | 4 loads of 9,000 bits, 0 mismatches, 0 unknown bits, every flop with an unloaded bit of its own | the same | `make chain7-capture-test` |
| scan chain 7 | one shift per chain flop | 62 flops, 62 shift cycles, from its falling-edge flop | the same | `make chain-cycles-check` |
| ECO frozen (1.4) | base layers, clock tree, ports, pins, pin order, outline of the release | unchanged | unchanged | sign-off |
| ECO size (1.4) | no cell added, removed, resized or moved; nets rerouted from the ECO's count | 0 cells; 5 nets rerouted (at most 7) | 0 cells; 4 nets rerouted (at most 6) | sign-off |
| delay files | every cell annotated when OpenSTA reads them back | 39,673 of 39,673 cells at SS, TT and FF | the same | `make views` |
| releases 1.0 to 1.3 | rebuilt to the checksums of their release notes | 20, 18, 28 and 29 views equal | - | `make release-check` |
| throughput | 1 pixel per cycle | 1.000 | 1.000 | bench `workload` |
| latency | delay read to result at most 26 cycles | 23 cycles in every run | 23 cycles in every run | bench |
| size | about 50,000 cells (estimate) | 40,693 placed (1.0: 35,768 synthesized, 40,618 placed) | 37,066 synthesized, 43,129 placed | sign-off |
| contexts | 4 to 16, nearest the estimate | 16 | 16 | synthesis at 4, 8 and 16 |
| utilisation | 56% | 55.7% | 56.3% | sign-off |
| aspect | 1.4:1 | 1.400, die 231.336 x 165.240 um | the same die | floorplan check |
| outline | die area at most 39,449 um2 (grade: 38,226) | 38,226 um2 | 38,226 um2 | sign-off |
| drop-in | grade: ports, pins, pin order and outline of release 1.1 | - | unchanged; block LEF equal to release 1.1's | sign-off frozen, `make chain7-lef-check` |
| sensor place | centre at 40% of width, 50% of height | 40.0%, 50.0% | 40.0%, 50.0% | floorplan check |
| sensor keep-out | no cell within 3 um, no signal below M5 over it | met | met | floorplan check |
| sensor interface | met in every mode | met at SS and FF in every mode | met | sensor check |
| IR drop | 3% per rail | 1.60% VDD, 1.45% VSS | 1.89% VDD, 1.73% VSS | sign-off |
| IR drop at the sensor | 1% | 0.45% VDD, 0.37% VSS | 0.49% VDD, 0.40% VSS | sensor check |
| SLVT share | at most 32% | 1.7% of the final netlist's cells | 11.9% | SLVT check |
| routing layers | M1 to M7 | M2 to M7, pins on M1 | the same | floorplan check |
| scan chains | balanced within 1% | 1,272 to 1,285 flops on `clk` | 1,276 to 1,277 flops on `clk` | floorplan check |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | 100% of lines and branches | sign-off |
| power | (workload, TT) | 163.5 mW, 145.0 mW of it in the macros (estimate) | 196.1 mW, 173.1 mW in the macros (estimate) | sign-off |
| 1.2 layout change | none | final DEF and GDS equal to release 1.1's | - | `make capture-unchanged` |
| ECO frozen (1.1) | ports, pins, pin order, outline, 1.0 placement | unchanged, no 1.0 cell moved | - | sign-off of release 1.1 (run 14) |
| ECO size (1.1) | at most 80 cells added, 0 moved, 160 nets rerouted | 75 added, 0 moved, 143 rerouted | - | sign-off of release 1.1 (run 14) |

The block has fewer cells than the estimate of 50,000 at the largest number of
contexts that the requirements accept.

## Releases

Release 1.4 is commit `16d1b2e`, signed off by sign-off run 17 (see Targets
and results). It is ECO `chain7_head` on the routed databases of release 1.1
(which release 1.2 shares) and of the 1.2 GHz grade, built in
`build/sfc_chain7_head` and `build/sfc_1200_chain7_head` by `make
chain7-layout chain7-grade-layout`. The ECO reconnects the hops of chain 7 so
that the chain starts on its falling-edge flop, `u_thermal.sensor_start`, and
every one of its 62 flops holds a bit of its own. No cell is added, removed,
resized or moved, and fill stays, so the base layers, clock tree, pins and
block LEF are those of the releases. Scan patterns must be generated from the
1.4 netlists, and `scan_in[7]` is sampled on the falling edge of the shift
clock (integration notes, section Scan). The SDF files use the `/` divider,
and OpenSTA annotates every cell when it reads them back. The ECO is
described in `doc/floorplan.rst`, section ECO chain7_head, and its runs in
`runs/chain7.rst`. `make signoff` now signs off release 1.4 and rebuilds
releases 1.0 to 1.3, whose views it compares with their release notes
(`make release-check`). `make signoff-all` signs off every configuration, for a
change to the flow that touches the released builds.

Release 2.0 is in progress: a derivative of the 1.0 GHz block with a memory
self-test (March C- on the 22 macros, SELFTEST_CONTROL and SELFTEST_STATUS in
the global page, specification section Memory self-test) and spare cells for
later metal-only ECOs, laid out anew as a drop-in for release 1.4. Its plan is
`doc/selftest_plan.rst`, its sources are patches in `derivative/sfc_mbist/`
applied to a copy in `build/sfc_mbist/src` (`make mbist-sources`), and `make
mbist-layout` builds it. What is done and open is in section What is closed
and open.

Release 1.3 is commit `c0c8c85`, signed off by sign-off run 14 (see
Targets and results). It adds the 1.2 GHz speed grade of the block,
`signoff/sfc_1200.toml`, built in `build/sfc_1200` by `make grade-layout` from
the sources of release 1.1 with the grade's test patch
(`grade/sfc_1200/test.patch`), synthesized and laid out again with `clk` at
833 ps on the floorplan of release 1.1, and its views in
`build/sfc_1200/views/`. It is a drop-in for the 1.0 GHz block: the same
ports, outline, pins, supply pins and block LEF, and the same result in every
cycle. Its timing views, netlist, parasitics and GDS differ, and it draws 1.20
times the power, so the SoC grid's share of the supply drop is smaller
(integration notes, sections Speed grades and Supply). Its closure is in
`doc/floorplan.rst`, section Speed grade 1.2 GHz, and its runs in
`runs/grade.rst`. Releases 1.0 to 1.2 stay as they were, and run 14 rebuilt
each to the checksums of its release notes.

![Final layout of the 1.2 GHz grade](doc/layout_1200.png)

The final layout of the 1.2 GHz grade, drawn as the block's above
(`make pictures BUILD=build/sfc_1200`, sign-off run 14's layout). The macros,
the sensor and the pins stand where release 1.1 has them.

Release 1.2 is commit `ca61d6f`, signed off by sign-off run 13. It is the
layout of release 1.1, signed off in the capture mode as well by
`signoff/sfc_capture.toml`, and its views in `build/sfc_capture/views/` add
the capture Liberty and SDC, the SDF at three corners, the SRAM models and the
capture endpoint list. The launch-on-capture procedure is in the
specification's Test section and in the integration notes, section Scan.
Commit `fdbaf2c` was its release candidate, which sign-off run 12 did not sign
off, because its capture configuration still had a frozen table with an
unchanged layout to judge.

Release 1.1 is commit `ca65a78`, signed off by sign-off run 10. It is the
layout of ECO `band_write_delay`, and its views come from the ECO's database
in `build/sfc_band_write_delay/views/`. In it, a band read and a band write of
one word never meet on one edge, where release 1.0 relied on the register
file returning the old word at W = 1. The GDS is written without header
times, so a rebuild gives the same checksum, and one SPEF serves the three
corners.

Release 1.0 is commit `4cdd5d1`, signed off by sign-off run 8. `make` still
rebuilds its database exactly (final DEF sha256 `8fa43ad5...`), and runs 9,
10 and 12 signed it off again. `make views` builds its views into
`build/sfc/views/`.

`doc/release_notes.rst` lists the releases with their views' checksums and the
known limitations.

## ECO band_write_delay

The ECO is a patch and a script on the released layout, as the requirements
ask of a change after release. `eco/band_write_delay/` holds the RTL patch, the
test patch and the layout script. `make` applies both patches to a copy of the
frozen sources in `build/sfc_band_write_delay/src`, synthesizes the copy with
the frozen synthesis script as the reference for equivalence, and runs the
script on the routed 1.0 database. The script inserts the 31 stage registers
with their inverters and reset gate beside the band's input registers, clocks
and stitches them, gives their enable pins new leaf buffers, routes the
changed nets and repairs and fills as the 1.0 flow does. It is described in
`doc/floorplan.rst`, section ECO band_write_delay, and its runs in
`runs/eco_layout.rst` and `runs/eco_bench.rst`.

## At-speed capture

Release 1.2 changes no RTL and no layout. `constraints/capture.sdc` holds
`scan_en` at 0, `test_mode` and both resets at 1, and keeps the functional
clocks, budgets and crossing bounds, so the capture mode differs from function
only in the reset network. `make capture-modes` compares the two modes'
endpoint slacks from the sign-off's reports, and `make capture-test` shows on
the final netlist that two at-speed pulses after a scan load give the state of
two functional cycles, and fails on a netlist whose clock gates take
`test_mode` as their test enable. The runs are in `runs/capture.rst`.

## What is closed and open

Closed in release 1.4: chain 7 from its falling-edge flop on the 1.0 GHz block
and the grade, with 62 shift cycles for 62 flops and every flop's capture
observed; the SDF read back whole by OpenSTA; the release run that rebuilds
releases 1.0 to 1.3 and compares their views with their notes.

Open in release 1.4: the locked capture bench and scan tracer were written for
a chain that ends on its falling-edge flop, so the locked capture test fails
its load of all ones on the 1.4 netlists, and the checks of release 1.4 take
a copy with the ECO's test patch (`eco/chain7_head/test.patch`). OpenSTA
cannot match the condition of some conditional delay entries in the SDF, whose
arcs then take the unconditional value (handoff guide, section Delay files).
The Liberty check's tolerance on `falling_edge` output arcs, which releases
1.1 to 1.3 have on `scan_out[7]`, is taken on the figure counted from the
rising edge, so it is looser there than elsewhere.

Release 2.0, done so far: the specification's section Memory self-test and
the interface rows; the size and schedule plan; the reference model of a run;
the IR check of every step of the schedule on the 1.4 layout (`make
selftest-ir`: at most 1.70% on a rail and 0.47% at the sensor); the RTL and
test patches, with all 11 existing bench runs and the new run `selftest` (21
fault runs, refusals, resets) passing on the derivative's RTL; mutants (29 of
30, 20 of 20) and coverage (100% of 1,118 lines and 499 branches) on it; the
first layout in `build/sfc_mbist` with 49 spare groups, 56.2% utilisation
and chains of 1,294 to 1,295 flops, whose whole sign-off (run 19) gave SIGNOFF
PASS with setup +38.8 ps at SS and hold +1.87 ps at FF; a run started through
the chains on its routed netlist (`make mbist-selftest-scan`). Open for
release 2.0: the capture test's load of all ones, which unloads 64 unknown
bits from the band's read register (`runs/mbist.rst`), the documents of the
derivative's layout and hand-off, and its release run.

Closed in release 1.2: capture at speed, timed in every corner by the
sign-off and checked on the final netlist by the capture test; the safety
outputs' 20 fF load in every mode; the argument for surviving mutant 4, which
the bench now checks in every run as an assertion on the band's read schedule;
the release run under the release bars, with no pending item; the views' own
extraction named in the SDF and endpoint list headers, and its bias against
the sign-off's given in the integration notes.

Closed in release 1.3: the 1.2 GHz grade, signed off at 833 ps in function,
shift and capture at every corner, with every project check on its layout;
its testbench at its own period, with the cases regenerated at 1.0 ns equal
to the committed ones; the drop-in (pins, outline and LEF of release 1.1);
its views, with a note of those that differ from release 1.2.

Open in release 1.3: the grade meets setup by 15.6 ps at SS, and its margin
moved by 10 to 15 ps with small changes of the placement during closure, so a
later layout change may need another closure step. The plan's bar of +45 ps
at placement was not reached, and SLVT on the critical cones and useful skew
were not applied, since the grade met without them. Hold at FF is met by
2.2 ps. Your supply grid must be sized for the grade's current, since the
block's own drop at the sensor leaves your grid 0.51% of the 1%. The locked
four-state reset bench runs `clk` at 1.0 ns, so the grade's netlist is checked
there at the 1.0 GHz clock ratio, and the capture test's pulses are 1.0 ns
apart in a simulation without delays. `make bench-random` can't read the
grade's cases.

Open, and listed in `doc/design_review.rst`: pixels run at half rate while 16
configuration reads are outstanding; the RTL's assertions can fire in the
first two cycles of a random two-state start. Two mutants survive, each shown
there to change no output: mutant 107 in `sfc_gather`, and mutant 4 in the
ECO's new stage. The SRAMs have typical views only, so their paths, the power
and the IR drop are estimates. Hold at the fast corner is met by 1.30 ps. The
kit has no antenna rules. Several of the ECO's new leaf buffers drive only one
or two pins. Paths from and into the SRAMs are reached only by
memory-sequential patterns and the sensor's by no scan pattern, and releases
1.0 to 1.4 have no memory BIST. The views are timed with the router's extraction, which
reads hold at FF 1.75 ps better than the sign-off's. In releases 1.2 and 1.3,
OpenSTA's `read_sdf` leaves the 9,192 cells whose flat names hold a dot
unannotated, which release 1.4 fixes. No gate-level simulator was tried on the
SDF.

## RTL freeze

The RTL is frozen, as the specification's RTL freeze section states, and
`rtl/` is locked at its release 1.0 content: the sign-off's lock check fails
if one of its files changes. A functional change is made as an ECO, as above.
The outline measured at the freeze, 234.144 x 168.480 um, is a ceiling on the
die area, and the die follows 56% utilisation below it.

## Sign-off

The project's sign-off is the installed `signoff` command. It is configured
in `signoff/sfc.toml` for the 1.0 layout, in
`signoff/sfc_band_write_delay.toml` for the ECO's (release 1.1) and in
`signoff/sfc_capture.toml` for release 1.2, all with the locked limits in
`signoff/sfc.limits.toml`, the two modes in `signoff/sfc.modes.toml` and the
settings they share in `signoff/sfc.block.toml`. The capture configuration
adds the locked capture limits in `signoff/sfc_capture.limits.toml`, the
capture mode and the fault that gives every clock gate `test_mode` as its test
enable. It has no frozen table, since release 1.2 changes no layout and the
frozen check judges a change. The ECO's configuration adds its frozen table,
its goals and the fault that plants the 1.0 band in a copy.
`signoff/sfc_1200.toml` signs off the 1.2 GHz grade with the locked limits of
the grade, `signoff/sfc_1200.limits.toml`, in place of the block's, its three
modes at a core period of 833 ps (the mode variable `CORE_PERIOD`), a frozen
table that keeps the ports, pins, pin order and outline of release 1.1, and
the faults of the other two configurations. `signoff/sfc_chain7_head.toml`
and `signoff/sfc_1200_chain7_head.toml` sign off release 1.4 with the limits
of the block (and capture) and of the grade, a frozen table against the final
DEF of release 1.1 or 1.3 that keeps the base layers, clock tree, ports, pins,
pin order and outline, goals of no cell added, removed, resized or moved and
of the nets rerouted, and the faults `chain7_tail` (the released netlist,
whose chain 7 takes 61 shift cycles for 62 flops) and the capture fault.
`signoff/sfc_mbist.toml` is the configuration of the release 2.0 derivative.
Only the verdict
SIGNOFF PASS signs a layout off. Items that still fail are listed in
`signoff/pending`, which is empty. The verdict of each whole run stands in
`runs/README.rst`.

Besides the sign-off, the project's own checks measure what it does not.
`make signoff` runs them on both layouts of release 1.4, the floorplan tables
only on the 1.0 GHz block's, which they describe, and `make signoff-all` on
every release's layout as in its release run:

| check | what it holds | command |
|---|---|---|
| floorplan | utilisation, aspect of the die, sensor place and keep-out, macro orientation, pin edges, routing layers, scan chains | `scripts/check_floorplan.tcl`, in `make ci` (placed) and `make signoff` (final) |
| sensor | IR drop at the sensor's supply pins, timing of start, code and done in every mode at both corners | `scripts/check_sensor.tcl`, in `make signoff` |
| four-state reset | no control output unknown after reset, on the RTL and the final netlist | `make reset-x`, `make reset-x-netlist` |
| scan shift | a pattern through all eight chains of the final netlist | `make scan-shift` |
| capture test | two `clk` pulses after a scan load equal two functional cycles, on the final netlist, from three random loads and one that sets every scan flop | `make capture-test`, in `make signoff` (1.2 and the grade) |
| capture against function | no endpoint worse in capture, and every changed one traced to the constant resets | `make capture-modes`, in `make signoff` (1.2 and the grade) |
| 1.2 layout | the 1.2 DEF and GDS equal release 1.1's, the release check that 1.2 is the 1.1 layout | `make capture-unchanged`, in `make signoff` (1.2) |
| floorplan tables | the committed tables equal those of the final DEF | `make floorplan-note-check`, in `make signoff` |
| grade cases | the grade's case generator writes the committed cases at 1.0 ns, and its bench keeps the locked sensor reset bound there | `make grade-cases-check`, in `make ci` and `make signoff` |
| grade LEF | the grade's block LEF equals that of release 1.1 | `make grade-lef-check`, in `make signoff` |
| SLVT share | at most 32% of the final netlist's cells | `scripts/vt_share.py`, in `make signoff` |
| Liberty | each hand-off model against the routed netlist's port timing | `make views`, `make check-liberty-fault` |
| delay files | every cell, arc and wire of the netlist view in each corner's SDF of release 1.2, and the order of the corners | `make views` and `make check-sdf-fault` with `BUILD=build/sfc_capture SIGNOFF_NAME=sfc_capture` |
| delay file read-back | OpenSTA annotates every cell of each SDF of release 1.4; fails on the SDF of release 1.3 | `make views` (1.4), `make check-sdf-readback-fault`, in `make signoff` |
| chain cycles | every chain's shift cycles equal its flops; fails on the netlists of 1.1 and 1.3 | `make chain-cycles-check`, in `make signoff` (1.4) and as the fault `chain7_tail` |
| 1.4 scan and capture | the scan shift and capture tests with the ECO's copy of the tracer and benches, every flop with an unloaded bit of its own | `make chain7-scan-shift`, `make chain7-capture-test`, in `make signoff` (1.4) |
| released views | the views of releases 1.0 to 1.3 rebuilt equal to the tables of their release notes; fails on the views of 1.1 against the notes of 1.0 | `make release-check`, in `make signoff` |
| self-test IR drop | every step of the self-test's schedule within 3% per rail and 1% at the sensor, with each macro at its step power; fails on an over-limit power map | `make selftest-ir` (release 2.0) |

## Building

| command | what it does | time here |
|---|---|---|
| `make ci` | sign-off of the design, bench, mutants and coverage, on the frozen sources, on the ECO's patched copy and on the self-test derivative's, the self-test model's checks, the locks of the capture, grade and release 1.4 configurations, the grade's cases check, synthesis, layout through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off in the modes of 1.0 and in capture, floorplan check | about 7 minutes (7 min 26 s from a clean clone, beside other runs) |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, ECO stage and GDS of release 1.0 in `build/sfc` | about 2 minutes |
| `make eco-layout` | the patched copy, its synthesis, the ECO on the 1.0 layout and its GDS in `build/sfc_band_write_delay` | about a minute |
| `make signoff` | the layouts of releases 1.0 to 1.4, the comparison of the views of 1.0 to 1.3 with their notes, the whole sign-off of both 1.4 configurations, the project's checks and the views of each | about an hour (57 min in run 17) |
| `make signoff-all` | every configuration of releases 1.0 to 1.4 signed off as in their release runs | about 2 h 30 min (estimate, not run) |
| `make chain7-layout chain7-grade-layout` | ECO chain7_head on the layouts of releases 1.1 and 1.3 | about a minute each |
| `make mbist-layout` | the self-test derivative's sources, synthesis and layout in `build/sfc_mbist` | about 6 minutes |
| `make grade-layout` | synthesis and layout of the 1.2 GHz grade in `build/sfc_1200` | about 3 minutes |
| `make capture-test` | the capture test on `CAPTURE_NETLIST` | under a minute |
| `make views` | the hand-off views of a final layout, their Liberty check and manifest (`handoff/README.rst`) | about a minute |
| `make pictures`, `make eco-pictures` | the layout pictures, and those of the ECO's cells | under a minute |
| `make bench` | every testbench run of the frozen sources in the simulator | under a minute |

Each stage is redone only when the content of its inputs changes. The tools
that run each step, and their versions, are listed in `tools/README.rst`.
You need the sign-off command, the four design tools named there, OpenROAD and
OpenSTA (`sta`, for the SDF read-back), KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the block's behaviour, formats, arithmetic, timing, resets and test |
| `doc/interface.rst` | ports, registers and the outcome of requests that meet |
| `doc/microarchitecture.rst` | units, pipeline stages and the signals between them |
| `doc/floorplan.rst` | die, macro, sensor and pin placement, power grid, scan, clock trees, routing and the ECO |
| `doc/floorplan_tables.rst` | the figures of the released layout, the ECO's, generated by `make floorplan-note` |
| `doc/integration.rst` | how the SoC connects the block: budgets, clocks, resets, scan, supply and views |
| `doc/release_notes.rst` | releases 1.0 to 1.4: commits, release runs, views and known limitations |
| `doc/selftest_plan.rst` | the memory self-test of release 2.0: structure, size, spare cells, schedule, power and IR drop of each step |
| `doc/design_review.rst` | the findings of the design reviews and the tests that cover them |
| `runs/README.rst` | the run table and the records of the runs that decided something |
