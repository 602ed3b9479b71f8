Harzburgite-SFC floorplan
=========================

The ``sfc`` block is a rectangle 1.4 times as wide as it is high, filled to
56% by its standard cells and macros. Its 22 SRAM macros stand upright in
three memory columns and one bank under the thermal sensor, which sits at 40%
of the block width and half its height. The input stream enters on the west
edge and the output stream leaves on the east edge, so the unpacker uses the
strip along the west edge and the reciprocals, triangulation and output
packing use the strip along the east edge. The gather, interpolation and check
sit between the banks, around the sensor. Signals route on M1 to M7, and the
supply enters on M8 and M9 straps.

Die and core
------------

You size the core from the cell area C of the finished design, counted with
its taps, and the macro area M, and the die from the core:

    A = (C + M) / 0.56, core height = sqrt(A / 1.4), die = core + 2 x 2.16 um,
    die width = 1.4 x die height

M is 13,353 um2: 16 band macros of 8.36 x 33.6 um (4,494 um2), six delay
macros of 16.72 x 84 um (8,427 um2) and the 24 x 18 um sensor (432 um2). The
synthesized netlist of the frozen RTL holds 5,625 um2 of cells, as the
floorplan script prints it. The scan flops, taps, tie cells, repair buffers,
the scan enable tree and the hold buffers take it to 7,024 um2 in the
repaired layout of layout run x4 (``runs/closure.rst``), 1.25 times, so the
script takes C as 1.24 times the netlist, which rounds to the row pair nearest
56%. The core height is rounded to two rows (0.54 um). The die, which is the
outline that the SoC sees, takes the aspect ratio, with its width rounded to
one site (0.054 um), and a margin of 2.16 um all round carries the pins.
Utilisation is counted over the core.

The outline, the cell area and the utilisation of the finished layout are
given in *Harzburgite-SFC floorplan tables*, section Die and core. Those tables,
like every figure below that is taken from the layout, are written by
``make floorplan-note`` from the final DEF and netlist (see Floorplan tables
below), so they follow the layout when it is rebuilt.

The core must not shrink much further. The bank under the sensor needs
2 x 33.6 um below the sensor's margin, which starts 9 + 3 um below the sensor's
centre at mid-height, so the core must be at least
2 x (67.2 + 12 + 0.048) = 158.5 um high. The floorplan script raises the core
to that height when the area rule gives less, and utilisation then falls below
56%. Along the width you need the three memory columns, three channels and the
sensor's column with at least one channel's width of logic at each edge,
which holds for a die of 194 um or wider.

Memory columns
--------------

Each memory column is as wide as two delay macros placed back to back
(2 x 16.72 = 33.44 um). It holds a delay pair at one end and a bank of four
band macros at the other, with rows of logic between them (section Logic
between blocks of the tables). A delay pair turns
its two pin edges outwards, to the channels on both sides of the column. A bank
is two stacks of two band macros whose pin edges face each other across a
street, where the bank's word and pixel select sit. Neighbouring
columns put their delay pairs at opposite ends, so each channel is faced by one
delay pin edge at any height, and every bank turns its backs to the channels.
From west to east, column 1 holds the disparity pair in the south and bank 0
in the north, the sensor's column holds bank 2 under the sensor and the
thermal logic above it, column 2 holds bank 1 in the south and the pair of
flow macros 0 and 1 in the north, and column 3 holds the pair of flow macros
2 and 3 in the south and bank 3 in the north. The tables give each column's
blocks with their places (section Memory columns) and every macro with its
orientation and pin edge (section Macros).

In each pair the west macro is placed R0, with its pins on its west edge, and
the east macro MY. In each bank the west stack is placed MY and the east stack
R0. No macro is turned by 90 degrees, because the process is FinFET. The two
disparity macros take column 1, next to the unpacker, and the four flow macros,
which share their write data and read mux, take columns 2 and 3 side by side.
Banks 0 and 2 take the write word of the even columns and banks 1 and 3 that of
the odd columns, so each write word reaches two banks on one side of the block.
The pairs of columns 2 and 3 both face the channel between them, the first
in its north half and the second in its south half, and they overlap by a few
um at mid-height (section Channels of the tables, second table).

A channel is set to 10 um. A delay macro has 267 signal pins on its 84 um edge.
In the worst case every one of them turns into the channel, which offers 64
vertical tracks per um on M3, M5 and M7. With half of them taken by the power
straps, vias and the channel's own cells, 267 / 32 = 8.3 um are needed, and the
rest leaves room for the hold buffers at the macro inputs. A bank street is
faced by two band macros at every height (2 x 210 pins over 33.6 um). Before
the stacks are moved onto the M5 tracks (below), a street is 16.72 um wide in
a column and 13.28 um under the sensor, and the final widths are those of
section Memory columns of the tables. The rows stop 1.0 um
short of each macro's sides and 0.54 um short of its top and bottom, which
keeps the pin access free. The platform's 10 um macro halo is not used. The
channel between columns 2 and 3 is made 2 um wider than the others. Two flow
macros face it, flow macro 1 in its north half and flow macro 2 in its south
half, and the write data and read mux that all four flow macros share sit in
it. At 10 um its M4 edges were the most crowded of the global route.

The band macros' pins are 24 nm squares on M4 at the macro edge, 24 nm from
the macro's own M4 supply rails. Where an M5 track crosses a pin, or the track
just outside the edge is taken by a strap, the router enters the pin with a via
inside the macro, and its M4 then meets the rails. The first route left 1,548
markers there. So each stack is moved away from its street, by whole M5
tracks, until the nearest M5 track lies 14 nm outside its pin edge and clear
of the straps, and an M5 routing blockage covers a strip from 30 to 300 nm
inside each pin edge. The resulting pin edges are listed with the macros in
the tables (section Macros, column pin edge).

Thermal sensor
--------------

The sensor's centre is placed at 40% of the die width from the west edge and
at half the die height, with its row rounded to the M4 pin grid, so its pins
on the north edge lie on tracks. A hard placement blockage covers the sensor
and 3 um around it, and the rows under that area are cut, so no cell, tap or
endcap is placed
within 3 um. The sensor's own M1 to M4 obstruction keeps signals on M5 and
above over it, and stands 144 nm off each pin, which the router needs to
enter the pins. Its pins face north, where the column above it is free of
macros for the thermal logic. The sensor's pins lie 1.152 um apart, a pitch
that the M5 straps do not share, so the floorplan script steps the straps'
offset by M5 tracks until every pin has a free track over it. The offset was
0.3 um at first, where one pin lay under a strap. The sensor's place, its
blockage and the offset of the layout (the first M5 strap) are given in the
tables, sections Thermal sensor and Wiring.

