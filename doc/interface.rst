Harzburgite-SFC interface
=========================

This document gives what is seen at the ports and registers of ``sfc``. The
stream formats, the pixel computation and the timing rules are in the
specification.

Ports
-----

=====================  ===  =====  ==========  ==================================================
port                   dir  width  clock       function
=====================  ===  =====  ==========  ==================================================
clk                    in   1      -           core clock, 1.0 GHz
rst_n                  in   1      async       core reset, active low, at least 4 cycles
sensor_clk             in   1      -           sensor reference clock, 25 MHz
sensor_rst_n           in   1      async       sensor-domain reset, active low, at least 4 cycles
s_axis_tdata           in   64     clk         input beat
s_axis_tvalid          in   1      clk         input beat valid
s_axis_tready          out  1      clk         input beat accepted when high with tvalid
s_axis_tuser           in   3      clk         0 configuration, 1 first of tile, 2 last of tile
s_axis_tlast           in   1      clk         last beat of a row
s_axis_tdest           in   4      clk         context number
m_axis_tdata           out  64     clk         result or response beat
m_axis_tvalid          out  1      clk         output beat valid, no back-pressure
m_axis_tuser           out  3      clk         0 response, 1 first of tile, 2 last of tile
m_axis_tlast           out  1      clk         last pixel of a row
m_axis_tdest           out  4      clk         context number
safety_temp_code       out  10     clk         latest sensor code
safety_temp_valid      out  1      clk         safety_temp_code is valid
safety_overtemp        out  1      clk         over-temperature alarm (see Over-temperature alarm)
scan_en                in   1      -           scan shift enable, also clock gate test enable
test_mode              in   1      -           reset synchroniser bypass
scan_in                in   8      clk         scan chain inputs, chain 7 on sensor_clk
scan_out               out  8      clk         scan chain outputs, chain 7 on sensor_clk
=====================  ===  =====  ==========  ==================================================

Context page
------------

A configuration beat with bit 40 clear addresses the context given by
``s_axis_tdest``. Values are read back zero-extended to 32 bits.

=====  ================  =====  ======  ==================================
index  register          bits   reset   format
=====  ================  =====  ======  ==================================
0x00   CX                17:0   none    s Q13.4 pixels
0x01   CY                17:0   none    s Q13.4 pixels
0x02   BASELINE_X        15:0   none    u Q12.4 mm
0x03   BASELINE_Y        15:0   none    u Q12.4 mm
0x04   FOCAL_BASELINE    23:0   none    u24 pixel mm
0x05   DISP_CHANGE_MAX   15:0   none    u Q12.4 pixels
0x06   EDGE_THRESHOLD    15:0   none    u Q12.4 pixels
=====  ================  =====  ======  ==================================

Global page
-----------

A configuration beat with bit 40 set addresses the global page, whatever its
TDEST.

=====  ==================  =====  ======  ====  ===============================================
index  register            bits   reset   acc.  function
=====  ==================  =====  ======  ====  ===============================================
0x00   SENSOR_CONTROL      0      1       rw    enable: conversions run while set
                           15:8   0x04    rw    INTERVAL: a conversion every (INTERVAL + 1) * 256
                                                sensor clocks
0x01   OVERTEMP_THRESHOLD  9:0    0x300   rw    alarm threshold, compared with the code
0x02   SENSOR_STATUS       9:0    0       ro    latest code, as on safety_temp_code
                           16     0       ro    code valid, as safety_temp_valid
                           17     0       ro    over-temperature, as safety_overtemp
0x03   BLOCK_INFO          4:0    fixed   ro    CONTEXTS
                           15:8   fixed   ro    version: 0x01 in releases 1.0 to 1.4, 0x02 in
                                                release 2.0, 0x03 in release 2.1
0x04   SELFTEST_CONTROL    0      0       wo    writing 1 requests a memory self-test run;
                                                reads return 0
0x05   SELFTEST_STATUS     0      0       ro    RUNNING: a run is in progress
                           1      0       ro    DONE: the last run taken has ended
                           2      0       ro    PASS: the last run taken found no mismatch
                           3      0       ro    REFUSED: the last request was refused
                           12:8   0       ro    MEMORY of the first mismatch, 0 to 21
                           23:16  0       ro    ADDRESS of the first mismatch
                           26:24  0       ro    ELEMENT of the first mismatch, 1 to 5
                           28     0       ro    BACKGROUND of the first mismatch, 0 solid,
                                                1 checkerboard
=====  ==================  =====  ======  ====  ===============================================

Indexes 0x04 and 0x05 exist in releases 2.0 and 2.1 only. In releases 1.0 to 1.4 they
read as 0, and writes to them have no effect. The specification, section Memory
self-test, gives when a request is taken, what a run does and how the status
bits change.

A write to SENSOR_CONTROL is sent to the sensor domain as one word. It is in
flight until the scheduler applies it, at most 87 ``sensor_clk`` cycles after
it is accepted while neither reset is asserted (specification, section Thermal
sensor). Writes that arrive while an earlier one is still in flight are merged,
and the last value written is the one that the scheduler ends with.

