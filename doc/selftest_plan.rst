Harzburgite-SFC memory self-test plan
=====================================

Release 2.0 adds a memory self-test to the 1.0 GHz block. A new unit,
``sfc_mbist``, holds the controller, the pipeline that carries each operation
to its compare, and the status. It drives the macros through multiplexers
placed ahead of the registers that already drive their address, data and
enable pins, and it compares read data in registers that the data already
pass through: the lane register beside each bank and the delay's two word
registers. The run itself, its schedule and its status are specified in the
specification, section Memory self-test. Here the self-test is sized from its
structure before any RTL is written.

Structure
---------

==================  ==========================================================
unit                change for the self-test
==================  ==========================================================
``sfc_unpack``      the request flop (SELFTEST_CONTROL bit 0), set from the
                    input beat at the edge that accepts it; the idle
                    condition; ``s_axis_tready`` held low while the request
                    flop or RUNNING is set; SELFTEST_STATUS in the global page;
                    BLOCK_INFO version 0x02
``sfc_mbist``       RUNNING and the step, background, element, address, phase
                    and drain counters; three pipeline stages from an
                    operation to its compare; first-failure capture and the
                    status flags
``sfc_gather``      multiplexers ahead of ``band_read_enable``,
                    ``band_read_address``, ``band_read_macro`` and
                    ``band_read_lane`` of every bank
``sfc_band``        multiplexers ahead of ``write_pending``, ``write_row[3:1]``,
                    ``write_index`` and ``write_word_data`` of both column
                    parities; a write to both banks of a parity in a run; the
                    lane compare beside every bank
``sfc_delay``       multiplexers ahead of the read and write commands,
                    ``read_line``, the write lines, the macro numbers, the
                    write data, and the load, macro and lane bits of stage 1
                    that steer the word registers; the word compare
==================  ==========================================================

The band's even-column write registers serve banks 0 and 2, and the odd-column
ones banks 1 and 3. A band step writes the same word of the same macro in all
four banks in one cycle, so every bank's write enable takes one more term, the
band's copy of RUNNING, which makes the enable ignore the row-parity bit of the
slot. The multiplexers are steered by three copies of RUNNING, one in each of
``sfc_gather``, ``sfc_band`` and ``sfc_delay``, each loaded with RUNNING's next
value, so that no single net carries the select across the die to about 500
loads.

With T the edge that takes the request, as in the specification, an operation
issued by the controller in cycle T + i is in the macro-pin
registers after edge T + i + 1, is sampled by the macro at edge T + i + 2,
and its read data is in the lane register or the word register after edge
T + i + 3. The compare of that cycle is captured at edge T + i + 4. The
pipeline in ``sfc_mbist`` carries, for each operation, its read flag, the
polarity (D or ~D), the address, the element, the background and the step, 18
bits, through the three stages. Every expected lane or word is one of two bit
values, one for the even bits and one for the odd bits, so two nets from the
last stage carry it to all six compares. Each compared bit drives one XOR2
input, which is the only load the self-test adds on the band's read path.

The self-test sets no valid bit of the pixel pipeline, so no result leaves
during a run, and it leaves every other control register of the datapath as it
found it. The band's assertions on the order of its reads and writes are
kept, and extended to the self-test's accesses: no read and write of one macro
on one edge, and every self-test read finds its word written earlier in the
run. Self-test writes count as writes of no band row, so the row checks apply
to pixel reads alone.

Flops and cells
---------------

The count below is taken from the structure above, with the kit's LVT cell
areas from its LEF: DFFHQNx1 0.2916 um2, XOR2xp5 and AO22x1 0.1312 um2,
NOR4xp25 and NAND4xp25 0.0875 um2, and BUFx2 and the other small gates
0.0729 um2. The kit has no two-input multiplexer cell, so each multiplexer
bit is counted as one AO22x1.

==========================  ==============================================  =====  ===========  ==========
group                       content                                         flops  other cells  area (um2)
==========================  ==============================================  =====  ===========  ==========
register interface          request flop and its decode from the beat,      1      36           2.9
                            idle condition, ``s_axis_tready`` term, status
                            read in the global page
controller                  RUNNING 1, step 4, background 1, element 3,     22     119          15.1
                            address 8, phase 3, drain 2; up and down
                            address counter, ends of address, element and
                            step, operation decode, synchronous resets
expected-data pipeline      three stages of 18 bits, write and expected     54     11           16.5
                            patterns