Pins
----

=====================================================  =====  =====  ========================================
ports                                                  edge   layer  region
=====================================================  =====  =====  ========================================
``s_axis_*`` (74)                                      west   M4     whole edge
``m_axis_*`` (73)                                      east   M4     whole edge
``clk``, ``rst_n``, ``sensor_clk``, ``sensor_rst_n``,  south  M5     the 10 um west of the sensor's blockage
``safety_*`` (16)
``scan_*``, ``test_mode`` (18)                         north  M5     the width of the sensor's blockage
=====================================================  =====  =====  ========================================

The south group lies under the channel west of the sensor and the north group
above the sensor's column, where no memory lies between a pin and its logic.
The pins are placed once on the floorplan and again after the first global
placement, when the placer knows where their logic is. The span of each edge
and the place of every pin are given in the tables (section Signal pins), and
the supply pins in section Supply pins.

Power grid
----------

=====  ========  ==============  ========  ==================================
layer  width um  spacing um      pitch um  use
=====  ========  ==============  ========  ==================================
M1     0.018     -               row       followpins
M2     0.018     -               row       followpins
M5     0.12      0.072           2.7       straps, also over the macros, offset
                                                 0.588 um (see Thermal sensor)
M6     0.288     0.096           5.4       straps
M7     0.544     0.128           10.8      straps
M8     1.6       1.0             21.6      straps, block supply pins
M9     1.6       1.0             21.6      straps, block supply pins
=====  ========  ==============  ========  ==================================

The spacing is the gap between the VDD and the VSS strap of a pair. The
memories and the sensor have horizontal M4 rails. Upright, these cross the M5
straps, which are joined to them with V4 vias: a delay macro is crossed by six
or seven strap pairs, a band macro by three and the sensor by nine. V6 and V7 cuts are
placed at a pitch of 0.08 um and V8 cuts at 0.114 um, because the default via
arrays break the 45 nm and 57 nm cut spacing of the design rules. The M8 and
M9 straps keep 1.0 um apart, as the rule for wide M8 and M9 asks.

The M5 and M7 pitches come from an estimate of static drop at placement
(``flow/ir_estimate.tcl``). It feeds each supply over its top straps, prices
the macros at the power of the limits (39.4 mW in all) and toggles every input
at a fifth of the clock rate at the slow corner, which gives about 107 mW. It
is not the sign-off figure, which takes the workload's activity.

==========================  =========  =========  ==================
M5 and M7 pitch             VDD drop   VSS drop   drop at the sensor
==========================  =========  =========  ==================
5.4 and 21.6 um             3.64%      3.71%      0.71%
2.7 and 21.6 um             2.27%      2.36%      0.76%
2.7 and 10.8 um             1.55%      1.50%      0.27%
==========================  =========  =========  ==================

The limit is 3% on each supply and 1% at the sensor's pins. The finer grid
takes a few percent more of the M5 and M7 tracks, but the placement and its
timing are the same for all three, and the global route is no more crowded.

Scan
----

After the floorplan, every flop is replaced by the scan flop of the same
function and drive (``DFFHQNx1`` by ``SDFHx1`` and so on), except the flops of
the two reset synchronisers, which ``test_mode`` bypasses. These are found by
their structure: the flops with an asynchronous clear and the two flops behind
each of them. The kit's scan flops have only an inverted output, so the data
inverts at every stage of a chain. After the first global placement the flops
are stitched by location:

=======  ==============  =================================================
chain    clock           flops
=======  ==============  =================================================
0 to 6   ``clk``         seven stripes of equal count, west to east
7        ``sensor_clk``  every flop of the sensor domain
=======  ==============  =================================================

Each chain runs down the west half of its stripe and back up the east half, so
both ends lie near the north edge. No chain ends on a synchroniser's first
stage, a flop whose data comes from a register on the other clock. The RTL
drives ``scan_out`` through a buffer from a constant, and that buffer is
reconnected to the last flop.

After the clock tree is built, each chain is walked again by clock leaf
(``flow/scan_reorder.tcl``). It keeps its flops, its first flop and its last
one. From each flop the nearest flop on the same leaf net comes next, and only
when that leaf is used up does the chain move to the nearest flop on another
leaf. A hop on one leaf sees no skew, and a hop between leaves sees the
difference in their latencies, which is where hold repair had put most of its
buffers. The walk cuts hops between leaves from 550 to 900 a chain to 80 to
130.

``scan_en`` reaches every scan flop and clock gate through a buffer tree,
built at stitching, whose leaves drive at most 24 loads, found by halving the
loads across their longer side, with at most 12 loads per buffer above them.
Both modes hold ``scan_en`` constant, so the flow reads the constraints with
the case analysis taken off it. The port has no input delay, so its paths stay
untimed, but repair sees the tree's slew, capacitance and fanout and sizes and
buffers it, and it rebuilds the stitched tree to about 225 cells.

The chains of the final netlist, with their flops, shift cycles, inverters and
polarity, and the ``scan_en`` tree that the layout ends with, are given in the
tables (section Scan chains).

A chain's length is its number of flops, because each flop holds one bit and
nothing else on the chain does. Repair puts inverters (``INV`` and
``CKINVDC``) on some hops between flops, which change the polarity at
``scan_out`` but hold no bit, and the chains contain no lockup latch. The clock
gates take ``scan_en`` on their test enable and are not on a chain. The scan
shift check (``make scan-shift``) shifts each chain for twice the longest
chain's shift cycles plus 64 and compares every bit that reaches
``scan_out`` in that time, so it compares more bits than a chain holds. The
1,337 or 1,338 bits per ``clk`` chain in the record of sign-off run 6 are such
compared bits, and the ``clk`` chains of that layout hold 1,272 or 1,273
flops.

Clock trees
-----------

``clk`` and ``sensor_clk`` each get a buffer tree from their south-edge pin,
built by ``flow/cts.tcl`` with LVT BUFx4, BUFx8 and BUFx12f buffers and a
BUFx12f root. The clock gates of the contexts, the descriptor entries and the
back-end pipeline stages are sinks of the ``clk`` tree, and each gated branch
gets a tree of its own below its gate. The 38 SRAM clock pins are sinks of the
``clk`` tree like the flops. Clock wires are estimated on M5, where the trunk
is routed, in place of the platform's value, and are routed on M4 to M7. After
the tree the constraints are read again with the tree built, so that the port
budgets count from the mean clock arrival, and setup and then hold are
repaired at the slow and the fast corner. The SRAM inputs keep 15 ps of hold
margin, by a hold uncertainty of 25 ps on their clock pins, because the SRAMs
have a typical view only. Elsewhere hold repair mends only the ends that fail,
with the HB delay cells, which are free for hold repair alone. The report
``reports/cts_hold_classes.rpt`` gives the hold slack before repair by class.

