Harzburgite-SFC integration notes
=================================

The ``sfc`` block is a flat ASAP7 macro with 16 band and 6 delay SRAM macros
and the thermal sensor inside it. You connect two AXI4-Stream ports (pixels in
on the west edge, results out on the east edge), two clocks with their resets,
the safety outputs and the scan ports, and you feed its supply from your grid
on M8 and M9. These notes describe release 1.1, which is the layout of
release 1.0 changed by ECO band_write_delay, and release 1.2, the same layout
with at-speed capture signed off. The figures below come from the ECO's
sign-off in sign-off run 10, the release run of release 1.1, unless another
run is named. Release 1.3 adds a speed grade at 1.2 GHz, which section Speed
grades describes. Those taken from
the layout (the outline, every pin, the supply straps and the scan chains) are
not repeated here. They are given in
*Harzburgite-SFC floorplan tables*, which are generated from the final layout.

Release 2.0 is the 1.0 GHz block with a memory self-test, laid out anew as a
drop-in for release 1.4, and section Memory self-test describes how you use
it. The floorplan tables describe its layout (run d3). Its outline, pins and
supply straps are those of releases 1.1 to 1.4, and its scan chains are its
own.

Release 2.1 is release 2.0 with the metal-only ECO ``overtemp_release``,
which holds the over-temperature alarm (section Thermal sensor) and sets
BLOCK_INFO's version to 0x03. Every cell, the clock tree, the outline, the pins
and the block LEF are those of release 2.0, and every port arc lies within
5 ps of release 2.0's, so the SoC's timing of release 2.0 holds. Its scan
chain 1 gained three flops (section Scan). The floorplan tables describe the
layout of release 2.1.

Release 3.0 is release 2.1's function laid out anew in the smaller outline of
the cost-down SoC, and section Release 3.0 in the smaller outline gives what
changes for you. Release 3.1 is its 1.2 GHz grade, which drops into the same
place (section Release 3.1 at 1.2 GHz). Release 3.2 replaces release 3.1 in
that bin with three faults mended (section Release 3.2).

Release 3.0 in the smaller outline
----------------------------------

Release 3.0 has the function, ports and registers of release 2.1 in the
smaller slot of the cost-down SoC. It is not a drop-in for release 2.1: you
must take its outline, pins, port timing, scan chains and supply figures from
its own views and tables. Its figures come from release run 29 and the
project checks on its layout, layout run c5 (``runs/so29.rst``).

=========================  =================================  =================================
item                       release 2.1                        release 3.0
=========================  =================================  =================================
die                        231.336 x 165.240 um (38,226 um2)  219.996 x 157.140 um (34,570 um2)
block LEF                  that of releases 1.1 to 2.0        its own, in the views of 3.0
pins                       181, sides and order of 1.1        181, the same sides, the order of
                                                              its placement
port timing                that of release 2.0                its own (``doc/port_arcs_3.0.rst``)
scan chains                ``handoff/chains_2.1.tsv``         ``handoff/chains_3.0.tsv``
block's own IR drop        1.59% VDD, 1.46% VSS               1.95% VDD, 1.97% VSS
drop at the sensor         0.43% VDD, 0.36% VSS               0.21% VDD, 0.19% VSS
=========================  =================================  =================================

The pins stay on their edges (the input stream on the west, the output stream
on the east, clocks, resets and safety outputs on the south within 10 um west
of the sensor's margin, scan and ``test_mode`` on the north over the sensor's
column). Their places are listed in *Harzburgite-SFC floorplan tables, release
3.0*, section Signal pins, and the supply straps in section Supply pins. The
supply straps keep their widths and pitch (M8 and M9, 1.6 um, 21.6 um), so
your grid meets them as before.

``doc/port_arcs_3.0.rst`` lists every Liberty port arc of release 3.0 that
differs by more than 5 ps from release 2.1's, with both figures, and you
should time the SoC's paths to the block again from the views of release 3.0.

The chains hold 1,295 or 1,296 flops on ``clk`` and 62 on ``sensor_clk``,
with chain 7 starting on its falling-edge flop as in release 1.4:

=====  ============  =====  =============
chain  clock         flops  polarity
=====  ============  =====  =============
0      clk           1295   inverting
1      clk           1295   inverting
2      clk           1295   inverting
3      clk           1296   not inverting
4      clk           1295   inverting
5      clk           1295   inverting
6      clk           1296   not inverting
7      sensor_clk    62     not inverting
=====  ============  =====  =============

The patterns of release 2.1 don't fit release 3.0. Generate them from its own
netlist view. Every self-test step drops at most 2.32% on ``VDD`` and 2.61% on
``VSS`` (step 4) and 0.22% at the sensor, within 3% and 1%.

Release 3.1 at 1.2 GHz
----------------------

