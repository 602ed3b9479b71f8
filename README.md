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
anew at 833 ps as a drop-in for the 1.0 GHz block (43,129 cells).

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

**Releases 1.2 and 1.3 are signed off.** Sign-off run 14, the release run of
release 1.3, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit `c0c8c85` with an empty HOME, ended with SIGNOFF PASS on the four
configurations: `signoff/sfc.toml` (30 checks passed),
`signoff/sfc_band_write_delay.toml` (32), `signoff/sfc_capture.toml` (31) and
`signoff/sfc_1200.toml`, the 1.2 GHz grade (32). Every project check passed on
the four layouts, the views of each were built and checked, and releases 1.0
to 1.2 rebuilt to the checksums of their release notes. Every figure below is
from that run, from the project check named in it, or from the testbench
inside it. The block's figures equal those of sign-off run 13, the release run
of release 1.2 at commit `ca61d6f`, and the grade's those that its sign-off
recorded in `runs/signoff.csv`. The records are in `runs/`.

| target | requirement | 1.0 GHz block (releases 1.1, 1.2) | 1.2 GHz grade (release 1.3) | source, run 14 |
|---|---|---|---|---|
| clock | 1.0 GHz (block), 1.2 GHz (grade) at SS, 0.63 V, 100 C | setup +26.2 ps at SS, hold +1.35 ps at FF | setup +15.6 ps at SS, hold +2.2 ps at FF | sign-off |
| function | every corner | setup +26.2 ps SS, +174.6 TT, +256.2 FF; hold +12.7 ps SS, +6.2 TT, +1.35 FF | setup +15.6 ps SS, +115.3 TT, +149.8 FF; hold +10.0 ps SS, +6.5 TT, +2.2 FF | sign-off |
| shift | 10 ns, every corner | setup +830.7 ps SS; hold +12.7 ps SS, +1.35 FF | setup +666.2 ps SS; hold +10.0 ps SS, +2.2 FF | sign-off |
| capture | the core period on `clk`, 40 ns on `sensor_clk`, every corner | as function | as function | sign-off |
| modes | func, shift and capture, every corner | all 57 slack items met | all 57 slack items met | sign-off |
| maximum delays | one core period on crossings and reset ports, every mode | 1.0 ns | 0.833 ns, sdc 33 of 33 | sign-off |
| capture against function | differs only in the reset network | no endpoint worse; 206 of 40,718 endpoint checks better, each traced to the constant resets | no endpoint worse; 221 of 40,718 better, each traced | `make capture-modes` |
| capture test | two pulses equal two functional cycles | 4 loads of 8,999 bits, 0 mismatches, 0 unknown bits | the same | `make capture-test` |
| throughput | 1 pixel per cycle | 1.000 | 1.000 | bench `workload` |
| latency | delay read to result at most 26 cycles | 23 cycles in every run | 23 cycles in every run | bench |
| size | about 50,000 cells (estimate) | 40,693 placed (1.0: 35,768 synthesized, 40,618 placed) | 37,066 synthesized, 43,129 placed | sign-off |
| contexts | 4 to 16, nearest the estimate | 16 | 16 | synthesis at 4, 8 and 16 |
| utilisation | 56% | 55.7% | 56.3% | sign-off |
| aspect | 1.4:1 | 1.400, die 231.336 x 165.240 um | the same die | floorplan check |
| outline | die area at most 39,449 um2 (grade: 38,226) | 38,226 um2 | 38,226 um2 | sign-off |
| drop-in | grade: ports, pins, pin order and outline of release 1.1 | - | unchanged; block LEF equal to release 1.1's | sign-off frozen, `make grade-lef-check` |
| sensor place | centre at 40% of width, 50% of height | 40.0%, 50.0% | 40.0%, 50.0% | floorplan check |
| sensor keep-out | no cell within 3 um, no signal below M5 over it | met | met | floorplan check |
| sensor interface | met in every mode | met at SS and FF in every mode, code hold +8.5 ps at FF | met, code hold +5.3 ps at FF | sensor check |
| IR drop | 3% per rail | 1.60% VDD, 1.45% VSS | 1.89% VDD, 1.73% VSS | sign-off |
| IR drop at the sensor | 1% | 0.45% VDD, 0.37% VSS | 0.49% VDD, 0.40% VSS | sensor check |
| SLVT share | at most 32% | 1.7% of the final netlist's cells | 11.9% | SLVT check |
| routing layers | M1 to M7 | M2 to M7, pins on M1 | the same | floorplan check |
| scan chains | balanced within 1% | 1,272 to 1,285 flops on `clk` | 1,276 to 1,277 flops on `clk` | floorplan check |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | 100% of lines and branches | sign-off |
| power | (workload, TT) | 163.5 mW, 145.0 mW of it in the macros (estimate) | 196.1 mW, 173.1 mW in the macros (estimate) | sign-off |
| 1.2 layout change | none | final DEF and GDS equal to release 1.1's | - | `make capture-unchanged` |
| ECO frozen (1.1) | ports, pins, pin order, outline, 1.0 placement | unchanged, no 1.0 cell moved | - | sign-off |
| ECO size (1.1) | at most 80 cells added, 0 moved, 160 nets rerouted | 75 added, 0 moved, 143 rerouted | - | sign-off |