The figures of the trees (insertion delay, skew) and the count of hold
buffers in each stage are given in the run records of the last sign-off run.

Routing
-------

``flow/route.tcl`` routes globally with a 25% reduction of every layer's
capacity, repairs setup and hold again on the global routes, and routes in
detail on M2 to M7, entering the cells' pins on M1.

``flow/eco.tcl`` then extracts the routed wires with the kit's rules and counts
the setup, hold, slew, capacitance and fanout misses under the sign-off's
constraints. It repairs what it finds with sized cells and buffers, routes the
changes and counts again after reading the constraints anew, since the port
budgets follow the mean clock arrival, for at most three rounds. It aims at
3 ps of hold, since sign-off read hold up to 1.5 ps below the stage's own
figure. With nothing to repair it changes nothing. Either way it fills the
rows with decap and filler cells of all three threshold flavours, since the
clock gate cells are RVT. ``flow/finish.tcl`` saves the final database and
DEF, and ``flow/stream_gds.py`` merges the kit's cell layouts into the GDS in
KLayout. The SRAMs and the sensor have no layout and stay empty cells, which
sign-off treats as black boxes.

ECO band_write_delay
--------------------

Release 1.1 is the release 1.0 layout changed by an ECO, which adds one register
stage on the band's input (see the specification, section Band hand-off).
``eco/band_write_delay/eco.tcl`` starts from the routed, filled and signed-off
1.0 database, ``build/sfc/final.odb``, and writes ``build/sfc_band_write_delay``.
It finds every object by query, in this order:

- It reads the stage registers' names from the netlist that synthesis makes of
  the patched RTL, and pairs each with the input register whose name it
  follows (``u_band.stage_col[3]`` with ``u_band.input_col[3]``). Synthesis
  keeps 31 of the stage's 33 bits, because bits 5 and 4 of the band row feed
  only the RTL's hand-off assertion, as they do in the input register.
- It takes out the fill, so that the new cells find free sites beside the
  input registers.
- Each stage is an ``SDFHx1`` scan flop of its input register's master, placed
  at that register. The scan flops give only QN, so an ``INVx1`` between the
  input register's QN and the stage's D keeps the stored polarity. Every load
  of that QN moves to the stage's QN, which carries the same polarity one edge
  later. The valid stage takes a ``NOR2x1`` of the input register's QN and the
  core reset in place of the inverter, which gives both the polarity and the
  synchronous reset. The core reset is found as the output of the gate that
  the synchroniser's kept ``bypass`` net feeds, and the NOR2 takes the
  buffered copy of it that is driven nearest to the valid register.
- Each stage is clocked from the clock tree leaf of its input register.
- Each stage joins the scan chain of its input register, right behind it, so
  that the chain's hop to the next flop now leaves from the stage. Where that
  chain would then break the balance target of the floorplan check, the stage
  joins the nearest flop of a ``clk`` chain that has room, whose hop can be
  moved apart from its functional loads.
- The new scan enable pins are grouped by the leaf driver of their input
  registers, and each group, of at most 24 pins, gets a copy of that driver on
  the same branch, so that the polarity is kept and no existing leaf takes
  more loads.
- The 1.0 cells are locked while the new cells are legalised, so that only the
  new cells move, and the nets whose pins changed have their wires removed and
  are routed again in an incremental global route and a detailed route, which
  keeps the other wires.
- The routed repair and the fill then run as in the 1.0 flow's ECO stage.

The stage registers, the new cells and the new nets beside the band's input
registers are drawn in ``doc/eco_band.png``, and the whole block with them in
``doc/eco_block.png`` (``make eco-pictures``). The ECO's layout runs are recorded in *ECO
band_write_delay: layout runs e1 and e2*.

ECO chain7_head
---------------

Release 1.4 moves chain 7's falling-edge flop, ``u_thermal.sensor_start``, from
the tail of the chain to its head, on the routed databases of release 1.1
(``build/sfc_band_write_delay``, which release 1.2 shares) and of the 1.2 GHz
grade (``build/sfc_1200``). The change is metal only. No cell is added,
removed, resized or moved, and the fill stays, so the base layers are those of
the release. ``eco/chain7_head/eco.tcl`` writes ``build/sfc_chain7_head`` and
``build/sfc_1200_chain7_head`` (``make chain7-layout chain7-grade-layout``)
and finds every object by query:

- It traces chain 7 from ``scan_out[7]`` back to ``scan_in[7]`` through the
  buffers and inverters of each hop, and takes the falling-edge flops (masters
  ``SDFL*``) out of the order.
- The new head takes the output of the ``scan_in[7]`` input buffer. The path
  to ``scan_out[7]`` is entered at its first cell that serves scan alone. In
  both releases the sensor's ``start`` net feeds the sensor and a scan
  inverter, so the inverter's input moves to the new last flop and the
  sensor keeps its driver.
- A synchroniser's first stage must not end a chain. In release 1.1 the flop
  before ``sensor_start`` was ``u_thermal.u_code_ack_sync.meta``, so the ECO
  moves it behind ``sensor_start``, and chain 7 runs ``sensor_start``, the
  synchroniser stage, the old head and on to ``u_thermal.code_hold[7]``.
  That takes four hops there, and three in the grade, whose last rising-edge
  flop is ``u_thermal.elapsed[12]``.
- Only the SI pins and the scan-out entry whose source changes are moved. The
  ECO records each hop and each cell that served only a cut hop in
  ``reports/chain7_head_hops.txt``. No such cell was left in either release.
- The nets whose pins changed (5 in release 1.1, 4 in the grade) have their
  wires removed and are routed again in an incremental global route and a
  detailed route, which keep every other wire. The ECO stops if the cells of
  the layout changed.

The new hops are shift paths at 10 ns. ``sensor_start`` launches on the
falling edge into the next rising edge, half a shift period, and
``scan_in[7]`` is captured on the falling edge against the 3.0 ns input budget
of shift. Their slacks are given in *ECO chain7_head: layout runs h1 and h2*.

