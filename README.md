# Harzburgite-SFC

The scene-flow consistency unit (`sfc`) is a flat ASAP7 block of the stereo
ADAS camera SoC. It follows each pixel's optical-flow vector to the next
frame, interpolates the disparity there, rejects pixels that fail the
consistency checks and returns the 3-D motion of every accepted pixel, one
pixel per cycle at 1.0 GHz (SS, 0.63 V, 100 C). It holds 16 band and 6 delay
SRAM macros, the thermal sensor black box and, at 16 stream contexts, 40,693
standard cells in the final layout of release 1.1 with scan, clock trees and
hold buffers. Release 1.1 is the layout of release 1.0 (35,768 cells after
synthesis, 40,618 placed) changed by ECO `band_write_delay`, which adds one
register stage on the band's input.

![Final layout](doc/layout.png)

The final block of release 1.1, 231.3 x 165.2 um, drawn with its cells and
macros and without wires: the memory columns with the bank under the thermal
sensor (the small box left of centre), the unpacker along the west edge, where
the input stream enters, and the back end along the east edge, where the
output stream leaves (sign-off run 10). The routing is drawn in
`doc/layout_routing.png`, and the ECO's cells beside the band's input
registers in `doc/eco_band.png`.

Test command: make ci

## Targets and results

**Release 1.1 is signed off.** Sign-off run 10, its release run, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit `ca65a78` with
an empty HOME, ended with SIGNOFF PASS under the release bars on both
configurations: `signoff/sfc_band_write_delay.toml` (the ECO's layout, 32
checks passed) and `signoff/sfc.toml` (the 1.0 layout, rebuilt exactly, 30
passed). Every project check passed on both layouts, and the views of both
were built and checked. Every figure below is the ECO's, from that run, from
the project check named, or from the testbench inside it, and equals that of
sign-off run 9, which recorded `runs/signoff.csv`. The records are in `runs/`.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +26.2 ps at SS, hold +1.35 ps at FF | sign-off run 10 |
| modes | func and shift, every corner | all 39 slack items met | sign-off run 10 |
| throughput | 1 pixel per cycle | 1.000 | bench `workload`, sign-off run 10 |
| latency | delay read to result at most 26 cycles | 23 cycles in every run | bench, sign-off run 10 |
| size | about 50,000 cells (estimate) | 40,693 placed (1.0: 35,768 synthesized, 40,618 placed) | sign-off run 10 |
| contexts | 4 to 16, nearest the estimate | 16 | synthesis at 4, 8 and 16 |
| utilisation | 56% | 55.7% | sign-off run 10 |
| aspect | 1.4:1 | 1.400, die 231.336 x 165.240 um | floorplan check, run 10 |
| outline | die area at most 39,449 um2 | 38,226 um2 | sign-off run 10 |
| sensor place | centre at 40% of width, 50% of height | 40.0%, 50.0% | floorplan check, run 10 |
| sensor keep-out | no cell within 3 um, no signal below M5 over it | met | floorplan check, run 10 |
| sensor interface | met in both modes | start, code and done met at SS and FF in func and shift, code hold +8.5 ps at FF | sensor check, run 10 |
| IR drop | 3% per rail | 1.60% VDD, 1.45% VSS | sign-off run 10 |
| IR drop at the sensor | 1% | 0.45% VDD, 0.37% VSS | sensor check, run 10 |
| SLVT share | at most 32% | 1.7% of the final netlist's cells | SLVT check, run 10 |
| routing layers | M1 to M7 | M2 to M7, pins on M1 | floorplan check, run 10 |
| scan chains | balanced within 1% | 1,272 to 1,285 flops on `clk` | floorplan check, run 10 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off run 10 |
| coverage | 90% of lines and branches | 100% of lines and branches | sign-off run 10 |
| power | (workload, TT) | 163.5 mW, 145.0 mW of it in the macros (estimate) | sign-off run 10 |
| ECO frozen | ports, pins, pin order, outline, 1.0 placement | unchanged, no 1.0 cell moved | sign-off run 10 |
| ECO size | at most 80 cells added, 0 moved, 160 nets rerouted | 75 added, 0 moved, 143 rerouted | sign-off run 10 |

The block has fewer cells than the estimate of 50,000 at the largest number of
contexts that the requirements accept.

## Releases

Release 1.1 is commit `ca65a78`, signed off by sign-off run 10. It is the
layout of ECO `band_write_delay`, and its views come from the ECO's database
in `build/sfc_band_write_delay/views/`. In it, a band read and a band write of
one word never meet on one edge, where release 1.0 relied on the register
file returning the old word at W = 1. The GDS is written without header
times, so a rebuild gives the same checksum, and one SPEF serves the three
corners.