The block has fewer cells than the estimate of 50,000 at the largest number of
contexts that the requirements accept.

## Releases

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
and the IR drop are estimates. Hold at the fast corner is met by 1.35 ps. The
kit has no antenna rules. Several of the ECO's new leaf buffers drive only one
or two pins. Paths from and into the SRAMs are reached only by
memory-sequential patterns and the sensor's by no scan pattern, and the block
has no memory BIST. The views are timed with the router's extraction, which
reads hold at FF 1.75 ps better than the sign-off's. OpenSTA's `read_sdf`
leaves the 9,192 cells whose flat names hold a `/` unannotated, and no
gate-level simulator was tried on the SDF.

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
the faults of the other two configurations. Only the verdict
SIGNOFF PASS signs a layout off. Items that still fail are listed in
`signoff/pending`, which is empty. The verdict of each whole run stands in
`runs/README.rst`.

Besides the sign-off, the project's own checks measure what it does not.
`make signoff` runs them on the four layouts, the floorplan tables only on
the ECO's and 1.2's, which they describe, and the capture checks on 1.2's and
the grade's:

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

## Building

| command | what it does | time here |
|---|---|---|
| `make ci` | sign-off of the design, bench, mutants and coverage, on the frozen sources and on the ECO's patched copy, the locks of the capture and grade configurations, the grade's cases check, synthesis, layout through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off in the modes of 1.0 and in capture, floorplan check | about 7 minutes (7 min 26 s from a clean clone, beside other runs) |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, ECO stage and GDS of release 1.0 in `build/sfc` | about 2 minutes |
| `make eco-layout` | the patched copy, its synthesis, the ECO on the 1.0 layout and its GDS in `build/sfc_band_write_delay` | about a minute |
| `make signoff` | the four configurations' layouts, the whole sign-off of each, the project's checks and the views of each | about 1 h 40 min (1 h 40 min in run 14, four configurations) |
| `make grade-layout` | synthesis and layout of the 1.2 GHz grade in `build/sfc_1200` | about 3 minutes |
| `make capture-test` | the capture test on `CAPTURE_NETLIST` | under a minute |
| `make views` | the hand-off views of a final layout, their Liberty check and manifest (`handoff/README.rst`) | about a minute |
| `make pictures`, `make eco-pictures` | the layout pictures, and those of the ECO's cells | under a minute |
| `make bench` | every testbench run of the frozen sources in the simulator | under a minute |

Each stage is redone only when the content of its inputs changes. The tools
that run each step, and their versions, are listed in `tools/README.rst`.
You need the sign-off command, the four design tools named there, OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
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
| `doc/release_notes.rst` | releases 1.0, 1.1 and 1.2: commits, release runs, views and known limitations |
| `doc/design_review.rst` | the findings of the design reviews and the tests that cover them |
| `runs/README.rst` | the run table and the records of the runs that decided something |