New layouts put the falling-edge flops at the head of their chain
(``flow/scan_stitch.tcl``, setting ``SCAN_FALLING_EDGE``, default ``head``).
The layout stages of releases 1.0 and 1.3 pass ``SCAN_FALLING_EDGE=tail``
(``RELEASED_STITCH`` in the Makefile), the stitch order of their release, so
that ``make`` still rebuilds their databases to the DEF and GDS checksums of
their release notes, and release 1.1 starts from the rebuilt 1.0 database.

Speed grade 1.2 GHz
-------------------

The grade of release 1.3 is laid out anew from the sources of release 1.1,
synthesized with ``clk`` at 833 ps, on the floorplan script of this document.
``make grade-layout`` builds it in ``build/sfc_1200`` with three settings that
the 1.0 GHz flow leaves unset:

===============  ==============================  ==========================================
setting          value                           effect
===============  ==============================  ==========================================
``CORE_PERIOD``  833                             the constraints' core period in ps
``CORE_HEIGHT``  160.92                          the core of release 1.1, in place of one sized
                                                 from the grade's netlist, so the die is
                                                 231.336 x 165.240 um again
``PIN_DEF``      the final DEF of release 1.1    every signal pin copied with its layer, shape
                                                 and place, in place of the pin placer
===============  ==============================  ==========================================

The macros, the sensor and the supply straps follow from the core and stand
where they stand in release 1.1, so no macro moved. The grade's block LEF is
the same file as that of release 1.1 (``make grade-lef-check``).

Synthesis times the ports from the registers' clock edge for the grade. The
budgets count from the mean clock arrival once the tree is built, and timed
from the clock's source before it they put ``s_axis_tready`` 228 ps short of
833 ps, so that synthesis built the whole clock for area and left 27-bit
ripple-carry adders in the triangulation. Timed from the registers, the
netlist met the estimate with 4 ps to spare, at 37,066 cells against 35,335.
The placement, the tree, the routing and the routed repair are those of the
1.0 GHz block. Every scan chain ends on its falling-edge flops, which in this
design is ``u_thermal.sensor_start`` on chain 7.

=====================  =================  ==================
figure                 release 1.1        1.2 GHz grade
=====================  =================  ==================
``clk``                1.0 ns             0.833 ns
setup at SS            +26.2 ps           +15.6 ps
hold at FF             +1.35 ps           +2.2 ps
synthesized cells      35,395             37,066
placed cells           40,693             43,129
SLVT share             1.7%               11.9%
utilisation            55.7%              56.3%
=====================  =================  ==================

The figures are those of the grade's sign-off with ``--record`` (see *Grade
runs: closure of the 1.2 GHz grade*, which also records the worst paths of
each run). The worst paths at SS run from one multiplier stage to the next in
the reciprocal and triangulation pipelines. SLVT on their cones and useful
skew were not needed.

Self-test derivative
--------------------

Release 2.0, the 1.0 GHz block with the memory self-test, is laid out anew
from the derivative's sources on the floorplan script of this document, as a
drop-in for release 1.4. ``make mbist-layout`` builds it in
``build/sfc_mbist`` with three settings that the 1.0 GHz flow leaves unset
(``derivative/sfc_mbist/layout.mk``):

=================  ==============================  ==========================================
setting            value                           effect
=================  ==============================  ==========================================
``CORE_HEIGHT``    160.92                          the core of release 1.1, in place of one sized
                                                   from the derivative's netlist, so the die is
                                                   231.336 x 165.240 um again
``PIN_DEF``        the final DEF of release 1.4    every signal pin copied with its layer, shape
                                                   and place, in place of the pin placer
``SPARE_PITCH``    20                              a spare group at every free point of a 20 um
                                                   grid (``flow/spares.tcl``)
=================  ==============================  ==========================================

The macros, the sensor with its blockage and the supply straps follow from
the core, so they stand where release 1.1 has them, and the memory columns,
channels and bank streets are those described above. The signal pins are
copied from release 1.4, which changed only metal, so they are also those of
release 1.1. Everything else is placed anew from the derivative's netlist: the standard cells, the scan
chains, the ``scan_en`` tree and the clock tree. Chain 7 starts on its
falling-edge flop, as in release 1.4, because the derivative's stitch keeps
the default ``SCAN_FALLING_EDGE=head``.

The self-test's logic and the spare cells raise the utilisation from 55.75%
in release 1.1 to 56.3% in run d3, the layout of release 2.0, within the floorplan
check's 2 points around 56%, so the outline of release 1.1 holds them. In runs d2 and d3 the sections
Macros, Thermal sensor, Memory columns, Logic between blocks, Channels, Signal
pins, Supply pins and Wiring of the floorplan tables came out line for line as
those of release 1.4. The layout of run d3 is drawn in
``doc/layout_mbist.png``.

Spare groups
~~~~~~~~~~~~

The spare groups hold unused cells that a later metal-only ECO can wire into
the design. Each group holds a NAND2xp5, a NOR2xp33, two INVx1, a BUFx2, an
AOI21xp5 and an SDFHx1, all LVT like most of the block's logic, and a TIELOx1.
The gates have small drives. Between them they give an inversion, a buffer,
the two-input NAND and NOR and an AND-OR-invert, in which most small logic
fixes can be written. The flop gives a register stage such as the
one that ECO band_write_delay added. It is an SDFHx1, the scan flop that the
scan swap makes of a ``DFFHQNx1`` (section Scan), so that a spare flop behaves
like the block's own and can later be stitched into a chain.

The plan sizes one group for every 400 um2 of standard-cell area, hence the
pitch of 20 um. The grid's first point lies half a pitch inside the core's
south-west corner, which gives 11 columns and 8 rows, and a point within 3 um
of a macro or the sensor is dropped. Run d3 places 49 groups, fewer than the
plan's 58, because the points over the macros and their margins take more
than the macros' area. A group's cells are placed at its point and legalised
with the rest of the cells.

Every data input of the gates is tied low by the group's TIELOx1, so that no
input floats and every spare output is static. Repair at placement found the
tie net of 13 pins too large and gave the flop's D, SE and SI each a TIELOx1
of its own, because the flop is the one cell of the group that repair may
change. A group therefore has 11 cells in the final layout, 539 cells in all
in run d3.

The flop's clock pin joins ``clk``, so that the clock tree reaches it like any
other register (``clkbuf_leaf_65_clk`` drives ``spare_0_0_flop`` in run d3).
In run d1 the clock pin was left open, and sign-off run 18 failed it as an
undriven pin and the flop as a register clocked in no mode. A clock pin tied
low would still leave a register without a clock, which the sign-off cannot
excuse. On ``clk`` the spare flop also serves an ECO at once for a register of
the ``clk`` domain.

