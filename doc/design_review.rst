Harzburgite-SFC design review
=============================

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. The tables
keep each finding with its failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A run named
in ``monospace`` is a run of the top-level testbench (``+test=NAME``) or a
make target.

First review
------------

===  ===========================================  ========  ============================================  ==================================
#    failing case                                 severity  fix                                           covered by
===  ===========================================  ========  ============================================  ==================================
1    W = 512, u = +511.0, v = +7.0 reads column   high      Input runs every cycle. Row r's reads start   ``edges`` (W = 1, 2, 3, 8, 512,
     511 of row r+7 before it is written, and               at S_r = max(E + 3, S_prev + W_prev), so its  u = +/-(W-1), v = +/-7.0),
     pixel (r-1, W-1) with v = -7.0 races row               first band read follows row r+7's last band   ``workload``, and the RTL's band
     r+8. Gating the input instead costs 7                  write by one cycle. RTL assertions check      assertions in every run
     cycles a row (0.986 pixels per cycle)                  both orders
2    A configuration beat between two 512-wide    high      The due delay read has the macro's port and   ``gaps`` (a gap at every phase
     tiles moves tile B's reads by one cycle,               a pending write takes any other cycle         mod 16, configuration beats
     so a fixed port phase misses a word                                                                  between tiles)
3    The delay macros hold exactly 8 x 512        medium    A 16-pixel skid buffer in flops ahead of the  ``workload`` (1.000 pixels per
     pixels, so one beat per row is refused at              macros                                        cycle at W = 512)
     W = 512 (0.998 pixels per cycle)
4    Eight context reads between 512-wide tiles   medium    A 16-entry response FIFO, and at most 16      ``config`` (16 reads, then a 17th
     with a 4-entry FIFO stall the input about              reads outstanding                             that waits)
     4,100 cycles