band compare                four lanes of 16 XOR2 and a 16-input OR tree    0      84           10.1
delay compare               two words of 128 XOR2 and a 128-input OR        0      348          41.6
                            tree, group select
first failure and status    failed, DONE, REFUSED, memory 5, address 8,     20     42           8.9
                            element 3, background 1; bank priority,
                            memory number, loads
macro-pin multiplexers      492 bits (table below), three copies of         3      556          70.1
                            RUNNING, 54 buffers on the selects and the
                            pattern nets, write-both terms
total                                                                       100    1,196        165.2
==========================  ==============================================  =====  ===========  ==========

======================================================================  ==============  ====
registers behind a multiplexer                                          unit            bits
======================================================================  ==============  ====
enable, address (7), macro (2) and lane (2) of the four band reads      ``sfc_gather``  48
``write_pending``, ``write_row[3:1]``, ``write_index`` (6) and          ``sfc_band``    148
``write_word_data`` (64) of both column parities
read commands (2), ``read_line`` (8), read macro numbers (3)            ``sfc_delay``   13
write commands (2), write macro numbers (3), write lines (16)           ``sfc_delay``   21
``disp_write_data`` and ``flow_write_data``                             ``sfc_delay``   256
stage 1 load (2), macro (2) and lane bits 3 and 2 (2)                   ``sfc_delay``   6
total                                                                                   492
======================================================================  ==============  ====

The plan comes to 1,296 cells and 165 um2 after synthesis. The placed cells
of release 1.1, without taps, take 6,775.0 um2 against 5,625 um2 in the
synthesized netlist of the frozen RTL (1.20 times, for scan flops, repair,
hold buffers and the scan enable tree), and 40,693 cells against the 35,395
of its synthesis (1.15 times). At the same ratios the self-test adds about
198 um2 and 1,490 cells to the layout.

Registering the compared words beside each bank and delay pair instead would
take 640 scan flops (233 um2) on their own. The plan keeps 100 flops, 54 of
them in the pipeline. The two largest groups are the multiplexers and the
delay compare. An OR tree and an AND tree on each half of a word register
would halve the delay compare, but they put two gate inputs on every bit, and
the utilisation below does not need it.

The first synthesis of the derivative's RTL, with the frozen script at 16
contexts, gave 36,173 cells and 9,134 flops, against 35,395 and 9,008 for the
RTL of release 1.1 with the same script: 778 cells and 126 flops more. The
unit ``sfc_mbist`` alone has 331 cells and 97 flops, against the plan's 268
and 96 for the same groups. The multiplexers mostly merged into the logic
that already loads the macro pin registers, which is why the whole comes out
below the plan's 1,296 cells. Of the 26 flops over the plan, 24 are bits 31 to
26 of each lane of the flow word register, which synthesis of release 1.1
removes because nothing reads them and which the compare of the whole word
keeps. Cell counts of three versions of nearly the same RTL spread over 324
cells, since synthesis maps the datapath anew around the new timing.

Spare cells
-----------

Each spare group holds a NAND2xp5, a NOR2xp33, two INVx1, a BUFx2, an
AOI21xp5, an SDFHx1 and the TIELOx1 that ties all their data inputs: eight
cells and 0.758 um2. The flop's clock pin joins ``clk``, so that the clock tree
reaches it. With its clock tied as well, the first layout's sign-off (run 18)
failed the flop as an undriven pin and an unclocked register, which no listed
reason can excuse. The standard-cell area of release
1.1 is its core less the macros and the sensor, 36,531.4 - 13,353.2 =
23,178 um2, which at one group per 400 um2 gives 58 groups (464 cells,
44.0 um2). The groups are placed by query on a regular array over that area,
with points over macros and the sensor's keep-out dropped, and named with the
prefix ``spare_`` and their row and column in the array, so that a later
metal-only ECO finds them. They are left out of the scan chains, which the
floorplan check and the derivative's scan tracer count apart.

The layout (``flow/spares.tcl``, 20 um grid, points within 3 um of a macro
dropped) places 49 groups, 392 cells, not 58: the grid points over the 22
macros and their margins take more than their area alone.

Area and utilisation
--------------------

==================================  ==============================  ===========================
figure                              value                           source
==================================  ==============================  ===========================
core of release 1.1                 227.016 x 160.920 um,           floorplan tables, Die and
                                    36,531.4 um2                    core