The gates are ``dont_touch``, so that repair neither resizes nor removes
them. The flop is not, because the clock tree builder stops on a flop that it
may not touch.

Each cell is named ``spare_ROW_COL_KIND``, where ROW counts the grid rows
from 0 in the south, COL the grid columns from 0 in the west, and KIND is
``nand``, ``nor``, ``inv_a``, ``inv_b``, ``buf``, ``aoi``, ``flop`` or
``tie``. A tie cell that repair added keeps the flop's name with a number
after it (``spare_0_0_flop_5336``). An ECO finds the group nearest its logic
by querying these names and their places, as the ECOs of releases 1.1 and 1.4
find their objects. Most groups stand in
the channels and in the strips along the west and east edges. The others
stand in the bank streets, in the rows between the blocks of columns 1, 2 and
3 and in the sensor's column above the sensor. The floorplan tables, section
Spare cells, give each kind with its connections and the groups of each
region by name.

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells are added after the chains are stitched, so the spare flops
are on no chain, and their enable pins are tied rather than on the
``scan_en`` tree. The floorplan check counts them apart from the scan flops
(every scan flop on a chain, and the spare flops on none), and so does the
derivative's copy of the scan tracer, which leaves out the cells named
``spare_``. In run d3 the seven ``clk`` chains hold 1,294 or 1,295 flops and
chain 7 holds 62, 9,126 scan flops in all against the 9,000 of release 1.4
(floorplan tables, section Scan chains). An ECO that uses a spare flop for a
register on a chain must stitch it in itself, as ECO band_write_delay did with
its stage registers, and new scan patterns must then be generated.

Worst paths
~~~~~~~~~~~

The worst paths of the layout of release 2.0 (run d3), from
``make mbist-paths`` (``scripts/selftest_paths.tcl``, with the router's own
parasitics) and from sign-off run 20 at SS:

===================  ==============================================  ============================================
stage                the block's worst path                          the self-test's worst path
===================  ==============================================  ============================================
placed               +43.6 ps, ``u_triangulate.d11_tag[3]`` to       +96.6 ps, ``u_mbist.selftest_expect_odd`` to
                     ``d12_nx_t1[18]``                               ``u_mbist.fail_address[0]``
final                +59.7 ps, ``u_triangulate.d13_x_t_high[0]`` to  +162.9 ps, ``u_mbist.selftest_expect_even``
                     ``d14_x_t[34]``                                 to ``u_mbist.fail_address[0]``
sign-off run 20, SS  +42.2 ps, ``u_triangulate.d13_x_t_high[0]`` to  not reported by the sign-off
                     ``d14_x_t[34]``
===================  ==============================================  ============================================

No self-test cell lies on the block's worst paths, which run stage to stage
in the triangulation's multipliers, as in release 1.1. The self-test's own
worst path is the compare into the capture of the first failure's address.
The band's write guard (``write_blocked``), from the gather's read registers
and the band's write registers to the band macros' write enables, has
+329.5 ps on the final layout. Worst hold in sign-off run 20 is +1.93 ps at
FF. The runs are recorded in *Self-test derivative: layout runs d1 to d3,
sign-off runs 18 to 20*.

Over-temperature alarm ECO
--------------------------

Release 2.1 is the layout of release 2.0 with the metal-only ECO
``overtemp_release``, which holds the over-temperature alarm (specification,
section Over-temperature alarm (release 2.1)). ``make otr-layout`` copies
release 2.0's final database into ``build/sfc_mbist_overtemp_release`` and runs
``eco/overtemp_release/eco.tcl`` on the copy, then the finish stage. The stage
adds, removes, resizes and moves no cell, and fill stays, so the base layers
and the clock tree are those of release 2.0.

.. image:: eco_overtemp_release.png
   :width: 100%

The picture shows the 21 spare cells that the ECO wired (highlighted), their
new wires, and the two cells whose pins moved onto the new logic: the alarm
register ``u_thermal.stage_overtemp`` and the last gate of the read data
register ``u_unpack.resp_data[8]``, east of the sensor on the right.

The patch is written in the stage as a netlist of 17 gates and three flops,
the next state of ``stage_overtemp``, ``overtemp_count`` and ``code_mark`` in
the RTL. Its gates use no more NAND2, NOR2 and AOI21 than a group holds of
each, and two inverters a group, so that three groups can hold the alarm
logic. The stage takes the three spare flops nearest the alarm register and
places each gate on the spare cell nearest the cells that it connects, in two
passes. An AOI21 can serve as a NOR2 or a NAND2, at a cost that keeps it for
gates that need it. The version bit of BLOCK_INFO (0x03) takes an AOI21 and an
inverter from group 4_5, the group nearest the read data register of bit 8,
since no net of the netlist carries a global read of index 3 and one gate
could not set the bit.

=======================  ==========  =======  ============================================
use                      groups      cells    note
=======================  ==========  =======  ============================================
``code_mark``            4_2         1 flop   D on the load select of ``received_code``
``overtemp_count[0:1]``  4_3, 3_3    2 flops
alarm and count logic    4_2, 4_3,   15
                         3_3, 5_3
version bit              4_5         2        AOI21 and inverter into ``resp_data[8]``
chain inverter           4_2         1        keeps chain 1's polarity
=======================  ==========  =======  ============================================

The flops are stitched into the ``clk`` chain hop that adds the least wire
within 40 um of the alarm register, from ``u_unpack.g_context[6].cx[14]`` to
``u_unpack.g_context[6].cx[6]`` on chain 1. The hop runs through the chain
inverter into ``code_mark``, then ``overtemp_count[0]`` and
``overtemp_count[1]``, and on to ``cx[6]``. With four inversions added, chain 1
keeps its polarity, and it holds 1,298 flops against 1,294 to 1,295 for the
other ``clk`` chains (0.3%). The inverter stands on the hop into the first
spare flop because the spare flops hang on later clock leaves: without it
that hop missed hold by 1.0 ps at FF in the stage's first trial. Each spare
flop's SE joins the ``scan_en`` net of ``cx[6]``. The flops' D, SE and SI left
their own tie cells, which stay in place with no load.