Release 3.1 is release 3.0 synthesized and laid out again with ``clk`` at
0.833 ns, for the 1.2 GHz bin of the cost-down SoC. You choose it or release
3.0 by the clock of your stereo pipeline, and either drops into the same
place of your floorplan. Its figures come from sign-off run 30 and the
project checks on its layout, layout run k2 (``runs/compact_grade.rst``).

The block LEF of release 3.1 is release 3.0's, byte for byte, so the outline,
every signal pin with its layer, shape and order, the M8 and M9 supply pins
and the sensor's place are the same. Every result leaves in the same cycle,
and the resets, the sensor interface and the test procedure are unchanged,
with the capture pulses 0.833 ns apart.

What differs is what the grade's own layout gives, so you must take these
from the views of release 3.1:

- the timing views: Liberty and SDC of each mode at 0.833 ns, the SDF and the
  SPEF, and the capture endpoint list. ``doc/port_arcs_3.1.rst`` lists the
  port arcs that differ from release 3.0's by more than 5 ps;
- the netlists and the GDS, and with them the scan chains, so patterns made
  for one block do not serve the other;
- the current, and with it the drop.

The chains hold 1,295 or 1,296 flops on ``clk`` and 62 on ``sensor_clk``
(``handoff/chains_3.1.tsv``), the same lengths and polarities as release 3.0's
with other flops in them:

=====  ============  =====  =============
chain  clock         flops  polarity
=====  ============  =====  =============
0      clk           1295   inverting
1      clk           1295   inverting
2      clk           1295   inverting
3      clk           1296   not inverting
4      clk           1295   inverting
5      clk           1295   inverting
6      clk           1296   not inverting
7      sensor_clk    62     not inverting
=====  ============  =====  =============

The grade takes 197.2 mW at the workload (TT), 1.19 times release 3.0's
165.1 mW, with the macros at 1.8 and 3.0 mW as the limits give them. Its
own static drop and the drop of every self-test step at 1.2 GHz are:

============================  ===========  ===========  ====================
case                          VDD          VSS          at the sensor
============================  ===========  ===========  ====================
workload (sign-off)           2.11%        2.15%        0.22% and 0.20%
self-test step 1              2.62%        2.60%        0.22% and 0.20%
self-test steps 2 and 3       2.44%        2.49%        0.22% and 0.20%
self-test step 4 (worst)      2.76%        2.81%        0.22% and 0.20%
self-test steps 5 to 10       1.67%        1.73%        0.24% and 0.21% (7)
============================  ===========  ===========  ====================

Each is the block's own drop from its M9 supply pins. Your grid's drop at
those pins comes on top, at the grade's current, so a grid sized for release
3.0 must be checked again for release 3.1. Release 3.1 has two more M7 straps
inside the block over macro 3 of bank 3, which you don't connect.

Release 3.2
-----------

Release 3.2 is release 3.1 with the output stage's reset and the band checks
mended, laid out again for the same 1.2 GHz bin, and you should use it in
place of release 3.1. Its block LEF equals release 3.1's byte for byte, so it
drops into the same place with the same pins and supply pins, and every result
leaves in the same cycle. Its figures come from sign-off run 33 and the
project checks on its layout, layout run m2 (``runs/output_reset.rst``).

Three things change at the ports, each to what the specification states:

- ``m_axis_tvalid`` is low from the first cycle of the internal reset, cycle
  n + 2 when ``rst_n`` falls in cycle n. Release 3.1 could send a beat in that
  cycle, which your receiver had to drop.
- ``m_axis_tdata`` keeps the data of the last beat sent through a reset and
  through a self-test run that follows it.
- In scan shift, ``scan_en`` is bounded by one core period (0.833 ns) from the
  pin to every scan enable and clock gate test enable, as an input with no
  clock, and hold is not checked. The shift constraints of the views carry
  that bound, in place of the case analysis that held ``scan_en`` high. You
  still change ``scan_en`` only while the clocks are stopped (section At-speed
  capture).

Take the timing views, the netlists and the GDS, the scan chains and the
current from the views of release 3.2, as you did for release 3.1.
``doc/port_arcs_3.2.rst`` lists the port arcs that differ from release 3.1's
by more than 5 ps. The chains (``handoff/chains_3.2.tsv``) keep the lengths
and polarities of release 3.1 with other flops in them, so patterns for
release 3.1 do not serve. The block takes 197.9 mW at the workload (TT), and
its own drop is 2.14% on VDD and 2.18% on VSS at the workload and at most
2.78% and 2.83% in self-test step 4 at 1.2 GHz, with at most 0.25% at the
sensor (step 7). Check your grid at that current, as for release 3.1.

Speed grades
------------

Two blocks of the same RTL are handed off. You choose the one whose ``clk``
your stereo pipeline runs: the 1.0 GHz block of releases 1.1 and 1.2
(``build/sfc_capture/views/``) or the 1.2 GHz grade of release 1.3
(``build/sfc_1200/views/``). Either drops into the same place of your
floorplan.