macros and sensor                   13,353.2 um2                    floorplan tables
standard cells and taps             6,775.0 + 236.3 um2             floorplan tables
utilisation of release 1.1          55.75%                          floorplan tables
self-test, placed                   198.3 um2, 0.54 points          this plan
spare groups                        44.0 um2, 0.12 points           this plan
utilisation of release 2.0          56.41%                          this plan
cells of release 2.0                about 42,650                    40,693 + 1,490 + 464
==================================  ==============================  ===========================

Release 2.0 keeps the outline, so the self-test and the spares raise the
utilisation from 55.75% to about 56.4%, 0.4 points above 56%. The floorplan
check allows 2 points either side of 56% for the final layout, which leaves
1.6 points (about 580 um2) for the difference between this count and the
layout.

Power of each step
------------------

The requirements price the macros at the workload: each band macro at
1.5 mW and each delay macro at 2.5 mW, 39 mW for the 22 macros. In the
workload the band makes 4 reads and about 0.25 writes per cycle over its 16
macros, so a band access costs 16 x 1.5 mW / (4.25 x 1 GHz) = 5.65 pJ. Each
delay macro takes two accesses in 16 cycles, so a delay access costs
2.5 mW / (0.125 x 1 GHz) = 20.0 pJ. In a run every macro of a step is
accessed in every cycle of the step, once, so it draws 5.65 mW (band) or
20.0 mW (delay), and an idle macro is counted at 0. Every step stays at or
below 39 mW:

=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
macro, power (mW) in step      1      2      3      4      5      6      7      8      9      10
=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
u_band.g_bank[0].g_macro[0]    5.65   -      -      -      -      -      -      -      -      -
u_band.g_bank[0].g_macro[1]    -      5.65   -      -      -      -      -      -      -      -
u_band.g_bank[0].g_macro[2]    -      -      5.65   -      -      -      -      -      -      -
u_band.g_bank[0].g_macro[3]    -      -      -      5.65   -      -      -      -      -      -
u_band.g_bank[1].g_macro[0]    5.65   -      -      -      -      -      -      -      -      -
u_band.g_bank[1].g_macro[1]    -      5.65   -      -      -      -      -      -      -      -
u_band.g_bank[1].g_macro[2]    -      -      5.65   -      -      -      -      -      -      -
u_band.g_bank[1].g_macro[3]    -      -      -      5.65   -      -      -      -      -      -
u_band.g_bank[2].g_macro[0]    5.65   -      -      -      -      -      -      -      -      -
u_band.g_bank[2].g_macro[1]    -      5.65   -      -      -      -      -      -      -      -
u_band.g_bank[2].g_macro[2]    -      -      5.65   -      -      -      -      -      -      -
u_band.g_bank[2].g_macro[3]    -      -      -      5.65   -      -      -      -      -      -
u_band.g_bank[3].g_macro[0]    5.65   -      -      -      -      -      -      -      -      -
u_band.g_bank[3].g_macro[1]    -      5.65   -      -      -      -      -      -      -      -
u_band.g_bank[3].g_macro[2]    -      -      5.65   -      -      -      -      -      -      -
u_band.g_bank[3].g_macro[3]    -      -      -      5.65   -      -      -      -      -      -
u_delay.g_disp_ram[0]          -      -      -      -      20.00  -      -      -      -      -
u_delay.g_disp_ram[1]          -      -      -      -      -      20.00  -      -      -      -
u_delay.g_flow_ram[0]          -      -      -      -      -      -      20.00  -      -      -
u_delay.g_flow_ram[1]          -      -      -      -      -      -      -      20.00  -      -
u_delay.g_flow_ram[2]          -      -      -      -      -      -      -      -      20.00  -
u_delay.g_flow_ram[3]          -      -      -      -      -      -      -      -      -      20.00
total                          22.59  22.59  22.59  22.59  20.00  20.00  20.00  20.00  20.00  20.00
=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

``derivative/sfc_mbist/schedule.json`` holds the same figures for the IR
check: for each step its length in cycles and the power of each macro, by
the instance names of the layout (the names above followed by
``.u_ram.u_macro``). ``model/test_selftest_model.py`` checks the file against
the reference model.

The bank under the sensor is bank 2 (memories 8 to 11), whose macros lie in the
sensor's column, 4.3 um south of it. Steps 1 to 4 test one
of its macros each, at 5.65 mW, below the 6.0 mW that the whole bank draws in
the workload. The delay macros nearest the sensor are ``u_delay.g_disp_ram[1]``
(step 6), whose east edge is 13.0 um west of the sensor, and
``u_delay.g_flow_ram[0]`` (step 7), 13.0 um east of it, each at 20.0 mW, eight
times its workload power. The IR check therefore runs on step 1, the worst step
by total power and one that tests the bank under the sensor, on steps 2 to 4
for the other macros of that bank, and on steps 6 and 7, the worst at a single
macro near the sensor. Each must stay within 3% per rail and 1% at the
sensor's supply pins.