The stage routes the 44 nets whose pins changed (21 of them new) with
incremental global routing and detailed routing, and the router routed 5
more nets again beside them, 49 in all (``scripts/rerouted_nets.py`` on the
final DEFs of releases 2.0 and 2.1). The stage's record,
``reports/overtemp_release.txt`` in the build folder, lists each spare cell
used with its group and mean distance to the cells that it connects, every
pin moved with its old and new net, the nets made, the tie nets left without
loads, the nets routed again and the 44 groups still unused. The floorplan
tables give the unused groups by region, and every cell in use with its
inputs and loads (section Spare cells).

The worst slack at the endpoints that the ECO changed, from sign-off run 22
(``make otr-paths``):

=======  ======================================  ======================================
corner   setup                                   hold
=======  ======================================  ======================================
SS       +179.0 ps, ``resp_data[8]``, from       +26.2 ps, ``cx[6]`` SI, from
         ``port_dest[0]``                        ``overtemp_count[1]`` (spare_3_3_flop)
TT       +418.8 ps, the same path                +13.1 ps, ``code_mark`` SI, from ``cx[14]``
FF       +546.0 ps, the same path                +5.3 ps, ``code_mark`` SI, from ``cx[14]``
=======  ======================================  ======================================

The figures are the same in ``func`` and ``capture``, and setup is 9 ns
larger in ``shift``. The block's worst paths are those of release 2.0, +42.2 ps
setup at SS and +1.93 ps hold at FF, on no cell of the ECO.

Release 3.0 in the smaller outline
----------------------------------

Release 3.0 (``sfc_compact``, ``make compact-layout``) lays out the sources of
release 2.1, synthesized anew, in a slot of the same 1.4:1 shape with a die of
at most 34,700 um2. Its tables are *Harzburgite-SFC floorplan tables, release
3.0*, written from its final layout like those of release 2.1.

Die and core
~~~~~~~~~~~~

The floorplan script sizes the core as above, with the derivative's own
target of 64%, which gives a die over the slot. It then lowers the core by row
pairs until the die fits, and ends at a core of 215.676 x 152.820 um in a die
of 219.996 x 157.140 um (34,570 um2). The final layout fills the core to
64.3%, with 7,833 um2 of cells and taps and 13,353 um2 of macros (layout run
c5). Release 3.0 is synthesized without the full adder ``FAx1``, whose ``SN``
output is timed from its own ``CON`` output. The timing model of run c3 was
5.4 ps optimistic at ``s_axis_tdata[63]``, whose worst path runs through that
arc, most likely because the model writer leaves it out. Without the cell the
netlist has 42,141 cells and 6,412 um2, against 36,370 cells and 5,732 um2,
and the target follows the measured area.

The columns of release 2.1 stack a delay pair (84 um) on a bank of two stacks
(67.2 um). That is 151.2 um, which leaves 1.6 um of a 152.82 um core for the
rows between them, so the macros are arranged anew.

Arrangement
~~~~~~~~~~~

Each of three memory columns holds a delay pair at one end and a bank row at
the other. A bank row is four band macros side by side. The inner two face a
street, and the outer two stand back to back with them and face the channels.
Neighbouring columns hold their delay pairs at opposite ends, so that east of
the sensor each channel is faced by one delay edge and one band edge at any
height. The sensor's column holds no delay pair and no bank row. Bank 2 is
split around it, two macros facing a street above the sensor's margin and two
below it, and its read word crosses the sensor on M5 and above.

==============  ===================================  ======================================
column          south                                north
==============  ===================================  ======================================
1               disparity pair                       bank 0 (row)
sensor          bank 2, macros 2 and 3               bank 2, macros 0 and 1
2               bank 1 (row)                         flow macros 0 and 1
3               flow macros 2 and 3                  bank 3 (row)
==============  ===================================  ======================================

The data flow is kept from release 2.1. The disparity pair stands next to the
unpacker in the west strip, the four flow macros east of the sensor, and
banks 0 and 2 take the even columns' write word and banks 1 and 3 the odd
ones', so each word stays on one side of the block.

Widths
~~~~~~

Every width is counted from pin edges, at 32 vertical tracks per um as in
section Memory columns. A band macro has 210 signal pins on its 33.6 um edge
and a delay macro 267 on its 84 um edge.

===============================  ======================  =========
room beside                      derivation              width um
===============================  ======================  =========
one band edge                    210 / 32                6.6
one delay edge                   267 / 32                8.3
a street (two band edges)        2 x 210 / 32            13.1
hold buffers, in every channel   kept from release 2.1   1.7
===============================  ======================  =========

So a channel needs 8.3 um beside a band edge, 10.0 um beside a delay edge and
16.6 um between a band and a delay edge, and a bank row is 4 x 8.36 um of
macros and a street, 46.6 um. The two macros of a back-to-back pair can't
abut, because their pin edges take tracks of different phase, and a gap under
the 18 nm spacing of M1 to M3 breaks the rules between their obstructions. They
stand at least 36 nm apart (layout run c1 left 18 markers in gaps of 4 nm).
The script builds the east from the core's east edge and the west from the
sensor's column, puts every band pin edge on the M5 tracks as in section
Memory columns, and stops when a gap is short of its need. The width sums of
the layout, west to east, are these (gap, then block, in um):

======================  =====================================================================
heights                 west to east
======================  =====================================================================
north, 121.3 - 155.0    15.05, bank 0 46.68, 8.34, bank 2 pair 30.28, 10.29, flow pair 0-1
                        33.44, 16.60, bank 3 46.68, 8.32
sensor, 66.6 - 90.6     21.67, disparity pair 33.44, 18.72, sensor 24.00, 12.82, flow pair
                        0-1 33.44, 28.15, flow pair 2-3 33.44, 10.00
south, 2.2 - 35.8       21.67, disparity pair 33.44, 14.96, bank 2 pair 30.28, 8.58, bank 1
                        46.68, 16.62, flow pair 2-3 33.44, 10.00
======================  =====================================================================

Each sum is the core's width, 215.676 um. East of the sensor's column at the
north heights the blocks need 10.0 + 33.44 + 16.6 + 46.6 + 8.3 = 114.9 um,
and the core leaves 115.32 um. Beside the sensor, a channel is counted from the
sensor's side, since its 3 um margin takes no cells but every routing layer,
and 9.9 um outside the margin remain for cells beside flow pair 0-1. The
heights between the blocks (35.8 to 66.6 um and 90.6 to 121.3 um) are rows of
logic 34 um high in every column.

