Harzburgite-SFC specification
=============================

The scene-flow consistency unit (``sfc``) takes one AXI4-Stream beat per pixel
from the stereo and optical-flow engines, follows each pixel's optical-flow
vector to its endpoint in the next frame, interpolates the disparity there,
rejects pixels that fail the consistency checks, and returns the 3-D motion of
every accepted pixel in millimetres. One instance serves the four stereo pairs
of the SoC in turn, tile by tile. It runs at 1.0 GHz, or at 1.2 GHz in its
speed grade, sustains one pixel per
cycle, and returns every result a fixed number of cycles after the pixel is
read from the row delay.

This document gives every number and rule that verification needs. The port
and register tables are in the interface document, the floorplan and clocking
of the layout are in the floorplan document, and the findings of the design
review with their tests are in the design review document.

Terms
-----

Cycle numbers count rising edges of ``clk``. A beat is *accepted* in cycle A
when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at edge A. A
value *in cycle n* is the content of a register after edge n.

``CONTEXTS`` is the number of stream contexts, a parameter of the top module,
legal from 4 to 16, set to 16 in this implementation.

Q formats are written Qi.f for i integer and f fraction bits. ``s`` marks a
two's complement field, ``u`` an unsigned one. Division by a power of two is
written as an arithmetic shift right, which rounds towards minus infinity.

Input stream
------------

Every beat is 64 bits wide. ``s_axis_tuser`` bit 0 marks a configuration beat,
bit 1 the first beat of a tile and bit 2 the last beat of a tile.
``s_axis_tlast`` marks the last beat of a row. ``s_axis_tdest`` carries the
context number of a tile on its first beat, and the addressed context on a
configuration beat.

Pixel beat
~~~~~~~~~~

============  =========  =======  ===========================================
bits          field      format   meaning
============  =========  =======  ===========================================
[15:0]        disp_t     u Q12.4  disparity at frame t in pixels; 0 is invalid
[31:16]       disp_t1    u Q12.4  disparity at frame t+1; 0 is invalid
[45:32]       flow_u     s Q9.4   horizontal flow in pixels (-512 to +511.9375)
[55:46]       flow_v     s Q5.4   vertical flow in pixels (-32 to +31.9375)
[56]          flow_ok    flag     1 when the flow vector is valid
[57]          disp_ok    flag     1 when disp_t is valid
[63:58]       reserved   -        ignored
============  =========  =======  ===========================================

Configuration beat
~~~~~~~~~~~~~~~~~~

============  ==========  ===============================================
bits          field       meaning
============  ==========  ===============================================
[31:0]        data        write data, ignored on a read
[39:32]       index       register index
[40]          global      0 selects the context page of context TDEST,
                          1 selects the global page (TDEST ignored)
[62:41]       reserved    ignored
[63]          write       1 writes the register, 0 reads it
============  ==========  ===============================================

A configuration beat is never part of a tile. Its ``s_axis_tlast`` and TUSER
bits 1 and 2 are ignored, and it may be sent between any two pixel beats, also
in the middle of a row.

Output stream
-------------

The output has no TREADY. A beat leaves whenever ``m_axis_tvalid`` is high.

Result beat
~~~~~~~~~~~

============  =========  ======================================================
bits          field      meaning
============  =========  ======================================================
[15:0]        motion_x   s16, X(t+1) - X(t) in mm, saturated
[31:16]       motion_y   s16, Y(t+1) - Y(t) in mm, saturated
[47:32]       motion_z   s16, Z(t+1) - Z(t) in mm, saturated
[50:48]       reason     reject reason, 0 when the pixel is accepted
[63:51]       zero       always 0
============  =========  ======================================================

The motion fields are 0 whenever the reason is not 0. ``m_axis_tuser`` bit 0
is 0, bit 1 marks the first pixel of a tile and bit 2 its last pixel.
``m_axis_tlast`` marks the last pixel of every row. ``m_axis_tdest`` is the
tile's context number.

Response beat
~~~~~~~~~~~~~

A configuration read returns one response beat with ``m_axis_tuser`` bit 0 set,
bits 1 and 2 clear, ``m_axis_tlast`` clear and ``m_axis_tdest`` equal to the
request's TDEST. Its data is the register value zero-extended in bits [31:0],
the request's index in bits [39:32], the request's global bit in bit 40, and
zero in bits [63:41].

Tiles and rows
--------------

A tile starts with a pixel beat that has TUSER bit 1 set and is accepted while
no tile is open. Its context number is the TDEST of that beat. Its width W is
the number of pixel beats of its first row, which ends with the first beat
that has ``s_axis_tlast`` set or with its 512th beat, whichever comes first.
Every later row has exactly W pixel beats. Its last beat is the W-th pixel
beat of the row, whatever ``s_axis_tlast`` says. The tile ends with the first
row, the first row included, whose last beat has TUSER bit 2 set, or with row
4095, so a tile can be one row high. Rows are numbered from 0 within the tile and columns from 0
within the row.

Malformed input is handled as follows.

- A pixel beat accepted while no tile is open, which also covers the
  remainder of a tile that was cut by a reset of ``rst_n``, is discarded and
  gives no output.
- TUSER bit 1 on a pixel beat inside an open tile is ignored.
- ``s_axis_tlast`` after the first row, and TUSER bit 2 on any beat that does
  not end a row, is ignored.
- A tile whose context number is ``CONTEXTS`` or above is processed, and every
  one of its pixels is rejected with reason 1.
- Reserved bits are ignored. Reads of register indexes that do not exist return
  0, and writes to them or to read-only registers have no effect. Configuration
  beats for a context number of ``CONTEXTS`` or above are ignored on write and
  return 0 on read.

Contexts and descriptors
------------------------