Release 1.0 is commit `4cdd5d1`, signed off by sign-off run 8. `make` still
rebuilds its database exactly (final DEF sha256 `8fa43ad5...`), and runs 9
and 10 signed it off again. `make views` builds its views into `build/sfc/views/`.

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

## What is closed and open

Closed in release 1.1: the band's same-edge read and write at W = 1 (ECO
`band_write_delay`, with a register file model that returns an unknown word
in that case, which fails release 1.0 and passes the ECO), the GDS checksum
that could not be reproduced, and the three identical SPEF views.
`signoff/pending` is empty.

Open, and listed in `doc/design_review.rst`: pixels run at half rate while 16
configuration reads are outstanding; the RTL's assertions can fire in the
first two cycles of a random two-state start; capture with `scan_en` low and
`test_mode` high is timed in neither mode. Two mutants survive, each shown
there to change no output: mutant 107 in `sfc_gather`, and mutant 4 in the
ECO's new stage. The SRAMs have typical views only, so their paths, the power
and the IR drop are estimates. Hold at the fast corner is met by 1.35 ps. The
kit has no antenna rules. Several of the ECO's new leaf buffers drive only one
or two pins.

## RTL freeze

The RTL is frozen, as the specification's RTL freeze section states, and
`rtl/` is locked at its release 1.0 content: the sign-off's lock check fails
if one of its files changes. A functional change is made as an ECO, as above.
The outline measured at the freeze, 234.144 x 168.480 um, is a ceiling on the
die area, and the die follows 56% utilisation below it.

## Sign-off

The project's sign-off is the installed `signoff` command. It is configured
in `signoff/sfc.toml` for the 1.0 layout and in
`signoff/sfc_band_write_delay.toml` for the ECO's, both with the locked limits
in `signoff/sfc.limits.toml` and the settings they share in
`signoff/sfc.block.toml`. The ECO's configuration adds the frozen table with
the 1.0 DEF as its start, its goals on the size of the change, and the fault
that plants the 1.0 band in a copy. Only the verdict SIGNOFF PASS signs a
layout off. Items that still fail would be listed in `signoff/pending`, which
holds none. The verdict of each whole run stands in `runs/README.rst`.

Besides the sign-off, the project's own checks measure what it does not.
`make signoff` runs them on both layouts, and the floorplan tables only on the
ECO's, which they describe:

| check | what it holds | command |
|---|---|---|
| floorplan | utilisation, aspect of the die, sensor place and keep-out, macro orientation, pin edges, routing layers, scan chains | `scripts/check_floorplan.tcl`, in `make ci` (placed) and `make signoff` (final) |
| sensor | IR drop at the sensor's supply pins, timing of start, code and done in both modes at both corners | `scripts/check_sensor.tcl`, in `make signoff` |
| four-state reset | no control output unknown after reset, on the RTL and the final netlist | `make reset-x`, `make reset-x-netlist` |
| scan shift | a pattern through all eight chains of the final netlist | `make scan-shift` |
| floorplan tables | the committed tables equal those of the final DEF | `make floorplan-note-check`, in `make signoff` |
| SLVT share | at most 32% of the final netlist's cells | `scripts/vt_share.py`, in `make signoff` |
| Liberty | each hand-off model against the routed netlist's port timing | `make views`, `make check-liberty-fault` |

## Building

| command | what it does | time here |
|---|---|---|
| `make ci` | sign-off of the design, bench, mutants and coverage, on the frozen sources and on the ECO's patched copy, synthesis, layout through placement with its checks, equivalence of the placed netlist with the RTL, early sign-off, floorplan check | about 5 minutes (4 min 56 s from a clean clone) |
| `make finish` | synthesis, floorplan, placement, clock tree, routing, ECO stage and GDS of release 1.0 in `build/sfc` | about 2 minutes |
| `make eco-layout` | the patched copy, its synthesis, the ECO on the 1.0 layout and its GDS in `build/sfc_band_write_delay` | about a minute |
| `make signoff` | both layouts, the whole sign-off of each, the project's checks and the views of each | about 40 minutes (37 in run 10) |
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
| `doc/release_notes.rst` | releases 1.0 and 1.1: commits, release runs, views and known limitations |
| `doc/design_review.rst` | the findings of the design reviews and the tests that cover them |
| `runs/README.rst` | the run table and the records of the runs that decided something |