Over-temperature alarm
----------------------

In release 2.1 ``safety_overtemp`` and bit 17 of SENSOR_STATUS are held. The
alarm rises in the cycle in which a valid code is at or above
OVERTEMP_THRESHOLD, stays high while the code stays valid, and falls with the
fourth code in a row below the threshold, in the cycle in which that code
reaches ``safety_temp_code``. A code counts once, however long it is held, and
a code equal to the one before it counts too, although ``safety_temp_code``
does not change. In releases 1.0 to 2.0 the alarm follows every compare of the
code with the threshold.

=============================================  ================================================
case                                           outcome in release 2.1
=============================================  ================================================
code at or above the threshold while the       the count restarts, and four more codes below
alarm is high                                  the threshold are needed
threshold raised above the held code while     the alarm stays high until the fourth code below
the alarm is high                              the new threshold
threshold lowered to or below the held code    the alarm stays high and the count restarts; a
                                               low alarm rises, as in release 2.0
codes below the threshold while the alarm is   the alarm stays low and nothing is counted
low
conversions disabled while the alarm is high   the alarm stays high until four codes below the
                                               threshold after conversions are enabled again,
                                               or a reset
``rst_n`` or ``sensor_rst_n`` while the alarm  all three safety outputs go to 0 with the code,
is high                                        and the count is cleared
=============================================  ================================================

Requests that meet
------------------

=============================================  ================================================
case                                           outcome
=============================================  ================================================
configuration write to a context while a tile  the tile keeps its descriptor; the write reaches
on that context is in flight                   the next tile whose first beat is accepted after it
write and read of one register, in that order  the read returns the written value
read and write of one register, in that order  the read returns the old value
two reads                                      responses leave in the order of the requests
read responses against pixel results           pixel results keep their cycle; the response to a
                                               read accepted at edge X leaves in the first
                                               output cycle from X + 3 on without a result or
                                               an earlier response
17th outstanding read                          not accepted until a response has left; while
                                               16 reads are outstanding every other beat
                                               loses its first offered cycle, so pixels run at
                                               half rate until a response leaves
first beat of a fifth tile in flight           not accepted until the oldest tile's last result
                                               has left; meanwhile a configuration beat loses
                                               its first offered cycle
tile narrower than the one before              ``s_axis_tready`` is low for the cycles that the
                                               older rows still need
tile wider than the one before                 no wait at the input while no rows of an earlier
                                               narrower tile lag (see the specification,
                                               section Throughput); the output has idle cycles
                                               until the new tile's eighth row has arrived
band read and write of one word, at W = 1      never on one edge: the write of row r + 8 lands
or a narrow tile after a wide one              one edge after the last read of row r - 1 (see
                                               the specification, section Band hand-off)
``rst_n`` in the middle of a tile              the open tile, the pixels in flight, the
                                               descriptors and pending responses are dropped;
                                               pixel beats are discarded until a first-of-tile
                                               beat
``rst_n`` during a configuration beat          the beat is accepted whole or not at all
``sensor_rst_n`` during a conversion           the conversion is dropped, the safety outputs go
                                               to 0 (specification, section Resets), and the
                                               control is sent again after the reset
``rst_n`` during a code transfer               the code is received again after the reset, or at
                                               the next conversion
sensor code arrives with a new threshold       the alarm uses the threshold in force in the
                                               cycle of the comparison
=============================================  ================================================

In release 2.0 the memory self-test adds the cases below. A is the edge that
accepts the write to SELFTEST_CONTROL with bit 0 set, T = A + 1 the edge that
takes the request, and L = 56,323 the length of a run.

=============================================  ================================================
case                                           outcome
=============================================  ================================================
request while a tile is open, or while the     refused: REFUSED is set, and the tile and its
result of an accepted pixel has not left       results are unchanged, each result the same
                                               number of cycles after its pixel's beat
request while a configuration read is          refused, and the read's response is sent as
between its acceptance and its response beat,  usual; a read accepted at edge A - 1 or a
in the unpacker, on its way east or in the     response beat in cycle A refuses it
response FIFO
request during a run                           cannot come from the input stream, where
                                               ``s_axis_tready`` is low; a request flop loaded
                                               through the chains with RUNNING and its four
                                               copies set is refused and the run goes on
beat right behind a request                    waits one cycle, and to the end of the run if
                                               the request is taken
beat offered during a run                      not accepted before edge T + L + 1, then under
                                               the usual rules
``rst_n`` during a run                         the run ends, SELFTEST_STATUS reads 0, the band
                                               and delay contents are undefined, and the
                                               block leaves reset as after any reset
``sensor_rst_n`` during a run                  the run goes on unchanged
read of SELFTEST_STATUS in the first cycle     accepted at edge T + L + 1, returns RUNNING 0,
after a run                                    DONE 1 and the run's PASS and failure fields
=============================================  ================================================