Pin access and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route can't see the band macros' pin access, so the floorplan is
checked against the flow's pin-access rules before placement starts
(``scripts/check_pin_access.tcl``, run by the place stage's rule). For every
band pin edge the nearest M5 track outside it must lie 14 nm away and clear
of the straps, no M5 track may cross the pins, and the M5 blockage strip must
lie inside the edge. Every sensor pin must have a free M5 track over it. All
16 band pin edges and 13 sensor pins pass. A copy of the floorplan with one
band macro moved east by one track must fail, and does (``make
compact-pin-access``).

The trial floorplans went through global placement, global route and detailed
route before the outline was accepted (``runs/compact.rst``). After the
incremental global route of run c4, 9 gcells are over the reduced capacity by
one track each, none over the real one: 5 at the pin edges of bank 1's macro 3
and of flow macros 1 and 2, 3 over those macros' upper layers and 1 in the die
margin (``scripts/overflow_per_channel.py``). The first detailed routes of runs
c2 to c5 end with no marker, so none lies at any macro pin edge
(``make markers-per-edge``).

Pins, grid, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep the sides and regions of section Pins. Their order along each
side follows the new placement and is listed in the tables of release 3.0,
section Signal pins. The grid keeps its structure, with the M5 offset at
0.3 um, where every sensor pin has a free track and every band pin edge is
clear of the straps. The M7 straps stand at 5.4 um in place of 10.8 um. With
10.8 um, self-test step 4 dropped 3.31% on VDD and 3.38% on VSS in run c2,
because the four macros that the step runs at 5.6 mW each stand in the bank
rows, where more band macros share each M7 strap than in release 2.1. The
spare groups follow the rule of release 2.0 over the smaller standard-cell
area, 37 groups of 11 cells. The seven ``clk`` chains hold 1,295 or 1,296
flops, and chain 7 starts on its falling-edge flop, on ``sensor_clk``.

Release 3.1 at 1.2 GHz
----------------------

Release 3.1 (``sfc_compact_1200``, ``make compact-grade-layout``) is release
3.0 synthesized and laid out again with ``clk`` at 833 ps. Its tables are
*Harzburgite-SFC floorplan tables, release 3.1*. The floorplan script takes
release 3.0's core height (``CORE_HEIGHT``), so the die, the core and every
macro and sensor place are 3.0's, and the signal pins are copied from 3.0's
final DEF (``PIN_DEF``). The pin-access check passes on the floorplan and the
final layout as for release 3.0.

Utilisation
~~~~~~~~~~~

The first synthesis at 833 ps has 6,508 um2 of cells, against 6,412 um2 at
1.0 ns. By the sizing rule of section Die and core, the finished block holds
1.24 x 6,508 + 13,353 = 21,423 um2 in the 32,960 um2 core, so the target is
65%. The final layout fills the core to 64.6% (layout run k2). The grade
needed no more repair than release 3.0 had, so the 6% growth of release 1.3
did not appear.

Power grid
~~~~~~~~~~

At 1.2 GHz every macro draws 1.2 times its current, and self-test step 4
drops 3.11% on VSS on the first layout (run k1), over the limit. Its worst
node is macro 3 of bank 3 in the north-east corner. It stands 6.6 um east of
the last VSS strap on M9 and north of the last VSS strap on M8, so its
current climbs to M8 through the M7 straps above it.

Two M7 pairs are added over that macro, midway between the regular straps
(``M7_EXTRA_INSTANCES``, at x = 201.26 and 206.66 um). They run the core's
height, as every grid strap does, over the macro, the standard-cell rows
between bank 3 and the flow macros, and flow macro 3. The M5 straps and their
offsets, which set the band pin access, and the M8 and M9 straps are those of
release 3.0, so the supply pins are unchanged. Candidates that would have
moved the whole grid or the supply pins are in ``runs/compact_grade.rst``.

=========  ===============  ===============
step       k1, VDD / VSS    k2, VDD / VSS
=========  ===============  ===============
workload   2.12 / 2.35%     2.12 / 2.15%
1          2.64 / 2.60%     2.62 / 2.60%
2          2.48 / 2.49%     2.44 / 2.49%
3          2.51 / 2.49%     2.44 / 2.49%
4          2.76 / 3.11%     2.76 / 2.81%
5 to 10    1.67 / 1.95%     1.67 / 1.73%
=========  ===============  ===============

With the pairs, macro 3 of bank 3 drops 2.70% in step 4, and the block's
worst node is macro 3 of bank 0 at 2.81%, which the added straps don't reach.
At the sensor every step stays at 0.24% or below.

The added straps don't touch the routing channels. The east channel beside
bank 3 is 8.32 um against its need of 8.3 um, and it has no gcell over the
global route's capacity before or after. The gcells over the reduced capacity
all lie at the pin edges of bank 1 and the delay macros, over bank 1's macro
3 and flow macro 1, and in the die margin: 22 after the global route of k1
(routed again at 4 threads) and 15 of k2, 8 and 9 after the incremental
route.

Timing
~~~~~~

Synthesis at the grade's period, with the full adder barred and the ports
timed from the registers' clock edge, and the flow's own placement, tree and
routed repair met the period. SLVT on the critical cones and useful skew were
not applied. The run of each step:

==============  =========  ======  ======  ==============  ===============
run             placement  tree    route   ECO stage       sign-off
==============  =========  ======  ======  ==============  ===============
k1 (trial)      +34.9      +21.2   +9.1    +11.5 / +6.06   +18.8 / +5.5
k2 (release)    +34.9      +21.8   +9.9    +11.98 / +6.06  +18.6 / +5.0
==============  =========  ======  ======  ==============  ===============

Figures are setup at SS, and hold at FF after the slash, in ps. The worst
paths run from one multiplier stage to the next in the triangulation.

Release 3.2
-----------

Release 3.2 (``make output-reset-layout``) is release 3.1's sources with the
output stage's reset and the band checks mended, laid out with release 3.1's
floorplan, grid and stage settings. Its tables are *Harzburgite-SFC floorplan
tables, release 3.2*. Its shift mode bounds ``scan_en`` by one core period
(``SCAN_EN_TIMED``), and the flow reads the same bound, so that repair builds
the ``scan_en`` tree for it: 484 buffers and inverters in 14 levels, against
216 in release 3.1. Without that bound (run m1), the tree reached its farthest
enable in 1.26 ns. Layout run m2 fills
the core to 64.7%, and its setup at SS is +26.5 ps at the ECO stage and
+30.6 ps in the sign-off (``runs/output_reset.rst``).

Running the layout
------------------

Each stage is a script in ``flow/`` that the layout tool runs from the project
root, and ``make floorplan``, ``make place``, ``make cts``, ``make route``,
``make eco`` and ``make finish`` run them in turn. The scripts
take their settings from the environment.

============  =========================================  ================================
variable      meaning                                    default
============  =========================================  ================================
DESIGN        top module                                 ``sfc``
BUILD         folder of the stage databases              ``build/sfc``
NETLIST       synthesized netlist, floorplan only        ``build/sfc/synth.v``
SDC           constraints, one file or a list            ``constraints/func.sdc``
THREADS       thread count                               4
PLATFORM_DIR  ASAP7 platform                             ``$FLOW_HOME/platforms/asap7``
STAGE         layout that the picture and check read     ``placed``
PICTURE_DIR   folder of the pictures                     BUILD
============  =========================================  ================================

===================  ===========================  ==========================================
script               reads                        writes to BUILD
===================  ===========================  ==========================================
``floorplan.tcl``    the netlist                  ``floorplan.odb``, ``floorplan.def``
``place.tcl``        ``floorplan.odb``            ``global.*``, ``placed.*``, ``reports/``
``cts.tcl``          ``placed.odb``               ``cts.*``, ``reports/cts_*``
``route.tcl``        ``cts.odb``                  ``global_routed.*``, ``routed.*``
``eco.tcl``          ``routed.odb``               ``eco.*``, ``reports/eco_*.rpt``
``finish.tcl``       ``eco.odb``                  ``final.*``, ``final.gds``
``picture.tcl``      ``STAGE.def``                ``STAGE.png``, ``STAGE_routing.png``
``ir_estimate.tcl``  ``STAGE.odb``                ``reports/STAGE_ir_VDD.csv`` and ``_VSS``
===================  ===========================  ==========================================

``setup.tcl``, ``pdn.tcl``, ``scan_swap.tcl`` and ``scan_stitch.tcl`` are
sourced by the stages. ``picture.tcl`` runs in OpenROAD with
``QT_QPA_PLATFORM=offscreen`` and reads the DEF, because OpenROAD can't read
the layout tool's database. It draws two pictures 1,000 pixels wide: the cells,
macros and the sensor's blockage without wires, with the fill, decap and tap
cells left out so that rows without logic stay dark, and the signal and clock
wiring without the power grid. ``make pictures`` draws both for the final
layout into ``build/doc``.

The place stage spreads the cells once, places the pins, stitches the chains,
places again for timing with the clock gates in, gives each constant input its
own tie cell, repairs slew, capacitance and setup with ideal clocks, and
legalises. It stops when a supply pin is off its net or a supply grid is
broken. It writes the slow-corner timing, with the constraints' derates and
uncertainty, to ``reports/placed_timing.rpt`` and the global route congestion
to ``reports/placed_congestion.rpt``.

=======================  ====================
result at placement      after repair
=======================  ====================
worst setup slack        +47.0 ps
total negative slack     0
=======================  ====================

The worst paths lie inside the triangulation and reciprocal pipelines, from
one multiplier stage to the next, with no long wire. The paths from the input
stream pins have 100 ps to spare and those to the output stream pins 410 ps.
These figures are estimates with ideal clocks, before the clock tree.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a layout (``STAGE``, or a DEF named by
``CHECK_DEF``) and the flow's settings to the targets below. It prints a line
for every item and exits with 1 when any fails. The wiring items are skipped
until the layout is routed, and the chain items until the chains are
stitched.

=======================  ===================================================
item                     target
=======================  ===================================================
utilisation              the configuration's target (56%, 64% for release
                         3.0) within 2 points for the final layout, at
                         most 2 points over and 6 below it before it