The two blocks are the same in everything that your floorplan and your
logic see. The ports, the outline, every signal pin with its layer, shape and
order, the supply pins on M8 and M9, the sensor's place and the block LEF are
identical (the grade's LEF is byte for byte that of release 1.1). Every result
leaves in the same cycle, and throughput, the resets, the sensor interface
and the test procedure are unchanged, with the capture pulses 0.833 ns apart
in the grade.

What differs is what the grade's own layout gives:

- the timing views: Liberty and SDC of each mode at 0.833 ns, the SDF, the
  SPEF and the capture endpoint list (within 20% of 833 ps);
- the netlists and the GDS, and with them the scan chains' contents, so
  patterns made for one block do not serve the other;
- the current, and with it the share of the supply drop left to your grid
  (section Supply).

The views folder of the grade holds ``sfc_1200_views.rst``, which lists each
view as the same as or different from release 1.2.

Ports and budgets
-----------------

The ports and their functions are listed in *Harzburgite-SFC interface*,
section Ports, and their places in the floorplan tables, section Signal pins.
The budgets below are your part of the clock period in the functional mode.
An input must arrive at most the given time after the clock edge, and an
output leaves you the given time before the next edge. No input may change
before the edge, and no output changes before it (minimum 0 in both
directions). The sign-off assumes every input driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 10 fF, or 20 fF on the safety outputs.

=====================  ====  ======  ==========  ==========  ==========
ports                  dir   edge    clock       functional  scan shift
=====================  ====  ======  ==========  ==========  ==========
``s_axis_*`` inputs    in    west    clk         450 ps      3,000 ps
``s_axis_tready``      out   west    clk         450 ps      3,000 ps
``m_axis_*``           out   east    clk         400 ps      3,000 ps
``safety_*``           out   south   clk         550 ps      3,000 ps
``scan_in[6:0]``       in    north   clk         300 ps      3,000 ps
``scan_out[6:0]``      out   north   clk         300 ps      3,000 ps
``scan_in[7]``         in    north   sensor_clk  12,000 ps   3,000 ps
``scan_out[7]``        out   north   sensor_clk  12,000 ps   3,000 ps
``rst_n``,             in    south   none        1,000 ps    held high
``sensor_rst_n``
``scan_en``,           in    north   none        held low    held high
``test_mode``
=====================  ====  ======  ==========  ==========  ==========

The output stream has no ``tready``. Your receiver must take a beat in every
cycle in which ``m_axis_tvalid`` is high. The scan ports are timed in the
functional mode too, because the first and last flop of every chain sit on
them. The resets are bounded to one ``clk`` period from the pin to the flops
that they clear, and their release is synchronised inside the block.

Every budget counts from the clock edge at the block's registers, not at its
``clk`` pin. The block's clock tree delays ``clk`` by a mean of 247 ps at the
slow corner, 183 ps at the typical and 148 ps at the fast corner, and the
registers on the ports lie within 12 ps of that mean. You must balance your
clock to that point, or time your side with the block's Liberty views.

Clocks
------

==============  ======================  ========  =============================
clock           source                  period    notes
==============  ======================  ========  =============================
``clk``         your core clock         1.0 ns    1.0 GHz at SS, 0.63 V, 100 C;
                                        0.833 ns  1.2 GHz in the grade
``sensor_clk``  your 25 MHz reference   40 ns     asynchronous to ``clk``
==============  ======================  ========  =============================

The two clocks need no phase or frequency relation. Every signal between them
crosses through a synchroniser or as data held behind a four-phase handshake.
The budgets include 30 ps of setup and 10 ps of hold uncertainty on both
clocks. In scan shift both clocks run at 10 ns.

Resets
------

Both resets are active low and asynchronous. Each acts on its own clock, which
must run while it is asserted and for the release.

================  =========================  ========================================================
reset             minimum length             after release
================  =========================  ========================================================
``rst_n``         4 ``clk`` cycles           the first beat is accepted in the fifth cycle after
                                             ``rst_n`` rises
``sensor_rst_n``  4 ``sensor_clk`` cycles    no conversion starts for 64 ``sensor_clk`` cycles, and
                                             the safety outputs stay 0 until a code is captured
================  =========================  ========================================================

At power-up, assert both resets together and keep ``rst_n`` asserted until
``sensor_rst_n`` has been asserted for 4 ``sensor_clk`` cycles (160 ns at
25 MHz). ``s_axis_tready`` falls two ``clk`` cycles after ``rst_n`` falls. The
context registers have no reset, so you must write every context that a tile
will use before its first beat. A reset of ``rst_n`` alone drops the open tile,
the pixels in flight and the pending responses, as the interface document
lists under Requests that meet.

Scan
----

The block has eight scan chains, seven on ``clk`` and one on ``sensor_clk``,
from ``scan_in[i]`` to ``scan_out[i]``. Their lengths in flops and in shift
cycles, and whether a chain returns its data inverted, are given in the
floorplan tables, section Scan chains. The flops of the two reset
synchronisers are on no chain.

In release 1.4, chain 7 starts on the one flop of the block that takes the
falling edge of ``sensor_clk`` (the sensor's ``start``). ``scan_in[7]`` is
therefore sampled on the falling edge of the shift clock, 5 ns after the
rising edge at the 10 ns shift period. The constraints give ``scan_in[7]``
the shift mode's input budget of 3.0 ns after the rising edge, so you must
drive it stable from 3.0 ns after the rising edge until the falling edge,
and hold it past the falling edge by the flop's hold time at the pin (a few
picoseconds). The bit then passes to the first rising-edge flop on the next
rising edge, so every one of chain 7's 62 flops holds a bit of its own, and a
load or unload of chain 7 takes 62 shift cycles. A bit driven in cycle n
reaches ``scan_out[7]`` in cycle n + 61, one cycle sooner than the chain's
length, and ``scan_out[7]`` changes on the rising edge like the other chains.
Stop ``sensor_clk`` low after its falling edge at the end of a load, so that
the head flop keeps its bit. Scan patterns for release 1.4 must be generated
from the 1.4 netlists, since chain 7's order and its inversions changed.

In release 2.1 the ECO put its three flops on chain 1, between
``u_unpack.g_context[6].cx[14]`` and ``u_unpack.g_context[6].cx[6]``, with a
spare inverter on the hop into the first of them, so chain 1 keeps its
polarity. A test program of release 2.0 therefore does not fit release 2.1,
and you must generate its patterns from the 2.1 netlist. The chains of both
releases (``handoff/chains_2.0.tsv`` and ``handoff/chains_2.1.tsv``, written by
``scripts/check_chain_cycles.py`` from each final netlist):

=====  ==========  ====================  ====================  ===============
chain  clock       flops, release 2.0    flops, release 2.1    polarity
=====  ==========  ====================  ====================  ===============
0      clk         1,294                 1,294                 not inverting
1      clk         1,295                 1,298                 inverting
2-6    clk         1,295                 1,295                 inverting
7      sensor_clk  62                    62                    not inverting
=====  ==========  ====================  ====================  ===============

The three flops are ``spare_4_2_flop`` (``code_mark``), ``spare_4_3_flop``
(``overtemp_count[0]``) and ``spare_3_3_flop`` (``overtemp_count[1]``), in
that order from ``scan_in[1]``. The other 46 spare flops stay off the chains.

Releases 1.0 to 1.3 end chain 7 on that flop. There it takes the last
rising-edge flop's bit on the falling edge of the same shift cycle, so the two
hold one bit, and after a capture the rising-edge flop's bit is overwritten
on the first shift edge before it reaches ``scan_out[7]``. Chain 7 then takes
61 shift cycles for 62 flops, and one flop's capture is never observed.

Release 1.1 adds the 31 stage registers of the ECO to the ``clk`` chains.
Each follows its input register on that register's chain, except two that
follow a nearby flop of a shorter chain, so that the chains stay within one
flop and 1% of each other. Chains 0 to 4 grew by 2 to 13 flops, so your scan
patterns must be generated from the 1.1 netlist. The stages' enable pins hang
on eight new leaf buffers of the ``scan_en`` tree.

===========  ===========  =============  ==============================  ===============================
mode         ``scan_en``  ``test_mode``  ``rst_n``, ``sensor_rst_n``     clocks
===========  ===========  =============  ==============================  ===============================
functional   0            0              as in Resets                    ``clk`` 1 GHz, ``sensor_clk``
                                                                         25 MHz
scan shift   1            1              held high                       both at 10 ns or slower
capture      0            1              held high                       2 to 4 pulses, ``clk`` 1.0 ns
                                                                         or ``sensor_clk`` 40 ns apart
===========  ===========  =============  ==============================  ===============================

``scan_en`` also drives the test enable of every clock gate, so all gated
clocks run during shift, and in capture every gate follows its functional
enable. ``test_mode`` high bypasses both reset synchronisers, so that the reset
pins drive the internal resets directly, and it may change only while both
resets are deasserted. Release 1.2 signs off all three modes on the layout of
release 1.1.

At-speed capture
~~~~~~~~~~~~~~~~

Transition and small-delay patterns are launched on capture, one clock domain
per pattern, in the order that the specification's Test section gives. You
load the chains at the shift period with ``scan_en`` high, drop ``scan_en``
and wait at least one shift period with no clock, then let the SoC's at-speed
clock controller give two to four pulses on ``clk`` at 1.0 ns from rising edge
to rising edge (or on ``sensor_clk`` at 40 ns, for a chain 7 pattern), wait at
least one shift period again, raise ``scan_en`` and unload. The tester holds
``test_mode`` and both resets high and the stream inputs constant through the
whole pattern. ``scan_en`` is timed only against the shift period, so launch on
shift is not supported, and the controller must not pulse a clock while
``scan_en`` changes.

The block's 22 SRAM macros and the thermal sensor are on no chain. Releases
1.0 to 1.4 have no memory self-test, and release 2.0 tests the arrays with its
own (section Memory self-test). During the load the macros are clocked with addresses
and enables from the shifting flops, so their read data is unknown at the
start of a capture. A two-pulse pattern therefore tests no path from a macro's
outputs, the band's four read buses among them. Those paths, and the paths into
the macros' inputs, which no flop observes, are reached only by
memory-sequential patterns of three or four pulses that write a word, read it
and capture it. The hand-off includes the macros' simulation models for your
pattern generator. The sensor is analog and asynchronous to ``clk``, so the
paths from its ``code`` and ``done`` outputs and into its ``start`` input are
tested by no scan pattern. The capture endpoint list among the views marks each
endpoint near the period accordingly.

In the SoC the stream and safety ports connect to other blocks' flops, which
flat patterns launch and capture at speed, so the capture mode keeps the
functional port budgets.

Band reads and writes in capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band register file has a read port and a write port on ``clk``, and it
gives no order for a read and a write of one word on one edge, so such a read
returns an unknown word. In function neither the pixel pipeline nor a
self-test run reaches that state. A scan load can, because the registers that
drive the read pins (``u_gather.band_read_enable``, ``band_read_macro`` and
``band_read_address``) and those that drive the write pins
(``u_band.g_parity[p].write_pending``, ``write_row`` and ``write_index``) are
loaded independently. The load of all ones is such a state.

In release 2.0 the band drops a write to the word that the same bank reads on
that edge, so no loaded state reaches a read and a write of one word, and your
patterns need no constraint for it. ``make macro-pins-proof`` proves this over
every state of those registers.

In releases 1.1 to 1.4, block and grade, the band has no such guard, and the
same proof finds loaded states that reach it, the load of all ones among them.
Their capture test passes only because the locked register file model returns
the old word. Your pattern generator must therefore treat a band read that
meets a write of the same word on the same edge as unknown. A pattern that
needs no band write can instead load 0 into these six flops of ``u_band``,
which keeps the band from writing for four capture pulses:

- ``input_valid`` and ``stage_valid``
- ``g_parity[0].assembly_close`` and ``g_parity[1].assembly_close``
- ``g_parity[0].write_pending`` and ``g_parity[1].write_pending``

A write at pulse k needs ``write_pending`` set before it, which needs
``assembly_close`` one pulse earlier, ``stage_valid`` two pulses earlier and
``input_valid`` three pulses earlier, so the first write can come at pulse 5.

A delay macro has one port, whose enable, write enable and address pins select
a single read or a single write in a cycle, so no state gives it a read and a
write on one edge, in any release. This rests on an argument from the macro's
pins, not on a proof, and the delay needs no constraint either.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps, 1.6 um wide,
which cross the whole core at a pitch of 21.6 um. Their rectangles are given in
the floorplan tables, section Supply pins. The sign-off feeds each supply over
every one of its M9 straps, so your grid must reach all of them.

The drops of the levels add: a cell sees your grid's drop at the block's pins
plus the block's own. The block's own static drop at the workload is 1.60% on
``VDD`` and 1.45% on ``VSS``, against a limit of 3% per rail. Sign-off
computes it at the typical corner, so the 1.60% is 11.2 mV of 0.70 V.
Measured against the 0.63 V of the slow corner, the same 11.2 mV is 1.77%. Of
the drop that you allow at the cells, the block's own takes these shares, and
the rest is left for your grid up to the block's M9 pins. At the sensor's
supply pins the drop is 0.45% on ``VDD`` and 0.37% on ``VSS`` (sensor check on
sign-off run 10).

The supply is not a drop-in between the speed grades. The grade draws 1.20
times the power of release 1.1 at the same workload, so both its own drop and
your grid's drop rise with it. In the grade, the block's own drop is 1.89% on
``VDD`` and 1.73% on ``VSS``, and 0.49% and 0.40% at the sensor's supply pins
(sign-off run 14 and its sensor check). That leaves your grid 1.11% on
``VDD`` and 1.27% on ``VSS`` up to the block's pins, and 0.51% and 0.60% at
the sensor against its limit of 1%. A grid that used a share of 0.55% at the
sensor with release 1.1 drops about 0.66% at the grade's current, 1.15% in all,
so you must size your grid for the grade's current if you take the grade.

Power
-----

At the bench's workload, one pixel per cycle in the functional mode, the block
takes 163.5 mW at the typical corner, 145.0 mW of it in the macros. The
1.2 GHz grade takes 196.1 mW, 173.1 mW of it in the macros (sign-off run 14),
with the macros' power scaled with the clock as the limits give it. Most of it is the power
of the SRAM macros, which comes from their typical Liberty views and the
figures that the sign-off limits give for them, so both this figure and the
IR drop above are estimates.

Memory self-test
----------------

Release 2.0 adds a memory self-test to the 1.0 GHz block. A run writes and
reads every word of the 16 band register files and the 6 delay SRAMs with
March C-, once on a solid and once on a checkerboard background, and keeps the
first mismatch. Releases 1.0 to 1.4 have no self-test, and BLOCK_INFO tells
them apart (version 0x01, and 0x02 in release 2.0). The run is specified in
the specification, section Memory self-test.

Starting a run
~~~~~~~~~~~~~~

Both registers are on the global page, which you address with a configuration
beat with bit 40 set, whatever its TDEST.

=====  ==================  ======  ============================================
index  register            access  function
=====  ==================  ======  ============================================
0x04   SELFTEST_CONTROL    wo      a write with bit 0 set requests a run, a
                                   write with bit 0 clear does nothing; reads
                                   return 0
0x05   SELFTEST_STATUS     ro      result of the last request, 0 after reset
=====  ==================  ======  ============================================

=====  ==========  ============================================================
bits   field       meaning
=====  ==========  ============================================================
0      RUNNING     a run is in progress
1      DONE        the last run taken has ended
2      PASS        the last run taken ended without a mismatch
3      REFUSED     the last request was refused
12:8   MEMORY      memory of the first mismatch: 4b + m for macro m of band
                   bank b, 16 and 17 for the disparity macros, 18 to 21 for
                   flow macros 0 to 3
23:16  ADDRESS     word address of the first mismatch
26:24  ELEMENT     March element of the first mismatch, 1 to 5
28     BACKGROUND  background of the first mismatch, 0 solid, 1 checkerboard
=====  ==========  ============================================================

The other bits read 0. A run that passes leaves 0x0000_0006. A run whose
first mismatch is in memory 9 at address 37, in element 1 on the solid
background, leaves 0x0125_0902. The failure fields are 0 unless the last run
taken found a mismatch. RUNNING is seen only through the chains, because no
read is accepted during a run.

A request is taken only when the datapath is idle in the cycle in which the
write is accepted:

- no tile is open,
- the result beat of the last pixel of every tile has been sent,
- every configuration read accepted earlier has had its response beat sent,
- no run is in progress.

Otherwise the request is refused. REFUSED is set, every other status bit
keeps its value, and the beat behind the request loses one cycle. Note that
DONE and PASS of an earlier run survive a refusal, so you must check REFUSED
before you trust them.

To run the self-test from the SoC, you:

1. stop sending pixels after the last beat of a tile, and wait until the
   tile's last result and every outstanding read response have left on the
   output stream;
2. send the write to SELFTEST_CONTROL with bit 0 set and, right behind it, a
   read of SELFTEST_STATUS;
3. take the read's response. The read waits for the end of the run and
   returns DONE and the run's PASS and failure fields, or REFUSED if the
   request came too early. On an idle output its beat is sent L + 5 cycles
   after the write was accepted.

After a run the band and delay macros hold undefined contents. The contexts,
the rest of the global page and the thermal unit keep their state, and the
first tile after a run is processed like the first tile after a reset of
``rst_n``. An ``rst_n`` reset during a run ends it, and SELFTEST_STATUS then
reads 0. ``sensor_rst_n`` does not touch a run.

Length and the stalled stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run takes L = 56,323 cycles of ``clk``, 56.3 us at 1.0 GHz and 46.9 us at
1.2 GHz. The controller issues one operation a cycle: four band steps of 6,400
cycles and six delay steps of 5,120, 56,320 operations, and three more cycles
until the last read is compared.

From the cycle in which the write is accepted to the end of the run,
``s_axis_tready`` is low, so no beat is accepted, and ``m_axis_tvalid`` is
low, so no result or response is sent. A run is therefore meant for start-up
or for a test window in which your stereo pipeline sends no pixels, and your
side of the input stream must hold its beats for the length of the run. The
thermal sensor, the over-temperature alarm and the safety outputs work as
without a run. ``clk`` must run at the period of the block's grade or slower
(0.833 ns in the 1.2 GHz grade), and ``scan_en`` must stay 0.

Power and supply drop
~~~~~~~~~~~~~~~~~~~~~

A run tests one group of macros at a time, and every macro of a step takes one
access in every cycle of the step:

========  =========================================  ======  ================
steps     macros under test                          cycles  macro power
========  =========================================  ======  ================
1 to 4    macro m of each of the four banks, in      6,400   22.6 mW
          step m + 1
5 to 10   one delay macro, memories 16 to 21 in      5,120   20.0 mW
          turn
workload  all 22 macros                              -       39 mW
========  =========================================  ======  ================

The power counts 5.65 pJ for a band access and 20.0 pJ for a delay access,
which *Harzburgite-SFC memory self-test plan*, section Power of each step,
derives from the workload. Every step stays below the 39 mW of the workload,
so averaged over the block a run draws less than the workload. Its current is
concentrated, though. A delay macro under test draws eight times its workload
power, and a band macro under test almost four times.

The project's self-test IR check solves each rail in every step on the
release layout, with every instance at its power in the sign-off's workload
and each macro under test at its step power on top of its workload power. The
logic keeps its workload power, although the datapath idles in a run, so the
figures are an upper bound. On the layout of release 2.0 (run d3, sign-off run
20) it reads:

========  =======  =====  =====  ==========  ==========
step      macros   VDD    VSS    sensor VDD  sensor VSS
========  =======  =====  =====  ==========  ==========
workload  39.4 mW  1.60%  1.46%  0.43%       0.36%
1         23.0 mW  1.99%  1.90%  0.39%       0.33%
2         23.0 mW  2.02%  1.92%  0.44%       0.37%
3         23.0 mW  2.09%  2.01%  0.40%       0.33%
4         23.0 mW  2.17%  2.09%  0.44%       0.37%
5         20.4 mW  1.44%  1.29%  0.39%       0.32%
6         20.4 mW  1.55%  1.42%  0.41%       0.34%
7         20.4 mW  1.51%  1.39%  0.41%       0.34%
8         20.4 mW  1.54%  1.43%  0.39%       0.32%
9         20.4 mW  1.49%  1.34%  0.38%       0.32%
10        20.4 mW  1.49%  1.39%  0.38%       0.32%
========  =======  =====  =====  ==========  ==========

The macro column includes the sensor's 0.4 mW. Every step is within 3% on
each rail and 1% at the sensor's supply pins. The worst rail is step 4 at
2.17% on ``VDD``, and the worst at the sensor is step 2 at 0.44%. The workload
row agrees with the sign-off's 1.59% and 1.46% within 0.002 points. A band
step raises the block's own drop by up to 0.57 points over the workload,
because four macros draw their test power on top of their workload power in
this bound, while the whole block draws less current from your grid than in
the workload. Size your grid for the workload's current, and allow for the
block's drop of up to 2.2% during a run.

On the tester
~~~~~~~~~~~~~

The tester can start a run in two ways.

In functional mode (``scan_en`` and ``test_mode`` 0) you send the
configuration write on the input stream with the SELFTEST_STATUS read behind
it, as the SoC does, and take the read's response from the output stream.

Through the chains, the request is the flop ``u_unpack.selftest_request``. You
load the chains with the state that they unload after a reset of ``rst_n``,
with the request flop set. The status flops and the copies of RUNNING in
``u_unpack``, ``u_band``, ``u_delay`` and ``u_gather`` (each
``selftest_running``) must be loaded at 0, and the flops that a reset leaves
unknown can take any value. The loaded state stands for the cycle in which the
write would have been accepted. You then bring ``scan_en`` to 0 and give at
least L + 1 = 56,324 pulses of ``clk`` at the period of the block's grade or
slower (0.833 ns in the 1.2 GHz grade), with both resets deasserted,
``sensor_clk`` stopped and ``s_axis_tvalid`` held at 0. ``test_mode`` can stay
1. With ``s_axis_tvalid`` at 1, a pulse after the end
of the run would accept the held beat.

You read the result in one of two ways. Either you send a read of
SELFTEST_STATUS on the input stream and take its response from the output
stream, or you raise ``scan_en``, unload the chains and decode the status from
these flops of ``u_mbist``:

=====================================  ========================================
flop                                   status
=====================================  ========================================
``running``                            RUNNING
``done``                               DONE
``failed``                             1 when a mismatch was found; PASS is
                                       DONE with ``failed`` at 0
``refused``                            REFUSED
``fail_memory``, ``fail_address``,     MEMORY, ADDRESS, ELEMENT and BACKGROUND
``fail_element``, ``fail_background``
=====================================  ========================================

Their places in the chains come from the stitch of the release 2.0 layout, so
you must take them from the netlist of your release. In release 2.1 they sit
three places later on chain 1 if they follow the ECO's hop there. A load through the chains
clocks the macros with addresses and enables from the shifting flops, so a run
started this way begins on unknown contents. For some faults the failure
fields then differ from run to run, but whether the run passes does not.

Layers and keep-outs
--------------------

The block routes its signals on M1 to M7 and its supply on M1 to M9 (the
layers are listed in the floorplan tables, section Wiring). Over the block you
must route nothing of your own on M1 to M7, and on M8 and M9 you must keep to
the gaps between its supply straps. The signal pins lie on the die edge, on M4
on the west and east edges and on M5 on the south and north edges, so you
must reach them on those layers from outside the die. The 2.16 um between the
die edge and the core holds the pins and nothing else.

The SRAM macros and the thermal sensor have no layout in the block's GDS.
They stay empty cells of their own names, and you must merge the real macros'
layouts into them. Inside the block no cell lies within 3 um of the sensor and
no signal runs below M5 over it. The sensor's place is given in the floorplan
tables, section Thermal sensor.

Thermal sensor
--------------

The sensor's outputs ``code`` and ``done`` are valid 4 ns after the rising
edge of ``sensor_clk``, and no minimum is stated. The block therefore times the
hold of the flops that take them as if both outputs could change at the edge
itself, with a minimum of 0 ns. If the sensor that you place states a
minimum, that margin is spare. The sensor's own LEF, Liberty and Verilog views
are handed off with the block.

The over-temperature alarm of release 2.1 rises as in release 2.0, in the
cycle in which a valid code is at or above OVERTEMP_THRESHOLD. Once high, it
stays high until the fourth code in a row below the threshold reaches
``safety_temp_code``, and it falls in that cycle. A code at or above the
threshold restarts the count, a raised threshold does not end the alarm, and
either reset clears it. While conversions are disabled no code is counted, so
a high alarm stays high. Your safety manager therefore sees one event for a
die that sits at the threshold, not one for each conversion. The
specification, section Over-temperature alarm (release 2.1), gives a worked
sequence. Releases 1.0 to 2.0 keep the alarm that follows every compare, and
BLOCK_INFO's version (0x01, 0x02 or 0x03) tells you which rule a block has.

Hand-off views
--------------

``make signoff`` builds the views of release 1.2 into
``build/sfc_capture/views/``, those of release 1.1 into
``build/sfc_band_write_delay/views/`` and those of release 1.0 into
``build/sfc/views/``, each from the final database, DEF and GDS that its
sign-off read. Release 1.2 has the layout of release 1.1. ``make views
BUILD=build/sfc_capture SIGNOFF_NAME=sfc_capture``, ``make views
BUILD=build/sfc_band_write_delay SIGNOFF_NAME=sfc_band_write_delay`` and ``make
views`` build each alone. ``MANIFEST`` lists each file with its checksum, the
commit and the sign-off verdict. *Hand-off views*, the guide beside the view
scripts, describes each file.

=================================  ==================================================================
view                               use
=================================  ==================================================================
GDS                                the block's layout for your GDS merge, with empty SRAM and
                                   sensor cells
netlist with physical cells        LVS of your chip, with taps, fill and decap cells
netlist without physical cells     simulation, equivalence and static timing
block LEF                          your floorplan and routing: outline, pins, M1 to M7 blocked over
                                   the die, and the supply straps on M8 and M9
Liberty, per mode and corner       the block's timing in your static timing, for the functional and
                                   the shift mode at SS, TT and FF, and from release 1.2 for capture
SPEF                               the block's parasitics at every corner, for flat timing with
                                   its netlist
SDC, per mode                      the constraints of the sign-off, with every value resolved
                                   (functional, scan shift, and capture from release 1.2)
SDF, per corner (1.2, 1.3)         the delays of the netlist without physical cells with its SPEF,
                                   for gate-level timing simulation and timing-aware pattern
                                   generation
SRAM models (1.2, 1.3)             the simulation models of ``fakeregfile_128x64`` and
                                   ``fakeram_256x128`` that the sign-off simulated, as memory models
                                   for memory-sequential patterns
capture endpoints (1.2, 1.3)       the capture endpoints at SS within 20% of their clock's period,
                                   each marked as reached by two-pulse patterns, by
                                   memory-sequential patterns only, or by no scan pattern
sensor views                       LEF, Liberty per corner and Verilog of the thermal sensor
MANIFEST                           the list of the files handed off
=================================  ==================================================================

The Liberty models carry timing only, no power. Their setup and hold tables
include the block's on-chip derate, and their clock-to-output tables do not,
so you must derate the block's delays as you derate any cell's. Each model is
checked against a timing run of the netlist with the SPEF at that corner
(``make views``, within 1 ps or 0.5%).

The kit's extraction has one RC corner, which serves the three timing corners,
so one SPEF is delivered and you read it at SS, TT and FF alike. It is the
router's own extraction with the kit's rules, not the sign-off's, and it is
the one extraction of the views: the Liberty models, the SDF files and the
capture endpoint list are all timed with it, and the SDF files and the list
name it in their headers. On the layout of releases 1.1 and 1.2 it gives 8.0%
more net capacitance than the sign-off's extraction (69.9 pF against 64.7 pF
in all). Heavier wires make setup read pessimistic and hold mostly optimistic.
With the views' parasitics the worst hold slack at FF is +3.10 ps, where the
sign-off reads +1.35 ps, and the worst setup slack at SS is +20.4 ps against
the sign-off's +26.2 ps (``make view-slack``, sign-off run 13). At SS the
worst hold reads +11.85 ps against +12.7 ps, since the heavier clock wires
delay the capturing flops too. The sign-off's figures govern. Where you time
hold with this SPEF, expect the block's worst hold at FF to read 1.75 ps better
than in the sign-off.

Estimates
---------

The SRAM macros have typical views only. Their arcs take twice the derate of
the cells at the slow and the fast corner, and hold repair keeps 15 ps of
margin at their inputs. So the block's slow and fast Liberty views, and every
path through an SRAM in them, are estimates, and so are the power and the IR
drop above.