5    One context copy serves two tiles in         high      A four-entry descriptor FIFO copies the       ``streams`` (alternating contexts,
     flight, and a late write changes a tile                context at a tile's first beat, and each      one-row tiles, a fifth tile that
     already streaming                                      pixel carries its descriptor index            waits), ``config`` (a write right
                                                                                                          after the context's tile)
6    Delay macros turned by 90 degrees have       high      The macros stay upright (second review, case  the placement stage's supply check
     their M4 rails parallel to the M5 straps               3), so M5 straps cross their M4 rails         in CI, and the sign-off grid and
     and get no supply                                                                                    macros checks
7    A three-high delay stack faces pins to its   medium    Upright macros in columns with their pin      ``scripts/check_floorplan.tcl``
     neighbours and, with the 10 um halo,                   edges facing routing channels (see the        (orientation, keep-out) and the
     overlaps the sensor keep-out by 10.7 um                floorplan document)                           global-route overflow in runs/
8    Write-strobe clock gates keep registers out  medium    Every gated register that resets has the      ``reset-x`` (four-state reset
     of reset, so safety_overtemp is unknown                reset in its gate's enable                    check on the RTL and netlists)
9    s_axis_tready accepts a beat as the          medium    Reset synchronisers assert asynchronously,    ``reset_core``, ``reset_both``
     unpacker enters reset                                  and s_axis_tready is low while the internal
                                                            reset is high
10   A sensor reset alone fakes a conversion      high      Four-phase request and acknowledge, both      ``reset_sensor``, ``reset_both``
     through the toggle handshake                           sides resetting to idle
11   Enable and interval cross as separately      medium    The control crosses as held data behind its   ``thermal``, ``reset_sensor``
     synchronised bits                                      own handshake and is applied whole
12   The 26-cycle latency has no fixed            medium    The delay read D is the cycle a pixel leaves  FIGURE latency_cycles in every run
     reference point                                        the delay's word register, and the result     (23)
                                                            leaves in D + 23
13   Resetting every register costs about 7,000   medium    Only control and valid registers reset        ``reset-x``, the cell count of the
     gates                                                                                                first synthesis
===  ===========================================  ========  ============================================  ==================================

Second review
-------------

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The last seven rows of a tile that ends a    high      Row r starts after the last beat of row        ``streams``, ``edges`` (every run
     frame have no later row to start them                  min(r + 7, last row) or after the previous     ends with a drain and no further
                                                            row's reads, whichever is later                input)
2    sensor_rst_n alone loses the sensor control  high      The clk side sends the control again after     ``reset_sensor`` (control kept,
     and can silence the alarm for good                     either reset, and marks the code invalid       enabled and disabled)
                                                            until a new one arrives
3    Delay macros turned by 90 degrees cannot be  high      Every macro is upright (R0, R180, MX or MY)    ``scripts/check_floorplan.tcl``
     made in a FinFET process                               in the floorplan                               (orientation)
4    rst_n falling just before an edge changes    medium    The synchroniser's output passes two more      ``reset_core``; the reset
     s_axis_tready and clock gate enables                   clk flops without asynchronous clear, so       synchroniser's cycle counts in the
     inside their setup window                              both edges of the internal reset are           specification
                                                            synchronous
5    After rst_n in mid-tile, the rest of the     medium    Pixel beats are discarded until a beat marked  ``reset_core``
     tile enters with no descriptor                         first-of-tile                                  (reset mid-tile)
===  ===========================================  ========  =============================================  ==================================

Review of the implemented floorplan
-----------------------------------

The third review read the documents, constraints and flow of the first
signed layout (sign-off run 6) and ran nothing. The closure runs that followed
are recorded in ``runs/closure.rst``.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The die was 234.144 x 168.480 um, 1.390:1,   medium    The die takes the aspect ratio in whole        ``scripts/check_floorplan.tcl``
     while the floorplan check measured the                 sites with a 2.16 um margin all round. The     (aspect on the die; it fails the
     core and placed the sensor against the die             check measures the die, and utilisation        old die with 1.390:1)
                                                            stays counted over the core
2    The floorplan document gave pin spans,       low       The figures are generated from the final DEF   ``make floorplan-note-check`` in
     column overlaps, logic widths and channel              into the floorplan tables, and the document    the project checks (fails on a
     faces that disagreed with the layout (five             points to them                                 moved macro)
     figures)
3    The sensor views gave code and done a        medium    The views give the stated 4 ns at every        sign-off slack, hold in both modes
     minimum clock-to-output of 4 ns at SS and              corner as the latest time, and the             at every corner; ``check_sensor``
     1 ns at FF, which no source states, so the             constraints put an early derate of 0 on the    (code and done, min)
     hold of the flops that take them was                   sensor's arcs, so that hold is timed from the
     assumed met                                            edge
4    Scan enable pins missed the 320 ps slew      medium    The flow leaves ``scan_en`` free and untimed,  sign-off electrical (sign-off run 7)
     limit: both modes hold it constant, so                 so repair sizes and buffers its tree for
     repair never saw its tree                              slew
5    Hold repair added 8,599 buffers, mostly on   medium    The 15 ps margin stays at the SRAM inputs      ``reports/cts_hold_classes.rpt``;
     scan hops that met hold, through a flat                alone, only failing ends are repaired, the     800 hold buffers (``runs/
     15 ps margin meant for the SRAMs                       chains are reordered by clock leaf, and the    closure.rst``)
                                                            HB delay cells serve hold repair
===  ===========================================  ========  =============================================  ==================================

Review of ECO band_write_delay
------------------------------

The plan of the first ECO on the released layout was reviewed in the same way
before its script was written, and its fixes are part of the ECO.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The inserted flops invert every bit, and     high      An inverter ahead of each data flop's D, and   sign-off equiv and rtl on the
     the valid bit has no reset: the kit's scan             a NOR2 of the old inverted valid net and the   ECO's netlist against the patched
     flops give only QN, so a disparity of                  core reset ahead of the valid flop             RTL; every bench run on the ECO's
     0x0010 is stored as 0xFFEF, and the                                                                   netlists (gatesim);
     assembly sees a pixel in every idle cycle                                                             ``make reset-x-netlist`` on the
     and none in a real one                                                                                ECO's netlist
2    The scan enable and clock pins of the new    medium    Each group of new enable pins gets a copy of   sign-off electrical and routing on
     flops join nets that the plan neither                  its leaf's driver on the same branch, at most  the ECO's database; ``make
     buffers nor routes again: 33 enable pins               24 pins each. Every net whose pins change is   scan-shift`` through every chain
     on one leaf pass 24 loads and the 320 ps               routed again, and the router keeps the other   of the ECO's netlist
     slew limit, and the clock and reset pins               wires
     are left without wires
3    The formula P = Lw - Lr + 1 gives 4 with     low       The specification states P = 3 as a number,    FIGURE latency_cycles 23 in every
     Lw = 6, while the scheduler still starts               and the zero margin between the last write of  bench run on the patched RTL
     at E + 3, so a bench written from the                  row r + 7 and the first read of row r
     formula reports 22 for a pixel at 23
4    The 1.0 layout has no free sites, since      low       The ECO takes out the fill and lays it again.  sign-off frozen on the ECO's
     its ECO stage fills every row, and a                   The placement freeze covers every 1.0 cell     database (no 1.0 cell moved, fill
     placement freeze that counts fill fails                but fill, which the check does not compare     not compared)
===  ===========================================  ========  =============================================  ==================================

The register file's missing order for a read and a write of one word on one
edge, which the ECO fixes, is covered by the bench run ``handoff`` and the
edges run with the patched register file model, which fail on release 1.0 and
pass on the ECO (*ECO band_write_delay: bench runs with an unordered band
register file*, and the fault of the ECO's sign-off configuration).

Review of at-speed capture
--------------------------

The plan for release 1.2, which adds the capture mode to the sign-off of the
1.1 layout, was reviewed with its limits before the constraints were written.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    Two-pulse patterns cannot launch from the    high      Two to four pulses at the functional period,   capture sign-off at SS, TT and FF;
     macros or the sensor. The macros are                   memory-sequential patterns for the macro       the capture endpoint list among the
     clocked with shifting addresses during                 paths, the macros' simulation models handed    views of release 1.2, each
     the load, so the interpolator register                 off as memory models, and each endpoint of     endpoint marked with its class
     fed by band bank 0 captures an unknown                 the long-path list marked as reached by
     word, and the endpoint list would offer                two-pulse patterns, by memory-sequential
     such endpoints as small-delay targets                  patterns only, or by no scan pattern
2    The limits do not require a capture mode:    medium    The capture entries stand in a locked limits   sign-off sdc check of
     with optional entries, a configuration                 file of their own, which the release 1.2       ``signoff/sfc_capture.toml``
     without a capture mode, or a capture SDC               configuration includes. The 1.0 and 1.1
     that defines only ``clk``, passes                      configurations are unchanged
3    The safety outputs lose their 20 fF load     low       A ``safety_*`` entry with a 20 fF load and     sign-off sdc check in every mode of
     in shift, where the ``safety_*`` entry                 no mode, ahead of the catch-all entries. The   the three configurations
     holds for function only and the catch-all              SDC of every mode already loads them with
     binds 10 fF                                            20 fF
===  ===========================================  ========  =============================================  ==================================

Review of the 1.2 GHz speed grade
---------------------------------

The plan for release 1.3, a speed grade of the block at 1.2 GHz, and its
limits were reviewed before the grade was built. Findings 31 to 35 of that
review are rows 1 to 5.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The bench counted sensor-clock times in 1.0  high      The grade's test patch, applied to its copy    all 11 runs at 0.833 ns in the
     ns clk cycles. At 0.833 ns the code after              of the sources, derives the clk cycles per     grade's sign-off (bench, gatesim,
     an enable write arrives after the enable               sensor period and every figure counted from    mutants, coverage); make grade-
     window closes, and the sensor reset needs              it from the period. The locked testbench is    cases-check, which regenerates the
     144 cycles against a limit of 128, so five             unchanged                                      cases at 1.0 ns and compares them
     of ten runs failed                                                                                    byte for byte
2    The supply is not a drop-in. The grade       medium    The integration notes give the grade's power,  sign-off IR drop and the sensor
     draws 1.20 times the power, and its own                its own drop per rail and at the sensor, and   check on the grade (run 14); make
     drop rises to 1.89% and 1.73% per rail and             the share left to the SoC grid, and take the   grade-lef-check
     to 0.49% at the sensor                                 supply off the drop-in list. The M8 and M9
                                                            pins stay in place
3    Closure steps judged at placement alone are  medium    Each run judged after the tree, after routing  grade runs g1 to g5; make slvt-
     too kind, and the SLVT work set is larger              and at sign-off; the SLVT work set counted     cones; the SLVT share check on the
     than a few cones                                       before any SLVT step (17,724 cells in the      grade (11.9%)
                                                            cones of 1,175 endpoints against 13,021
                                                            allowed). The bar of +45 ps at placement was
                                                            not reached (+33.6 ps at best)
4    The release run of four configurations       medium    Release 1.2 signed off first, at ca61d6f,      sign-off run 13, then run 14
     could not pass while the capture                       without the frozen table and its goals; the
     configuration kept its frozen table                    1.2 layout shown to be release 1.1's by make
                                                            capture-unchanged
5    A bound of 0.833 ns on every maximum delay   low       The constraints take the core period as        sign-off sdc check of the grade in
     clashed with the 1 ns bounds of the                    CORE_PERIOD, and every maximum delay is one    every mode (33 of 33)
     released constraints, in function and in               core period, reset ports and shift included
     shift
===  ===========================================  ========  =============================================  ==================================

Review of the metal-only ECO chain7_head
----------------------------------------

The plan for release 1.4, which moves chain 7's falling-edge flop to the head
of its chain by a metal-only ECO on the databases of releases 1.1 and 1.3, was
reviewed by reading the requirements, the plan and the kit's Liberty and SRAM
abstracts, with nothing run. The review found no fault. It recomputed the new
hops at the 10 ns shift period: ``scan_in[7]`` has about 2.0 ns of setup at
the falling edge against the 3.0 ns input budget, the hop from
``sensor_start`` has half a period (5 ns), ``scan_out[7]`` has about 7 ns,
every new hop has several nanoseconds of hold margin, and chain 7 takes 62
shift cycles.

The sign-off of both ECO layouts measured these hops in shift (sign-off runs
15 and 16, ``timing/shift/SS`` and ``FF``):

=======================================================  ============  ============  ============  ============
hop (1.0 GHz block)                                      setup SS      setup FF      hold SS       hold FF
=======================================================  ============  ============  ============  ============
``scan_in[7]`` to ``sensor_start`` SI, falling edge      +1.872 ns     +1.913 ns     +5.011 ns     +5.000 ns
``sensor_start`` to ``u_code_ack_sync.meta`` SI          +4.849 ns     +4.906 ns     +5.055 ns     +5.021 ns
``u_code_ack_sync.meta`` to ``elapsed[2]`` SI            +9.817 ns     +9.894 ns     +0.071 ns     +0.030 ns
``code_hold[7]`` to ``scan_out[7]``                      +6.770 ns     +6.870 ns     +0.156 ns     +0.077 ns
=======================================================  ============  ============  ============  ============

The third hop, which the review did not foresee, is a rising-edge to
rising-edge hop like any other in the chain, so its hold margin is tens of
picoseconds, not nanoseconds. The grade's hops are given in *ECO chain7_head:
layout runs h1 and h2*.

The hops are covered by the sign-off's shift timing at every corner, by
``make chain7-scan-shift``, which shifts a pattern through every chain of the
final netlist, by ``make chain7-capture-test``, which loads and unloads every
flop with a bit of its own and fails a flop without one, by ``make
chain-cycles-check``, which fails a chain whose shift cycles differ from its
flops, and by the sign-off fault ``chain7_tail``, in which that check fails
on the release 1.1 netlist.

Review of the memory self-test derivative
-----------------------------------------

The plan for release 2.0, a derivative of the 1.0 GHz block with a memory
self-test and spare cells, was reviewed by reading the requirements, the plan
and the kit's Liberty and SRAM abstracts, before its RTL was written. Findings
36 to 40 of that review are rows 1 to 5.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The power rule counted accesses. At 5.6 pJ   high      Each step's macro power, every access          ``model/test_selftest_model.py``
     a band access and 20 pJ a delay access,                weighted by its macro's energy, stays at or    (power of every step); ``make
     four delay macros at once draw 80 mW, and              below 39 mW: four band macros (22.6 mW) or     selftest-ir`` on the layout of
     the four macros of the bank under the                  one delay macro (20.0 mW) a step. The IR       release 1.4 and on the
     sensor put 22.6 mW beside its supply pins              check runs on every step before the schedule   derivative's own layout
                                                            went into the specification: at most 1.70%
                                                            on a rail and 0.47% at the sensor on the 1.4
                                                            layout
2    The idle condition missed a configuration    medium    Idle also requires no configuration read       bench run ``selftest``: reads
     read in the unpacker. A request taken then             between its acceptance and its response beat   accepted at A - 1 to A - 3 refuse
     would hold ``m_axis_tvalid`` low for the                                                              the request, at A - 4 it is
     run, and the read would never be answered                                                             taken, and every response is sent
3    The self-test's area had no basis, and       medium    The compare uses the bank's lane register and  first synthesis (778 cells, 126
     registering the compared words would take              the delay's word register, reading a band      flops more than release 1.1);
     640 scan flops                                         word once for each lane. The size was planned  floorplan check of the derivative
                                                            from flop and cell counts before the RTL       (56.2%)
                                                            (100 flops, 1,296 cells)
4    Chain balance of 1% could not include chain  low       The seven ``clk`` chains within 1% of each     floorplan check of the derivative:
     7, the 62 ``sensor_clk`` flops                         other. Chain 7 stays the ``sensor_clk``        1,294 to 1,295 flops, chain 7 at
                                                            chain, from its falling-edge flop              62
5    An overlapped band schedule met a decoder    low       Every macro gets at most one access a cycle,   bench run ``selftest``: decoder
     fault on one word, whose read and write on             a read or a write                              faults on adjacent and distant
     one edge give an unknown first failure                                                                addresses in band and delay
                                                                                                           macros; the model's check of one
                                                                                                           access a macro and edge; the
                                                                                                           band's RTL assertion, extended to
                                                                                                           the self-test
===  ===========================================  ========  =============================================  ==================================

Working through the plan during the design found more, each now in the
specification: a request decoded from the port register let a first-of-tile
beat in behind it, so ``s_axis_tready`` is low in the request's own cycle; the
first failure of some faults depends on the macros' start contents, so the
fault runs start from known contents; and an ``rst_n`` that falls in the
request's cycle reaches the internal reset two edges later, so the run starts
and ends at once. The testbench found that the down elements of a band step
reported the word address plus 128 in SELFTEST_STATUS, which was fixed in the
RTL patch.

Review of the over-temperature alarm release
--------------------------------------------

The plan for release 2.1, the metal-only ECO ``overtemp_release`` on release
2.0, was reviewed by reading the requirements, the plan, the thermal unit's
RTL, the testbench, the floorplan tables of release 2.0 and the kit's scan
flop, before the ECO was written. Findings 41 to 45 of that review are rows 1
to 5.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    The locked testbench checks the alarm of     high      The ECO's test patch replaces the check with   the 12 runs of the 2.1 sign-off on
     release 2.0 in every cycle. In the                     the hold rule, counting codes from the sensor  the RTL and, at gate level, on the
     ``thermal`` run, threshold 0 and code                  model's ``done`` events, and keeps every       ECO's netlist; ``overtemp_release``
     0x001 raise the alarm and threshold 0x200              stimulus. A code equal to the one shown is     starts with the ``thermal`` run's
     is then written, so release 2.1 keeps the              counted once in its arrival window, 43 to 48   stimulus; ``make
     alarm where the check wants it low; codes              cycles after ``done``. The RTL of release 2.0  otr-old-rtl-check``, where the RTL
     0x1FF, 0x200, 0x3FF and 0x000 leave it                 fails the patched check                        of release 2.0 fails the patched
     high on 0x000                                                                                         check in ``thermal`` and
                                                                                                           ``overtemp_release``
2    The version bump lies outside the ECO's      medium    The ECO takes an AOI21 and an inverter from    ``config`` and ``test_mode`` at
     logic. Bit 8 of BLOCK_INFO is a folded                 the spare group nearest the read data          gate level on the ECO's netlist;
     constant 0 in the D logic of the                       register of bit 8 and puts them on A1 of the   the sign-off's ``equiv`` and
     unpacker's ``resp_data[8]``, so an ECO                 register's last gate, which gives a 1 for a    ``rtl``; the ECO's record
     near the sensor alone reads 0x0210                     global read of index 3. No net of the netlist
                                                            carries that read, so one gate was not enough
3    The project's layout checks reject a spare   medium    The floorplan check, the floorplan note and    project checks and the floorplan
     flop on a chain: the floorplan check's                 the ECO's copy of the tracer count a spare     note on the ECO's final layout
     scan coverage goes negative, the note                  flop on a chain as a scan flop and keep the
     stops, and a new build name falls back to              unused ones apart; the ECO's build name takes
     the locked tracer                                      its own copy of the tracer
4    The nearest hop can be a port hop, and       low       The spare flops go only between two ``clk``    ``make chain-polarity-check``
     three inserted flops flip the chain,                   chain flops, and a spare inverter on the hop   against release 2.0's chain table;
     since every SDFHx1 inverts                             into the first of them keeps the polarity      the floorplan check's item for
                                                                                                           spare flops on scan-port hops; the
                                                                                                           drop-in check on the shift arcs
5    With conversions disabled a high alarm       low       Stated as the rule: a high alarm stays high    bench run ``overtemp_release``:
     never falls. At threshold 0x200, code                  until four codes below the threshold after     code 0x1FF held for three slots
     0x200 raises it, code 0x1FF counts 1 and               conversions are enabled again, or a reset,     with conversions off and the alarm
     conversions are disabled, so the code                  which keeps an alarm that no longer has a      checked high, then 0x1FE and 0x1FD
     stays valid and no code comes, while                   measurement behind it                          keep it high and 0x1FC drops it
     SENSOR_STATUS shows 0x1FF                                                                             as it arrives
===  ===========================================  ========  =============================================  ==================================

The sign-off allows 12 bench runs, and release 2.0 has 12, so the run
``overtemp_release`` takes the place of ``thermal`` in the ECO's copy and
begins with the whole stimulus of ``thermal``. The ``thermal`` case is still
generated and passes on the RTL of release 2.1 (``make otr-old-rtl-check``).

Review of the cost-down derivative
----------------------------------

The plan for release 3.0, release 2.1's function in a slot about 9% smaller,
was reviewed by reading the requirements, the plan, the locked limits, the
floorplan tables and documents of release 2.1, the floorplan script and check,
an early route record and the kit's SRAM abstracts. Nothing was run. The plan
first asked for a slot 15% smaller (at most 32,500 um2), and findings 46 and
47 moved it to 9% (at most 34,700 um2). Findings 46 to 49 of that review are
rows 1 to 4.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    Four band macros abutted bury two pin        high      Every width counted from pin edges (13.1 um    the floorplan script's width sums
     edges, so a bank row needs a street and                street, 6.6 um beside a band edge, 8.3 um      at every height, which stop the
     is 46.6 um wide. On the largest 1.4:1 die              beside a delay edge, 1.7 um for hold           floorplan when a gap is short
     under 32,500 um2 the 110.7 um east of the              buffers), bank 2 split around the sensor, the  (floorplan document, section
     sensor's blockage can't hold a delay pair              slot set at 34,700 um2; the width sums are in  Release 3.0); layout runs c1 to c4
     beside a bank row with release 2.1's                   the floorplan document, and trial floorplans   through global and detailed route,
     channel margins (114.9 um)                             went through global route                      with overflow per channel
2    Cells, taps and macros of 20,563 um2 over    high      Utilisation is the derivative's own target,    floorplan check on 3.0's placed
     the smaller core give 62 to 66%, but the               64% (specification, section Cost-down          and final layouts (64.3% in run
     floorplan check wants 56% and the flow's               derivative); the check and the flow take       c4), and on 2.1 still 56.3%
     sizing rebuilds the 38,226 um2 die                     each configuration's utilisation and die
                                                            area ceiling; 1.0 to 2.1 keep 56%
3    Global placement and global route can't      medium    The floorplan is checked against the flow's    ``make compact-pin-access``, run
     see macro pin access. The block's first                pin-access rules for every band pin edge and   by the place stage's rule before
     route left 1,548 markers at three band                 sensor pin before placement starts, and the    placement, with a moved macro that
     pin edges, and release 3.0 moves every                 first detailed route's markers are counted     must fail; ``make markers-per-edge``
     pin edge and the straps' offsets                       per macro pin edge                             on runs c2 to c4 (no marker)
4    "The same pin order along each side" is      low       The rule is dropped, since release 3.0 is not  the floorplan check's pin edges;
     measured by nothing, since release 3.0                 a drop-in. The pins keep their sides, and      the pin table of the floorplan
     has no frozen table and the flow places                their order follows the placement and is       tables of release 3.0
     pins by where their logic lands                        listed in the floorplan tables
===  ===========================================  ========  =============================================  ==================================

The review estimated the IR drop by current density at about 1.9% on a rail,
2.55% for self-test step 4 and 0.53% at the sensor. The first layout of the
derivative read 2.54% in the sign-off and 3.31% on VDD and 3.38% on VSS for
step 4 (run c2), over the limit, so the M7 straps went from 10.8 to 5.4 um
(runs/compact.rst).

Review of the cost-down speed grade
-----------------------------------

The plan for release 3.1, release 3.0 at 1.2 GHz in the same outline, was
reviewed by reading the plan, the locked limits, release 3.0's release run,
its self-test IR figures and drop map, the test patch of release 1.3 and the
2.1 case generator. Nothing was run. Findings 50 to 52 of that review are
rows 1 to 3.

===  ===========================================  ========  =============================================  ==================================
#    failing case                                 severity  fix                                            covered by
===  ===========================================  ========  =============================================  ==================================
1    Self-test step 4 scaled by 1.2 reads about   high      The grid is decided on a trial layout of the   the self-test IR check on every
     2.8% on VDD and 3.1% on VSS. Its worst                 grade at its power before timing closure, and  step of the trial (run k1: step 4
     node, macro 3 of bank 3, stands east of                reinforced only where its drop map shows.      at 3.11% on VSS) and of the release
     the last VSS strap on M9 and north of the              M8 and M9 straps may be added, never moved,    layout (k2: 2.81%), with the drop
     last on M8, and the plan froze M5, M8 and              if M6 and M7 can't reach the limit. The 3%     map and the overflow per channel
     M9 beside an east channel of 8.32 um                   is the block's own drop from its supply pins,  before and after
     against its 8.3 um need                                and the integration notes give the workload's  (``runs/compact_grade.rst``)
                                                            and the worst step's drop for the SoC
2    The rebased test patch can't pass a          medium    At 1.0 ns the rebased generator must equal     ``make compact-grade-cases-check``:
     comparison with the committed cases,                   the unrebased 2.1 generator for every run,     13 runs and 65 files equal at
     which hold version 0x01, and the defaults              with an altered copy that must fail. Every     1.0 ns, an altered window caught,
     of ``Overtemp.code`` bind the alarm's                  figure is read from the period when it is      201 windows at 0.833 ns equal to
     window before the period is set, so at                 used, and at 0.833 ns a check compares every   those derived from the period, a
     0.833 ns its windows stay at 1.0 ns                    written window with the figure derived from    window left at 1.0 ns caught
     values                                                 the period
3    The timing plan copies release 1.3's bar     medium    Each step is judged on the ECO stage's         runs k1 and k2, each with slack at
     of +45 ps at placement, which no later                 extracted figures and confirmed by a sign-off  placement, after the tree, after
     flow needed, and names only the full-adder             timing run. Synthesis takes both settings      routing, at the ECO stage and in
     bar for synthesis, where release 1.3 met                                                              sign-off; the first synthesis's
     its period only with the ports timed from                                                             figures (43,584 cells)
     the registers' edge
===  ===========================================  ========  =============================================  ==================================

The grid change is two M7 pairs over macro 3 of bank 3, so the supply pins
stay those of release 3.0. The first layout met the period with both
synthesis settings and the flow's own repair, so the SLVT and useful-skew
steps of release 1.3's plan were not needed.

Found later
-----------

These weaknesses were found in the implementation, each with what became of
it.

- The first views of release 3.0 failed the Liberty check at
  ``s_axis_tdata[63]``: the model's setup was 5.4 ps below the timing run's,
  where the worst path ran from a full adder's ``CON`` to its own ``SN``
  output. Releases 1.0 to 2.1 contain the same cell, and their views pass only
  because no worst port path runs through that arc. Release 3.0 is
  synthesized without it (``runs/compact.rst``, run c3).
- The first layout of release 3.0 dropped 3.38% in self-test step 4, over the
  limit, against the review's estimate of 2.55%. The M7 straps went from 10.8
  to 5.4 um, and step 4 then read 2.61% (runs c2 and c5).
- In run c4 the sign-off read one input port's hold 3.3 ps below the ECO
  stage's figure, where the margin was 3 ps. Release 3.0's ECO stage aims at
  6 ps. The cause of the larger gap was not found.
- The window check of release 3.1 compares the code windows, the spans with
  no code and the sweep offsets with the figures derived from the period. Of
  the idle waits it checks only that the outputs are read after the sensor
  reset's bound. Three waits stay counted in ``clk`` cycles as in release 1.3:
  ``idle(1000)`` in ``selftest``, which places the sensor reset inside the
  self-test run, ``idle(600)`` in ``thermal`` and the second ``idle(200)`` in
  ``test_mode``. Every run passes at 0.833 ns with them.
- In release 3.1 the ECO stage read hold at FF 1.1 ps above the sign-off
  (+6.06 against +5.0 ps), within the 1.5 ps that would call for a search of
  the cause (run k2).
- The Liberty check failed the shift models of release 3.1 at
  ``s_axis_tuser[2]``: the model's hold on the input's rise is 8.46 ps above
  the timing of the netlist view at SS, 6.21 ps at TT and 5.01 ps at FF. The
  model writer gives the run's figure with ``scan_en`` held at 0 and a figure
  between the two with the resets left free, though the timing run's paths
  and constants in the port's cone are the same in every mode, and the same
  writer gives the run's figure in ``func`` and ``capture``. With the last
  gate before ``u_unpack.row_max`` disabled, the writer gives 133.08 ps, the
  run's figure at the next endpoint, so the difference lies in that flop's
  hold check, where the run takes 6.22 ps from the cell's unconditional arc
  (clock slew 26.2 ps, data slew 10.4 ps) and the writer about 14.7 ps, which
  no hold table of the cell gives at those slews. Its cause inside the writer
  was not found. The three figures are waived by value with that
  reason (``handoff/liberty_waivers_3.1.tsv``), and a waiver with another
  figure fails.
- At 833 ps the capture endpoint list of release 3.1 stopped on a clock gate's
  enable inside the 20% window, for which it had no rule. A gate's enable
  decides whether its registers take the second pulse, so such an endpoint is
  now one of two-pulse patterns (3 in release 3.1). Earlier releases have none
  inside their window, and their lists are unchanged.

- The plan puts the read data register of BLOCK_INFO's version bit in the west
  strip. In release 2.0's layout ``u_unpack.resp_data[8]`` stands at
  (109.3, 86.1) um, east of the sensor, so the ECO took its two gates from group
  4_5, 6.6 um away, the nearest group to that register.
- Three hand-made mutants of the alarm's new lines survive the bench: dropping
  ``core_reset`` or ``sensor_reset_seen`` from ``code_mark``, and removing the
  reset of ``overtemp_count``. In each, the alarm and the count are cleared in
  the cycle after a reset anyway, because the code is then invalid, so no
  output changes. The terms stay in, since the ECO's gates must equal the RTL.
  The sign-off's own draw put no mutant on the new logic.
- The first control of the equivalence with spare flops mapped
  (``make otr-equiv``) swapped the two count bits. The check pairs registers
  by behaviour, and the swap only renames the count's states, so that netlist
  is equal at every port and the control could only end undecided. The
  control now puts the alarm register's D pin back on its net from before the
  ECO, and the check finds the difference at ``safety_overtemp``
  (``runs/otr.rst``; release run 24, ``runs/so24.rst``).

- In the grade, chain 7 did not end on the falling-edge flop
  ``u_thermal.sensor_start``, which then shared a load bit with the next flop,
  and the capture test failed its load of all ones. Every chain then ended on
  its falling-edge flops (grade run g5). In releases 1.0 to 1.2 it was last by
  chance. At the tail, that flop still shares a bit with the last rising-edge
  flop, whose capture never reaches ``scan_out[7]``. Fixed in release 1.4,
  which starts chain 7 on it.
- The three hops of the plan for release 1.4 would end chain 7 of release 1.1
  on ``u_thermal.u_code_ack_sync.meta``, a synchroniser's first stage, whose
  output must feed only the second stage. The ECO moves it behind the
  falling-edge flop, with a fourth hop.
- The locked capture bench stops ``sensor_clk`` high before its falling edge
  after a load and applies that edge before the unload, as a chain that ends
  on its falling-edge flop needs. With the flop at the head, the flop and its
  successor then hold one bit, and the bench's load of all ones fails on the
  1.4 netlists. The locked scan tracer counts the cycles from ``scan_in`` to
  ``scan_out``, 61 for chain 7 either way. Release 1.4 takes a copy of the
  tracer and both benches with the ECO's test patch, which counts the cycles
  that load and unload every flop (62) and pauses ``sensor_clk`` after its
  falling edge.
- With the views' parasitics the worst hold at FF reads +3.10 ps, against the
  sign-off's +1.35 ps, and OpenSTA's ``read_sdf`` leaves 9,192 cells of the SDF
  unannotated (release notes, release 1.2). The SDF of release 1.4 uses the
  ``/`` divider, and every cell is annotated when OpenSTA reads it back.
- In the derivative, the capture test's load of all ones unloaded 64 unknown
  bits, all of them ``u_band.bank_pixel``. The band's macro pins are driven by
  two independent sets of registers, the read registers in ``u_gather``
  (``band_read_enable``, ``band_read_macro``, ``band_read_address``) and the
  write registers of each column parity in ``u_band`` (``write_pending``,
  ``write_row``, ``write_index``). With every flop at 1, both select word 127
  of macro 3, the self-test's run flag makes every bank write, and the
  register file, which gives no order for the two, returns an unknown word.
  The pixel pipeline and the self-test schedule never reach that state, and
  the derivative's register file model is the first to return an unknown
  word for it. The band now drops a write to the word that its bank reads on
  the same edge (``write_blocked``), with no gate on the read data.
  ``make macro-pins-proof`` proves that no state of those registers gives a
  read and a write of one word of a band macro on one edge. The same proof
  finds such states in the band of releases 1.1 to 1.4 (the grade has the same
  band), whose capture test passed only because the locked model returns the
  old word. With the derivative's model, the 1.4 block's netlist unloads 32
  unknown bits from the same load, banks 2 and 3 of ``u_band.bank_pixel``, so the integration notes, section Scan, give the pattern generator
  its constraint for those releases. A delay macro has one port, so its pins
  select a read or a write and never both, in every release. A mutant that
  holds ``write_blocked`` at 0 changes no functional result, so only the
  capture test and the proof would catch it.
- Releases up to 3.1 clear the output stage on the internal reset, which is
  first high in cycle n + 2 when ``rst_n`` falls in cycle n. The register
  loaded at edge n + 2 still sends the beat due then, so ``m_axis_tvalid`` is
  high in the first cycle of reset, against the specification (Resets). The
  bench checked ``m_axis_tvalid`` in reset only from cycle n + 3, which hid
  it. The output data register's clock gate followed ``send`` alone, so it
  loaded results that the reset dropped, and a self-test run after such a
  reset held one of them on ``m_axis_tdata``. Release 3.2 clears the output
  stage from the synchroniser's third stage, a cycle ahead, and closes that
  gate in reset. Its bench checks from cycle n + 2 (``reset_core``,
  ``reset_both``) and requests a run after a reset that cut a result in
  flight (``selftest``). The three faults of release 3.2's configuration
  rebuild the copy with the 3.1 RTL and must fail these runs.
- The band hand-off checks of releases up to 3.1 kept band rows in 6 bits, so
  band row 64 took the read marks of row 0 in a word that the 1-pixel rows in
  between did not write again, and the assertion "no read of the word for
  this row before this write" fired on legal input (tiles 2 x 1, 1 x 63, 2 x
  1). The data path was right. Release 3.2's checks count rows past the wrap,
  and ``handoff`` runs those tiles and mixed widths over 384 band rows with
  the assertions on.
- In a four-state simulation of release 3.1, ``m_axis_tvalid`` is unknown in
  cycle 2 after power-up, because the output register is first cleared at
  edge 3. The two-state bench did not show it. Release 3.2 clears it a cycle
  earlier.
- The bench compares ``m_axis_tdata`` with the last beat sent only inside a
  self-test run's hold window, since the specification gives no rule for it
  in reset or when idle. It cannot see the band hand-off itself and relies on
  the RTL's assertions for it.
- Release 3.2's case generator writes release 3.1's cases byte for byte for
  the ten runs that its test patch does not touch (56 of 65 files equal, the
  others those of ``handoff`` and ``selftest``), as a one-off comparison of the
  two build folders showed. No make target repeats that comparison.
- ``scan_en`` was held by case analysis in every mode, so no mode timed it,
  while the specification (Test) times it against the shift period. Untimed,
  the tree of release 3.2's first layout reached its farthest enable in 1.26
  ns. Release 3.2's shift mode bounds it by one core period, the longest
  bound that the limits allow, to every scan enable and clock gate test
  enable, and the flow builds its tree for that bound (``runs/output_reset.rst``).
- At W = 1 the last band read of row r - 1 and the write that replaces its
  row fell on the same edge in release 1.0, which relied on the register file
  returning the old word. Fixed in release 1.1 by ECO band_write_delay, which
  writes one edge later (see the review of the ECO above).
- While 16 configuration reads are outstanding, every pixel beat loses one
  cycle, because ``s_axis_tready`` cannot depend on the offered beat within
  the port budgets. Pixels then run at half rate until responses leave.
- Under a random two-state start, the RTL's assertions can fire in the first
  two clock cycles, before the reset has acted (``bench-random``, 3 of 8
  seeds). The bench itself passes on every seed.
- A conversion cut off by ``sensor_rst_n`` could finish after the restart,
  because the sensor has no reset. The scheduler now waits 64 cycles after the
  reset (``reset_sensor``).
- At power-up with both resets at their old minimum, a request left in the
  handshake could be taken. ``rst_n`` must now stay asserted until
  ``sensor_rst_n`` has been asserted for four sensor clocks (``bench-random``).

Surviving mutants
-----------------

The bench catches every mutant of the sign-off's draw but one of the 20 in
control logic (mutant 107 of sign-off run 5's mutant log). The survivor sits in
the row test of ``sfc_gather``, which marks an endpoint below the tile's last
row::

    wire row_high = read_last_known & ~far_y[13] & (far_y > {2'd0, read_last_row});

It holds ``read_last_known & ~far_y[13]`` at 1, so ``row_high`` becomes
``far_y > {2'd0, read_last_row}`` alone. ``row_high`` reaches the outputs only
through ``out_of_tile``, which stops the band reads (``fetch``) and becomes
``gather_out_of_tile``, reject reason 4 in ``sfc_check``. No input sequence
changes either, for the reasons below, so no test can catch the mutant.

- ``far_y[13]`` is set only when the endpoint row is negative, because
  ``read_y`` is at most 4,095 and ``step_y`` lies between -32 and +31. Then
  ``row_low = end_y[13]`` is set as well, and ``out_of_tile`` is 1 in both
  designs.
- ``read_last_known`` is 0 only for a row that the read scheduler of
  ``sfc_delay`` released through ``rows_ahead``, that is with
  ``tile_rows_done >= read_row + 8`` while the tile is still open. The
  unpacker (``sfc_unpack``) writes ``last_row_entry`` with its ``row`` at
  every ``take_pixel``, so ``read_last_row``, which travels with the pixel from
  that issue, is at least ``read_y + 7``. Later pixels of the row are issued
  with the same or larger values, and once the tile ends ``read_last_known``
  is 1.
- A pixel inside the band has ``flow_v`` between -112 and +112, so
  ``step_y`` is at most 7, with ``use_row1`` clear at 7, and ``far_y`` is at
  most ``read_y + 7``. The mutant's comparison is then false, as in the
  design.
- A pixel outside the band already has ``fetch`` at 0 through
  ``out_of_band``, and ``sfc_check`` gives reason 3 (``gather_out_of_band``)
  before reason 4, so the changed ``gather_out_of_tile`` is never seen.

The guard is redundant in this design. While the last row is unknown, the
scheduler's lead of eight rows keeps every endpoint inside the band within the
rows already received.

The ECO's sign-off draws its mutants from the patched RTL. Its draw keeps
mutant 107, and adds one survivor among the 30 over all modules, mutant 4 in
the new stage of ``sfc_band``::

    wire stage_close = stage_row_end | (stage_lane == 2'd3);

Stuck at 1, it closes the word at every pixel, so each word is also written
early with its first lanes and stale upper lanes, and ``other_closes`` never
fires. The last write of every word carries the same data as in the design, at
the same edge or one edge earlier. The early writes change no output, because
by the read schedule every read of the slot's old row is issued by edge A + 4,
where A is the acceptance of the first beat of the new row, and the new row is
read only after its last write. Assertions in the band's assertion block check
both facts in every bench run: each read of a slot's old row is issued by edge
A + 4, and each read of a word finds it last written for the row of the read,
with no write for that row at the edge of the read or later. They hold in all
11 runs of the ECO, and also with the mutant in place, so mutant 4 still
survives the sign-off's draw and no test can catch it (*ECO band_write_delay:
bench runs with an unordered band register file*, section Assertions on the
read schedule).