die area                 within the configuration's ceiling (34,700 um2 for
                         release 3.0, none for the others)
aspect                   1.4:1 within 0.01
sensor                   centre at 40% of the width and 50% of the height,
                         within 0.1 um
sensor margin            no cell within 3 um, a hard blockage over it
over the sensor          no free track on M1 to M4 in its views, no signal
                         wire below M5
macros                   16 band and 6 delay macros, R0, MX, MY or R180,
                         inside the core, no overlap
pins                     on the edges of the pin table, on M7 or below
routing layers           settings and wires on M7 or below
supply                   every supply pin on VDD or VSS
scan                     every flop but the reset synchronisers swapped,
                         eight chains from ``scan_in[i]`` to ``scan_out[i]``
                         on their clocks, balanced within 1%, none ending
                         on a synchroniser's first stage, every enable on
                         the ``scan_en`` tree
=======================  ===================================================

``tests/cases/floorplan_bad.def`` is a small layout that breaks each rule that
the check reads from a layout. With ``CHECK_DEF=tests/cases/floorplan_bad.def``
the check must fail on every item but the settings, the sensor count and the
sensor's obstruction, which come from the flow and the views.

Floorplan tables
----------------

``scripts/floorplan_note.py`` reads the final DEF with the kit's and the
sensor's LEF views, and the final netlist, and writes *Harzburgite-SFC
floorplan tables*: the outline and utilisation, every macro with its place and
pin edge, the sensor, the memory columns, the logic between their blocks, the
channels and the macros that face them, every signal pin, the supply pins on M8
and M9, the wiring layers and the scan chains. ``make floorplan-note`` writes
the tables to ``build/doc/floorplan_tables.rst``, and
``make floorplan-note-check`` compares them with the copy in ``doc/`` and
fails on any difference, printing the first lines of it. The copy in ``doc/``
describes the layout of release 2.1 (``build/sfc_mbist_overtemp_release``),
and ``doc/floorplan_tables_3.0.rst``, titled *Harzburgite-SFC floorplan
tables, release 3.0*, that of release 3.0 (``BUILD=build/sfc_compact``). The project checks of ``make
signoff`` make that comparison on that layout, so a new layout fails them
until its tables are copied into ``doc/`` and committed with it. The views of
release 2.0 hold that release's tables, written from its own layout.
``make floorplan-note BUILD=build/sfc_chain7_head`` still writes the tables
of release 1.4, and ``BUILD=build/sfc`` those of the 1.0 layout.

When the layout holds spare groups (cells named ``spare_``), the tables add
section Spare cells, count the spare cells in section Die and core and count
the spare flops apart in section Scan chains. For the derivative the rule
first makes the derivative's sources and traces the chains with its copy of
the scan tracer.

The script stops with an error and writes nothing when the DEF or the netlist
is missing, a DEF section ends early, a component is not placed, a master is
in no LEF, a signal pin is off the die edge, a chain cannot be traced from
``scan_out`` back to ``scan_in``, a spare cell is not named
``spare_ROW_COL_KIND``, a spare group lies over a macro, or a scan flop is on
no chain.