``make selftest-ir`` runs that check on every step, and on the workload for
comparison, on a final layout and its sign-off run. Every instance takes its
power from the sign-off's power table of the same layout, which is priced at
the workload's simulated activity. Each macro under test takes its step power
on top of its workload power, in place of the fixed power that the sign-off
adds, and every other macro keeps both. Each rail is fed at its M9 pin shapes
and solved in OpenROAD, as the sign-off solves it. The logic keeps its
workload power in every step, although the datapath idles during a run, so
the figures are an upper bound. The workload must agree with the sign-off's
drop within 0.1 points on each rail and at the sensor, or the check fails.

The check was first written with every input toggling at half the clock rate
and the macros at their fixed power alone. On the layout of release 1.4 that
happened to give the sign-off's figure within 0.05 points, but with its worst
node elsewhere, and on the derivative's layout of run d2 it read 2.44% on VDD
against the sign-off's 1.59%. The toggle rate put 87 mW on the logic, most of
it in the adders, where the sign-off's simulated activity gives 19 mW, and d2
had placed adders east of the last M9 strap. The schedule did not change
with the corrected check, which gives on the layout of release 1.4
(``build/sfc_chain7_head``, sign-off run 17):

========  ==========  ==========  ==========  ================  ================
step      macros      VDD         VSS         sensor VDD        sensor VSS
========  ==========  ==========  ==========  ================  ================
workload  39.40 mW    1.60%       1.45%       0.45%             0.37%
1         22.99 mW    1.99%       1.91%       0.41%             0.34%
2         22.99 mW    2.03%       1.91%       0.46%             0.38%
3         22.99 mW    2.09%       2.01%       0.42%             0.35%
4         22.99 mW    2.16%       2.08%       0.45%             0.38%
5         20.40 mW    1.43%       1.29%       0.40%             0.33%
6         20.40 mW    1.55%       1.42%       0.43%             0.35%
7         20.40 mW    1.52%       1.40%       0.43%             0.36%
8         20.40 mW    1.54%       1.43%       0.40%             0.34%
9         20.40 mW    1.50%       1.35%       0.40%             0.33%
10        20.40 mW    1.50%       1.39%       0.39%             0.33%
========  ==========  ==========  ==========  ================  ================

The macro column includes the sensor's 0.4 mW. Every step passes. The worst
rail is step 4 at 2.16%, and the worst at the sensor step 2 at 0.46%, which
tests ``u_band.g_bank[2].g_macro[1]``. The workload agrees with the sign-off
within 0.002 points. The check fails, as it must, on
``tests/cases/selftest_ir_over.tsv``, the workload's power map with 60 mW on
each macro of bank 2: 12.64% and 12.09% on the rails and 1.85% and 1.48% at
the sensor. The derivative's own layout is checked in the release run, and
the integration notes, section Memory self-test, give its figures.

If a delay step fails, the fallback is one delay access every other cycle
(10.0 mW a macro). That doubles steps 5 to 10 to 10,240 cycles each and makes
the run 87,043 cycles, so the specification and the model would change with
it.

Scan chains
-----------

The self-test's 100 flops join the seven ``clk`` chains, about 14 on each, and
the stitch keeps each of those chains within 1% of the others. Chain 7 stays
the ``sensor_clk`` chain, from its falling-edge flop. The spare flops (58 in the plan, 49 in the layout) are on
no chain.

Timing
------

Every self-test path is a one-cycle path at 1.0 GHz, with the block's budgets
and no exception. The longest new paths are the compare from the far banks to
the capture registers (a lane register, XOR2, a three-level OR tree, the bank
priority and the load of 17 flops) and the three copies of RUNNING to their
multiplexers. Placing ``sfc_mbist`` between the banks, beside the gather,
keeps both short.

What was run
------------

The counts in section Flops and cells are the plan's, with the first
synthesis beside them, and the utilisation is an estimate from the plan until
the derivative is laid out. The IR check ran on the layout of release 1.4
(section Power of each step), first with a toggle-rate model of the logic and
then with the sign-off's power table. The reference model
(``model/selftest_model.py``) and its 28 checks ran and pass, and
``model/gen_schedule.py`` writes ``derivative/sfc_mbist/schedule.json`` from
it.