Each of the ``CONTEXTS`` stream contexts holds the registers below. Their
formats are given in the interface document. They are not reset.

================  ===========  ===================================================
register          format       use
================  ===========  ===================================================
CX, CY            s Q13.4      principal point in the tile's own pixel coordinates
BASELINE_X        u Q12.4 mm   stereo baseline B
BASELINE_Y        u Q12.4 mm   B times fx / fy
FOCAL_BASELINE    u24 px mm    fx times B
DISP_CHANGE_MAX   u Q12.4      largest accepted disparity change
EDGE_THRESHOLD    u Q12.4      largest accepted spread of the four neighbours
================  ===========  ===================================================

When the first beat of a tile is accepted, the tile's context is copied into a
four-entry descriptor FIFO, together with the tile's width and last row once
they are known. Every pixel of the tile uses that copy, so a configuration
write reaches every tile whose first beat is accepted after the write, and no
tile that has already started. A first-of-tile beat is not accepted while all
four descriptors are in use. A descriptor is freed when the result of the
tile's last pixel leaves the output. A first-of-tile beat that waits for it
can be accepted from edge L + 2, where L is the cycle of that result.

Configuration reads return the current register value, not a descriptor.
Responses wait in a 16-entry response FIFO and leave in output cycles that
carry no pixel result. A response to a read accepted at edge X leaves in the
first cycle from X + 3 on that carries neither a result nor an earlier
response. A read beat is not accepted while the response FIFO is full, so at
most 16 reads are outstanding. Responses leave in the order of their requests.

Pixel computation
-----------------

For the pixel in column x and row y of a tile, with descriptor fields as above
and the beat fields of the pixel:

Endpoint
~~~~~~~~

``xe = 16 * x + flow_u`` and ``ye = 16 * y + flow_v``, both in Q.4. The integer
parts are ``xi = xe >>> 4`` and ``yi = ye >>> 4``, the fractions
``fx = xe & 15`` and ``fy = ye & 15``.

The neighbours are n00 at (xi, yi), n10 at (xi+1, yi), n01 at (xi, yi+1) and
n11 at (xi+1, yi+1), read from disp_t1 of frame t+1. A neighbour has non-zero
weight when its column offset is 0 or fx is not 0, and its row offset is 0 or
fy is not 0. Neighbours of zero weight are never read. The implementation
replaces them by copies of the neighbour with the same row and column 0, or
row 0 and the same column.

Interpolation
~~~~~~~~~~~~~

::

    w00 = (16 - fx) * (16 - fy)     w10 = fx * (16 - fy)
    w01 = (16 - fx) * fy            w11 = fx * fy
    disp_e = (w00*n00 + w10*n10 + w01*n01 + w11*n11 + 128) >> 8

disp_e is u Q12.4.

Checks and reject reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

The first rule that applies, in this order, gives the reason.

======  =================  =========================================================
reason  name               rule
======  =================  =========================================================
1       no_context         the tile's context number is ``CONTEXTS`` or above
2       invalid_input      flow_ok is 0, disp_ok is 0 or disp_t is 0
3       out_of_band        flow_v < -7.0 or flow_v > +7.0 (below -112 or above 112)
4       out_of_tile        a neighbour of non-zero weight has a column below 0 or
                           above W - 1, or a row below 0 or beyond the tile's last row
5       invalid_endpoint   a neighbour of non-zero weight has disparity 0
6       depth_edge         the largest minus the smallest neighbour of non-zero
                           weight is above EDGE_THRESHOLD
7       disparity_change   ``|disp_e - disp_t|`` is above DISP_CHANGE_MAX
0       accepted           none of the above
======  =================  =========================================================

Reciprocal
~~~~~~~~~~

Each disparity d (disp_t, and disp_e) that is not 0 has a reciprocal given
as a mantissa y1 and a shift lz:

::

    lz = number of leading zero bits of the 16-bit d (0 to 15)
    dn = (d << lz) & 0xFFFF                       dn is 32768 to 65535
    i  = (dn >> 8) & 127
    y0 = floor(2**24 / (2*i + 257))               seed table, 128 entries
    e  = 2**31 - dn * y0                          signed
    y1 = y0 + ((y0 * e) >>> 31)

Then 1/d in pixels equals y1 * 2**(lz - 27) within the seed's error after one
Newton step. For d = 0 the pair is y1 = 0, lz = 0, and the pixel is rejected.

Triangulation
~~~~~~~~~~~~~

With (y1, lz) the reciprocal of disp_t and (y1', lz') that of disp_e:

::

    nx  = 16*x - CX               nx' = 16*x + flow_u - CX
    ny  = 16*y - CY               ny' = 16*y + flow_v - CY
    X   = (BASELINE_X * nx  * y1 ) >>> (35 - lz)
    Y   = (BASELINE_Y * ny  * y1 ) >>> (35 - lz)
    Z   = (FOCAL_BASELINE * y1  ) >>> (27 - lz)
    X', Y', Z' alike from nx', ny', y1' and lz'
    motion_x = sat16(X' - X), motion_y = sat16(Y' - Y), motion_z = sat16(Z' - Z)

sat16 clamps to -32768 and +32767. Every product is exact. X, Y and Z fit in
32 signed bits for every input.

Timing
------

Clocks and speed grades
~~~~~~~~~~~~~~~~~~~~~~~

The block comes in two speed grades with the same RTL, the same ports, outline
and pins, and the same result in every cycle. They differ in the period of
``clk`` at SS, 0.63 V, 100 C, and in what follows from it.

========================  ====================  ====================
figure                    1.0 GHz block         1.2 GHz grade
========================  ====================  ====================
releases                  1.0 to 2.1, 3.0       1.3, 1.4 grade, 3.1
``clk``                   1.0 ns                0.833 ns
``sensor_clk``            40 ns                 40 ns
scan shift                10 ns                 10 ns
maximum delays            1.0 ns                0.833 ns
clk cycles per sensor     40                    48
period (nearest)
sensor reset to the       128 clk cycles        153 clk cycles
safety outputs, at most
alarm code slot           10,240 clk cycles     12,293 clk cycles
(256 sensor periods)
alarm code slack          2,800 clk cycles      3,362 clk cycles
(70 sensor periods)
========================  ====================  ====================

The port budgets (450 ps for the input stream and ``s_axis_tready``, 400 ps
for the output stream, 550 ps for the safety outputs) stay the same in
picoseconds, so at 0.833 ns the block keeps 353, 403 and 253 ps of the period
after the 30 ps of setup uncertainty. The scan ports keep 30% of their clock's
period in function and capture (250 ps on ``clk`` in the grade). The maximum
delays on the crossings and the reset ports are one core period in every
mode, shift included. Where the testbench counts a time on the sensor clock
in ``clk`` cycles, it rounds up, and down for the earliest time at which a
code can arrive.

Throughput
~~~~~~~~~~

Pixel beats are accepted every cycle in steady state, and results leave one
per cycle. A beat has to wait in the cases below.

- The core reset is asserted or has not yet been released (see Resets).
  ``s_axis_tready`` is then low.
- A configuration read waits while all 16 response entries are in use.
- A first-of-tile beat waits while all four descriptors are in use, as they
  are from the acceptance of the first beat of a fourth tile in flight, while
  that tile is still open. The beats of an open tile don't wait for a
  descriptor. While a tile is open, this condition holds for no beat, so the
  beats of the open tile lose no cycle to it.
- A pixel beat that would start band row g waits while the delay reads of
  band row g - 9 have not all been issued. The row scheduler issues a pixel's
  read from the row delay at edge D - 2, two edges before the pixel's delay
  read D (section Latency), so a beat accepted at edge X needs the last such
  read of row g - 9 issued at edge X - 1 or earlier. The band reads, at edge
  D + 3, do not count here. This wait occurs after a change to a narrower
  tile, and in the rows of a wider tile that follows a narrower one while the
  older rows still lag.
- A pixel beat waits while the row delay is full (only after a change to a
  narrower tile).

The input budget of 450 ps and the output budget of 450 ps leave no time for a
path from the offered beat to ``s_axis_tready``, so ``s_axis_tready`` is driven
from registers alone. While none of the conditions above holds,
``s_axis_tready`` is high. While one of them holds for some kind of beat,
``s_axis_tready`` is low in the first cycle in which a beat is offered. In the
next cycle the offered beat is known, and ``s_axis_tready`` rises if that beat
is not of a kind that has to wait. So a beat of another kind loses one cycle
while another kind is held back, and a beat that has to wait is never
accepted.

A configuration beat is accepted in one cycle, like a pixel beat. With
contiguous tiles of one width and one height, each of at least 13 pixels, and a
beat offered every cycle, every pixel beat is accepted, and the output carries
one result in every cycle once the first eight rows have arrived. In a
contiguous stream of tiles of one width and one height, a tile of W x H pixels
holds its descriptor for W x H + W x min(H, 8) + 26 cycles, from the edge that
accepts its first beat to the first edge that can accept a first-of-tile beat
waiting for that descriptor. Four descriptors therefore keep up from W x H = 13
on (2 x 13 + 26 = 4 x 13). When the heights differ, a tile can hold its
descriptor longer, and a first-of-tile beat can also wait, as the next 4 x 8
tile does after 4 x 8, 4 x 4, 4 x 4 and 4 x 4. Smaller tiles lose cycles, down
to seven cycles a pixel for tiles of 1 x 1.

Band hand-off
~~~~~~~~~~~~~

Rows are counted over all tiles (the band row g). The band keeps 16 rows, row
g in slot g mod 16.

- Lw = 6. A pixel accepted in cycle A is written into its band word so that a
  read issued at edge A + 6 or later returns it. The word is written when its
  fourth pixel arrives or the row ends.
- Lr = 3. The band read for a pixel is issued at edge D + 3, where D is the
  pixel's delay read.
- P = 3. This is the offset from a port event to the delay read, and it is a
  number of its own, not Lw - Lr + 1. Row r of a tile has its delay reads in
  consecutive cycles S_r, S_r + 1, ... S_r + W - 1, with

  ``S_r = max(E + 3, S_prev + W_prev)``

  where E is the cycle in which the last beat of row min(r + 7, last row of
  the tile) is accepted, and S_prev and W_prev are the start and width of the
  row read before it, in this tile or the previous one.

The last band write of row r + 7 lands at edge E + 5, and the first band read
of row r is issued at edge E + 6 at the earliest, so the read follows the write
by one edge with no cycle to spare. The last seven rows of a tile drain on
their own after the tile's last beat.

A band read and a band write of one word never fall on the same edge, because
the register file gives no order for that case. At W = 1 the last band read of
row r - 1 is issued at edge E + 5, and the first band write of row r + 8, which
replaces row r - 8 in the same word, lands at edge E + 6. At W of 2 and more the
last read of a slot and the write that replaces it are min(7, W) edges apart.
The same holds where a narrow tile follows a wide one through the row stall.
The skid buffer of 16 pixels holds the P pixels beyond eight rows at W = 512,
where the delay macros are exactly full. An assertion in the RTL checks that no
band read of a word precedes its last write, that no band write overwrites a
word that a pending read still needs, and that no read and write of one word
of one register file fall on one edge. In release 1.1 a second check in the
testbench requires every read of a slot's old row to be issued by edge A + 4,
where A accepts the first pixel of the row that replaces it, and every read of
a word to find it last written for the row of the read.

Those schedules hold in function, but a scan load sets the band's read and
write registers independently. In release 2.0 a bank therefore drops a write
to the word that it reads on the same edge, so that no register state gives a
register file a read and a write of one word on one edge. No functional state
reaches that guard, and the assertion above still fails on such a schedule.

Release 1.0 had Lw = 5, with the band write of row r + 8 and the last read of
row r - 1 on the same edge at W = 1. It relied on the register file returning
the old word. Release 1.1 adds one register stage on the band's input, which
moves every band write one edge later and leaves the read schedule, P, the
latency and the throughput as they were.

Latency
~~~~~~~

A pixel's delay read is the cycle D in which it leaves the delay's word
register. Its result is on the output in cycle D + 23, for every pixel. The
bound of the requirements is 26 cycles.

Thermal sensor
--------------

The sensor is a black box on ``sensor_clk`` (25 MHz). ``start`` is sampled on
the rising edge of its clock with 2 ns setup and 1 ns hold. ``done`` and
``code[9:0]`` change at most 4 ns after a rising edge, and may change from the
edge on, since no earliest time is given, so the flops that take them are timed
for hold with no delay from the edge. A conversion starts when
``start`` is high at a rising edge. ``done`` is high for exactly one cycle when
the conversion ends, at most 64 cycles later, and ``code`` is valid in that
cycle.

The scheduler on ``sensor_clk`` starts a conversion when it is enabled and
(INTERVAL + 1) * 256 cycles have passed since the last start, or at once when
it becomes enabled. It raises ``start`` for one cycle, waits for ``done``, and
captures the code. ``start`` is launched on the falling edge of
``sensor_clk``, which gives the sensor's 1 ns hold half a period of margin. The
code then crosses into the ``clk`` domain as held data
behind a four-phase request and acknowledge. The sensor control (enable and
interval) crosses the other way as held data behind a second four-phase
handshake and is applied whole, at the next idle point of the scheduler.
While neither reset is asserted, the scheduler applies a SENSOR_CONTROL write
at most 87 cycles of ``sensor_clk`` after the write is accepted. The handshake
takes up to 12 of them, as it may first wait for the transfer of an earlier
write to end. A conversion that starts as the control arrives then keeps the
scheduler busy for up to 74 more, 66 to the edge that takes its ``done`` and 8
for the transfer of its code, and the write is applied at the edge after.

On ``clk`` the latest code drives ``safety_temp_code``, ``safety_temp_valid``
is high while that code is valid, and ``safety_overtemp`` is high when the code
is valid and at or above OVERTEMP_THRESHOLD. The three outputs change together,
two cycles after the ``clk`` side captures the code. A code taken with ``done``
at an edge of ``sensor_clk`` reaches them at the fifth or sixth edge of ``clk``
after that edge. The code is valid from its capture until a reset of either
domain clears it (see Resets). After a reset, all three outputs are 0 until a
code is captured.

In releases 1.0 to 2.0 the alarm follows every compare of the code with the
threshold. Release 2.1 holds it, as the next section describes.

Over-temperature alarm (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 ``safety_overtemp`` rises in the first cycle in which the code
is valid and at or above OVERTEMP_THRESHOLD, as in release 2.0. Once high, it
stays high while the code stays valid, and falls with the fourth code in a row
below the threshold. It falls in the cycle in which that code reaches
``safety_temp_code``, which is the cycle in which release 2.0 drops the alarm
for the same code.

A code is counted once, in the cycle after the ``clk`` side takes it, however
long it is then held. A code equal to the one before it is counted as well,
although ``safety_temp_code`` does not change. The count runs only while the
alarm is high. Every cycle in which the code is at or above the threshold in
force restarts it, so a lower threshold that reaches the held code restarts
the count without a new code. A raised threshold does not end the alarm, and
four codes below the new threshold are needed. While the alarm is low, no code
is counted and the alarm follows the compare. Either reset makes the code
invalid and clears the alarm and the count.

While conversions are disabled, the last code stays valid and no code is
counted. A high alarm then stays high until four codes below the threshold
have arrived after conversions are enabled again, or until a reset, although
SENSOR_STATUS may show a code below the threshold for as long as conversions
are off.

The compare stage holds two registers for the rule.

==================  =====  ==============================================================
register            bits   content
==================  =====  ==============================================================
``code_mark``       1      high in the cycle after the code register is written, by a
                           code taken or by a reset
``overtemp_count``  2      codes below the threshold since the alarm last saw a code at
                           or above it, 0 while the alarm is low
==================  =====  ==============================================================

The sequence below runs at INTERVAL 0, so a code reaches the outputs every
10,240 cycles of ``clk``. Cycle 0 is the cycle in which the first code
reaches ``safety_temp_code``. The count is the value after the cycle shown.

=======  ===========================  ======  =========  =====  ===================
cycle    event                        code    threshold  count  ``safety_overtemp``
=======  ===========================  ======  =========  =====  ===================
0        code                         0x1FF   0x200      0      0
10240    code                         0x200   0x200      0      1
20480    code                         0x1FF   0x200      1      1
30720    code                         0x1FF   0x200      2      1
40960    code                         0x1FE   0x200      3      1
51200    code                         0x201   0x200      0      1
55000    OVERTEMP_THRESHOLD written   0x201   0x280      0      1
61440    code                         0x27F   0x280      1      1
71680    code                         0x27E   0x280      2      1
75000    OVERTEMP_THRESHOLD written   0x27E   0x27E      0      1
81920    code                         0x27D   0x27E      1      1
92160    code                         0x27C   0x27E      2      1
102400   code                         0x27B   0x27E      3      1
112640   code                         0x27A   0x27E      0      0
122880   code                         0x27D   0x27E      0      0
=======  ===========================  ======  =========  =====  ===================

A threshold written by a beat accepted at edge A is compared from cycle A + 1,
and ``safety_overtemp`` shows the result in cycle A + 3.
At cycle 30720 the code repeats and is counted. The threshold written after
cycle 51200 is above the held code, and the alarm stays high. The threshold
written after cycle 71680 equals the held code and restarts the count. The
code at cycle 112640 is the fourth in a row below the threshold, and the alarm
falls in that cycle. At cycle 122880 the alarm is low and the code below the
threshold is not counted.

Resets
------

Both resets are asynchronous and active low, and each is released
synchronously by its own clock.

``rst_n`` clears every control and valid register of the ``clk`` domain, the
descriptor and response FIFOs, the clock side of both handshakes and the
global page, whose registers return to their reset values. Data registers and
the context registers keep their values. The reset passes through a two-flop
synchroniser with asynchronous assertion and then two more ``clk`` flops
without asynchronous clear, so that both edges of the internal reset are
synchronous. ``s_axis_tready`` falls two cycles after ``rst_n`` falls, no beat
is accepted while the internal reset is high, and ``m_axis_tvalid`` is low
while it is high. When ``rst_n`` falls in cycle n, the safety outputs are 0
from cycle n + 3. The first beat can be accepted in the fifth cycle after
``rst_n`` rises. The minimum length of ``rst_n`` is 4 cycles of ``clk``.

``sensor_rst_n`` clears the scheduler, the sensor-side code register and the
sensor side of both handshakes. The sensor itself has no reset, so a
conversion that the reset cuts off can still end with ``done``. After the
reset the scheduler starts no conversion for 64 cycles, the longest
conversion, and a ``done`` in that time is ignored. It is synchronised into
``clk`` as well. After ``sensor_rst_n`` falls, a code already on its way can
still reach the outputs, and the safety outputs are 0 from at most 128 ``clk``
cycles (153 in the grade) after the fall until a code is captured after the
release. When the sensor domain leaves reset, the ``clk`` side sends the
current enable and interval again. The minimum length of ``sensor_rst_n`` is 4
cycles of ``sensor_clk``.

When both resets are asserted together, as at power-up, ``rst_n`` must stay
asserted until ``sensor_rst_n`` has been asserted for 4 cycles of
``sensor_clk``. The ``clk`` side then leaves reset only after the sensor side
has cleared its handshake registers, so that a request left in them from
before the reset is never taken.

A reset of ``clk`` alone returns the global page to its reset values and sends
them to the sensor domain once the reset ends, so conversions go on with the
reset interval. A handshake that was open when one side was reset completes
after the reset with the data that the other side holds, or is dropped, and no
reset of either side creates a request. Both resets together give the state
after power-up.

Test
----

``test_mode`` high bypasses both reset synchronisers, so that the reset ports
drive the internal resets directly. ``s_axis_tready`` then falls in the cycle
in which ``rst_n`` falls and rises in the cycle in which it rises, and
``m_axis_tvalid`` is low from the next cycle. This path from ``rst_n`` to
``s_axis_tready`` exists only in test mode. ``test_mode`` changes only while
both resets are deasserted. The ``clk`` side's copy of ``sensor_rst_n`` keeps
its synchroniser in test mode, so ``safety_temp_valid`` falls within six
cycles of ``clk`` after ``sensor_rst_n`` falls. ``scan_en`` drives the test enable of
every clock gate. There are eight scan chains, seven on ``clk`` and one on
``sensor_clk``, with inputs ``scan_in[7:0]`` and outputs ``scan_out[7:0]``. The
flops of the reset synchronisers are not on a chain. In the RTL the scan
outputs are tied low, and the chains are stitched during layout.

At-speed patterns are launched on capture (broadside), with one clock domain
in each pattern. ``test_mode`` stays high and both resets stay deasserted
through every step:

==================  ===========  ==============================================  ===========================
step                ``scan_en``  clocks                                          duration
==================  ===========  ==============================================  ===========================
load                1            ``clk`` and ``sensor_clk`` at the shift period  one shift per chain flop
                                 (10 ns or slower)
settle              falls to 0   none                                            at least one shift period
launch and capture  0            2 to 4 pulses on ``clk`` 1.0 ns apart, or on    1 to 3 functional periods
                                 ``sensor_clk`` 40 ns apart
settle              rises to 1   none                                            at least one shift period
unload              1            as for the load                                 one shift per chain flop
==================  ===========  ==============================================  ===========================

The tester holds ``test_mode`` and both resets high and the stream inputs
constant from the load to the unload. ``scan_en`` is timed only against the
shift period, so a pattern must never launch on the last shift edge, and launch
on shift is not supported.

The 22 SRAM macros and the thermal sensor are on no chain. Releases 1.0 to 1.4
have no memory BIST, and release 2.0 adds the self-test of section Memory
self-test. The macros are clocked during the load with addresses and enables
from shifting flops, so their read data is unknown when a capture starts. Paths
from a macro's outputs, and paths into its inputs, are therefore reached only by
memory-sequential patterns of three or four pulses, which write a word on one
pulse, read it on the next and capture it on the last. The sensor is analog and
asynchronous to ``clk``, so no scan pattern reaches the paths from its outputs
or into its inputs. Every pulse pair of a pattern is one functional period
apart, so the capture timing is the same for two, three or four pulses.

Memory self-test
----------------

This section describes release 2.0, the derivative of the 1.0 GHz block with a
memory self-test. Releases 1.0 to 1.4 have no self-test. In them global
indexes 0x04 and 0x05 do not exist, and BLOCK_INFO gives version 0x01, where
release 2.0 gives 0x02. Release 2.1 is release 2.0 with the alarm of section
Over-temperature alarm (release 2.1) and version 0x03.

A run writes and reads every word of the 22 SRAM macros with March C-, once on
a solid background and once on a checkerboard, and keeps the first mismatch in
SELFTEST_STATUS. You request a run with a configuration write, or on the
tester through the scan chains. A request is taken only while the datapath is
idle, and the run lasts 56,323 cycles, in which no beat is accepted and none is
sent. Unless a run is requested, the block gives the same result of every
pixel in every cycle as release 1.4.

Memories
~~~~~~~~

========  =======================================  ============  =====================
number    instance                                 words x bits  content
========  =======================================  ============  =====================
4b + m    ``u_band.g_bank[b].g_macro[m]``          128 x 64      band, bank b, macro m
16, 17    ``u_delay.g_disp_ram[0]``, ``[1]``       256 x 128     disparity t
18 to 21  ``u_delay.g_flow_ram[0]`` to ``[3]``     256 x 128     flow and flags
========  =======================================  ============  =====================

Registers
~~~~~~~~~

Both registers are in the global page. SELFTEST_CONTROL (index 0x04) reads as
0. A write with bit 0 set requests a run, and a write with bit 0 clear has no
effect.

SELFTEST_STATUS (index 0x05) is read only and resets to 0:

=====  ==========  =============================================================
bits   field       meaning
=====  ==========  =============================================================
0      RUNNING     a run is in progress
1      DONE        the last run taken has ended
2      PASS        the last run taken ended without a mismatch
3      REFUSED     the last request was refused
12:8   MEMORY      memory number of the first mismatch, 0 to 21
23:16  ADDRESS     word address of the first mismatch
26:24  ELEMENT     March element of the first mismatch, 1 to 5
28     BACKGROUND  background of the first mismatch, 0 solid, 1 checkerboard
=====  ==========  =============================================================

The other bits are 0. The edge that takes a request sets RUNNING and clears
every other bit. The first mismatch loads MEMORY, ADDRESS, ELEMENT and
BACKGROUND, which keep their value to the end of the run and afterwards. The
edge that ends the run clears RUNNING, sets DONE, and sets PASS if no mismatch
was found. A refused request sets REFUSED and changes no other bit. So the
failure fields are 0 unless the last run taken found a mismatch. A run that
passes leaves 0x0000_0006, and one whose first mismatch is in memory 9 at
address 37 in element 1 on the solid background leaves 0x0125_0902. RUNNING is
seen only through the chains, because no read is accepted during a run.

Starting a run
~~~~~~~~~~~~~~

Let the configuration write to SELFTEST_CONTROL with bit 0 set be accepted at
edge A. ``s_axis_tready`` is low in cycle A, so no beat is accepted at edge
A + 1, and at edge A + 1 the request is taken or refused on the state in cycle
A. It is taken when all of the following hold in cycle A:

- no tile is open,
- the descriptor FIFO is empty, that is, the result beat of the last pixel of
  every tile was on the output in cycle A - 1 or earlier,
- every configuration read accepted before edge A had its response beat on the
  output in cycle A - 1 or earlier, so no read is in the unpacker, on its way
  east or in the response FIFO,
- no run is in progress.

The first two conditions together mean that the result of every accepted
pixel has been sent. A request that fails any of them is refused. At edge
A + 1 REFUSED is set, the rest of SELFTEST_STATUS keeps its value, and nothing else changes.
``s_axis_tready`` follows its usual rules again from cycle A + 1, so the beat
behind a refused request loses one cycle.

When the request is taken, T = A + 1 is the edge that takes it and L = 56,323
is the length of the run. RUNNING is 1 in cycles T to T + L - 1, and the ports
behave as follows.

=====================================  ===================================================
port                                   from cycle A to cycle T + L - 1
=====================================  ===================================================
``s_axis_tready``                      low, so no beat is accepted at edges A + 1 to T + L
``s_axis_tdata``, ``s_axis_tvalid``,   ignored, and an offered beat waits
``s_axis_tuser``, ``s_axis_tlast``,
``s_axis_tdest``
``m_axis_tvalid``, ``m_axis_tuser``,   0, because nothing is waiting to be sent when a
``m_axis_tlast``, ``m_axis_tdest``     request is taken
``m_axis_tdata``                       the data of the last beat sent
``safety_temp_code``,                  as without a run: conversions, both handshakes and
``safety_temp_valid``,                 the over-temperature compare go on
``safety_overtemp``
``clk``                                runs the self-test, at the period of the block's
                                       grade or slower (0.833 ns in the 1.2 GHz grade)
``rst_n``                              ends the run (see Resets in a run below)
``sensor_clk``, ``sensor_rst_n``       as without a run
``scan_en``                            must stay 0
``test_mode``                          0 or 1, with no effect on the run
``scan_in``, ``scan_out``              as in any functional cycle
=====================================  ===================================================

Algorithm
~~~~~~~~~

A run applies March C- to every macro, with its elements numbered 0 to 5:

=======  =====  ==========================
element  order  operations on each address
=======  =====  ==========================
0        up     write D
1        up     read D, write ~D
2        up     read ~D, write D
3        down   read D, write ~D
4        down   read ~D, write D
5        up     read D
=======  =====  ==========================

Up runs from address 0 to the last address (127 in a band macro, 255 in a
delay macro) and down the other way. March C- leaves the order of elements 0
and 5 free, and both run up. D is given by the background, and ~D is its
inverse:

================  =================================  =================================
background        D at an even address               D at an odd address
================  =================================  =================================
0, solid          all zeros                          all zeros
1, checkerboard   0x5555...5 (bit i set for even i)  0xAAAA...A (bit i set for odd i)
================  =================================  =================================

A band word has 64 bits and a delay word 128. Each macro runs the six
elements on the solid background and then the six on the checkerboard.

A write writes the whole word. A delay word is read once and compared whole in
the delay's word register. A band word is read four times in a row, once for
each lane from lane 0 to lane 3, because the lane register beside each bank
holds 16 bits, and each read is compared in that register with the same lane
of the expected word. Lane k is bits 16k + 15 to 16k. The operations on an
address take consecutive cycles, and the next address follows at once. A band
address therefore takes one cycle in element 0, five in elements 1 to 4 (four
lane reads and the write) and four in element 5. A delay address takes one,
two and one.

In a run a macro gets at most one access in a cycle, a read or a write, and
never both on one edge. The register file gives no order for a read and a
write of one word on one edge, and a decoder fault can make two addresses one
word, so a read and a write of a macro on one edge could return an unknown
word.

Every read is compared, and the first mismatch of the run is kept with its
memory number, address, element and background. When reads of more than one
bank mismatch in the same cycle, the lowest memory number is kept.

Schedule and length
~~~~~~~~~~~~~~~~~~~

The steps run one after the other, each through both backgrounds. In a band
step the four macros run in lockstep, with the same address, operation, lane
and data in every cycle.

====  ==============  ================================  ======  ==============
step  memories        macros                            cycles  macros' power
====  ==============  ================================  ======  ==============
1     0, 4, 8, 12     macro 0 of banks 0 to 3           6,400   22.6 mW
2     1, 5, 9, 13     macro 1 of banks 0 to 3           6,400   22.6 mW
3     2, 6, 10, 14    macro 2 of banks 0 to 3           6,400   22.6 mW
4     3, 7, 11, 15    macro 3 of banks 0 to 3           6,400   22.6 mW
5     16              ``u_delay.g_disp_ram[0]``         5,120   20.0 mW
6     17              ``u_delay.g_disp_ram[1]``         5,120   20.0 mW
7     18              ``u_delay.g_flow_ram[0]``         5,120   20.0 mW
8     19              ``u_delay.g_flow_ram[1]``         5,120   20.0 mW
9     20              ``u_delay.g_flow_ram[2]``         5,120   20.0 mW
10    21              ``u_delay.g_flow_ram[3]``         5,120   20.0 mW
====  ==============  ================================  ======  ==============

A band step takes 2 x 128 x (1 + 4 x 5 + 4) = 6,400 cycles and a delay step
2 x 256 x (1 + 4 x 2 + 1) = 5,120. The power column counts 5.65 pJ for each
band access and 20.0 pJ for each delay access, as *Harzburgite-SFC memory
self-test plan* derives them from the workload, and every step stays at or
below the 39 mW that the 22 macros draw in the workload. Bank 2, under the
thermal sensor, has one macro in each of steps 1 to 4.

The controller issues one operation in every cycle, operation i in cycle T + i,
and N = 4 x 6,400 + 6 x 5,120 = 56,320 operations in all. Operation i is loaded
into the registers that drive the macro pins at edge T + i + 1 and sampled by
the macro at edge T + i + 2. A read's data is in the lane or word register after
edge T + i + 3, where it is compared, and the compare is captured at edge
T + i + 4. The last operation, i = N - 1, is a read, captured at edge T + N + 3,
so the run's length is L = N + 3 = 56,323 cycles. At edge T + L, RUNNING is
cleared, DONE is set, and PASS is set if no mismatch was captured.

After a run
~~~~~~~~~~~

``s_axis_tready`` follows its usual rules from cycle T + L, so the first beat
after a run can be accepted at edge T + L + 1. A read of a global register
accepted at edge X returns the value that the register has in cycle X. A read
of SELFTEST_STATUS accepted at edge T + L + 1 therefore returns RUNNING 0,
DONE 1 and the run's PASS and failure fields, and on an idle output its
response beat is sent in cycle T + L + 4. A read sent right behind the request
waits for the end of the run and returns its result. Behind a refused request
it is accepted under the usual rules from edge A + 2 on and returns REFUSED.

After a run the band and delay macros hold undefined contents. The context
registers, the rest of the global page and the thermal unit are as they were.
The first tile after a run is processed as the first tile after a reset of
``rst_n``, with the same results at the same cycles after its beats.

Resets in a run
~~~~~~~~~~~~~~~

``rst_n`` ends a run when the internal reset is asserted. SELFTEST_STATUS
then reads 0, neither running nor done, the macros' contents are undefined,
and the block leaves reset as described in section Resets. If the internal
reset is asserted at edge A + 1, the request is dropped. With ``test_mode``
low, ``rst_n`` reaches the internal reset two edges after it falls, so an
``rst_n`` that falls in cycle A lets the run start and ends it at once, and
the status reads 0 either way. ``sensor_rst_n`` does not touch a run. It resets the sensor domain
as described in section Resets, and the safety outputs follow it.

On the tester
~~~~~~~~~~~~~

In functional mode you send the configuration write on the input stream and
the SELFTEST_STATUS read behind it, and you take the read's response from the
output stream.

Through the chains, the request is the flop ``u_unpack.selftest_request``
and the status is held in the flops of ``u_mbist``:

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

Their places in the chains come from the stitch of the release 2.0 layout. You
load the chains with the state that they unload after a reset of ``rst_n``,
with the request flop set, bring ``scan_en`` to 0, and give at least L + 1
pulses of ``clk`` with both resets deasserted, ``sensor_clk`` stopped and
``s_axis_tvalid`` held at 0 (``test_mode`` can stay 1). With ``s_axis_tvalid``
at 1, a pulse after edge T + L would accept the held beat. The flops that a
reset leaves unknown may be loaded with any value, and the copies of RUNNING
in ``u_unpack``, ``u_band``, ``u_delay`` and ``u_gather`` (each
``selftest_running``) must be loaded at 0 with the status. The loaded state
stands for cycle A, so the first pulse is edge T. You then raise ``scan_en``,
unload the chains and decode the status from the unloaded bits. The run is a
functional one, so ``clk`` runs at the period of the block's grade or slower
(0.833 ns in the 1.2 GHz grade).

For some faults the first mismatch depends on what the macros hold when the
run starts. A cell that cannot fall fails in element 1 when it starts at 1 and
in element 3 when it starts at 0, and a write decoder fault leaves a word that
the run never writes. A testbench that checks the failure fields of a fault
run therefore starts the run from known contents. The reference model,
``model/selftest_model.py``, takes them as an argument, all zeros unless told.
A load through the chains clocks the macros with addresses and enables from
the shifting flops, so on the tester the contents at the start of a run are
unknown, and for such faults the failure fields can differ from run to run.
Whether the run passes does not depend on them.

Size
~~~~

The self-test's planned size is 100 flops and about 1,300 cells after
synthesis, about 1,490 cells in the layout, and the layout adds 58 spare groups
of eight cells. The first synthesis of the derivative gave 778 cells and 126
flops more than that of release 1.1 (36,173 cells against 35,395), and that of
the RTL of the first layout 36,337 cells. In the outline of release 1.1 they raise the utilisation from
55.75% to about 56.4%, within 2 points of 56% (*Harzburgite-SFC memory
self-test plan*, section Area and utilisation).

Sizing
------

``CONTEXTS`` is 16. Each context adds about 125 registers, so the parameter
moves the block by a few hundred cells at most. The first synthesis of the
full design gave 34,130 standard cells at 4 contexts, 34,881 at 8 and 34,981 at
16, so 16, the largest legal value, comes nearest to the estimate of 50,000
cells. Because TDEST has four bits, reject reason 1 (no_context) cannot occur
at 16 contexts. It stays in the design for smaller values of the parameter.

RTL freeze
----------

The RTL is frozen. The outline measured on the final layout of the frozen RTL
was a die of 234.144 x 168.480 um around a core of 229.824 x 164.160 um. Its
area, 39,449 um2, is the ceiling of the die. When the layout takes cell area
out, the die follows 56% utilisation and the 1.4:1 aspect down, as the
floorplan document derives it. From the freeze on, a change to the RTL needs a reason from a
report, a review or a failing test, and its commit names that reason.

Cost-down derivative (release 3.0)
----------------------------------

Release 3.0 (``sfc_compact``) has the function, ports and registers of release
2.1, and ``BLOCK_INFO`` reads version 0x03 as there. It is laid out anew in the
slot that the cost-down version of the SoC gives the block, which is about 9%
smaller than the released die and has the same shape. It is a derivative, not a
drop-in. Its LEF, pin positions, port timing, scan chains and views are its
own, and you must take them from its release notes and not from release 2.1.

===========================  ================================  ================================
target                       releases 1.0 to 2.1               release 3.0
===========================  ================================  ================================
die area                     at most 39,449 um2                at most 34,700 um2
aspect ratio (die)           1.4:1                             1.4:1
utilisation (over the core)  56%, within 2 points              64%, within 2 points
sign-off configuration       one per release                   ``signoff/sfc_compact.toml``
===========================  ================================  ================================

The utilisation target is the derivative's own. It is the figure that the slot
and the measured cell area give: cells, taps and macros of about 21,180 um2
over a core of about 32,960 um2. The smaller die can't hold 56%, so the target
changes with the outline. Releases 1.0 to 2.1 keep 56%. Release 3.0 is
synthesized without the full adder cell, whose output-to-output arc made the
hand-off timing model optimistic, and that makes its cells about 10% larger
than those of release 2.1 (floorplan document, section Release 3.0).

Every other target of the 1.0 GHz block stands unchanged. That is setup and
hold in ``func``, ``shift`` and ``capture`` at SS, TT and FF with the same
uncertainty and OCV, the port budgets, slew, capacitance and fanout limits, at
most 32% SLVT cells, a throughput of one pixel per cycle and a latency of at
most 26 cycles. The sensor stays at 40% of the die width and half its height
with its 3 um margin, IR drop stays within 3% on each rail and 1% at the
sensor's supply pins, and every self-test step stays within the same limits.
The pins keep their sides, and their order along each side follows the new
placement.

Speed grade of the cost-down derivative (release 3.1)
-----------------------------------------------------

Release 3.1 (``sfc_compact_1200``) is release 3.0 at 1.2 GHz. It has the
function, ports and registers of release 2.1, with ``BLOCK_INFO`` version
0x03, and is synthesized and laid out anew with ``clk`` at 0.833 ns at SS,
0.63 V, 100 C. It keeps release 3.0's outline, signal pins, pin order and M8
and M9 supply pins, so the cost-down SoC floorplan takes either block. Its
netlist, scan chains, timing views and current are its own.

===========================  ================================  ================================
target                       release 3.0                       release 3.1
===========================  ================================  ================================
``clk`` in func and capture  1.0 ns                            0.833 ns
maximum delays, every mode   1.0 ns                            0.833 ns
macro power for IR drop      1.5 mW band, 2.5 mW delay         1.8 mW band, 3.0 mW delay
die                          219.996 x 157.140 um              the same outline and pins
utilisation (over the core)  64%, within 2 points              65%, within 2 points
sign-off configuration       ``signoff/sfc_compact.toml``      ``signoff/sfc_compact_1200.toml``
===========================  ================================  ================================

The sensor keeps its 0.4 mW on its own clock. The port budgets stay the same
in picoseconds, as in the 1.2 GHz grade of the block. The utilisation target
follows the floorplan document's sizing rule from the grade's first
synthesis. Every other target of release 3.0 stands, self-test steps
included, which the grade must meet at 1.2 GHz with each macro's energy per
access unchanged. The 3% limit on each rail is the block's own drop from its
supply pins. The SoC must allow for it beside its own grid's drop, at the
grade's current (integration notes, section Supply).

