ECO band_write_delay: bench runs with an unordered band register file
======================================================================

The band register file has separate read and write clocks, and its views give
no order for a read and a write of one word on one edge. Release 1.0 meets that
case at W = 1 with a beat every cycle, where the last band read of row r - 1
and the first band write of row r + 8 fall on one edge and one word, and again
through the row stall when a narrow tile follows a wide one. Its register file
model returned the old word there, so the bench could not see the hazard. The
ECO's register stage on the band's input moves every band write one edge later
(see the specification, section Band hand-off).

The test patch of the ECO makes the model return an unknown word to a read of
an address that is written on the same edge. Only the written bits are unknown.
Under Verilator, which has no X, the model returns the inverse of the old word
instead. The hand-off assertion of the band now fails for a read and a write of
one word of one register file on one edge. The patch also adds the bench run
``handoff`` to the copy's design description. Its case is written by the case
generator and contains a 1 x 40 tile whose rows 7, 12 and 17 read seven rows
up, then 1-wide tiles after tiles of 16, 512 and 3 columns whose last column
reads column 0 seven rows up. The run ``edges`` already reaches the row stall
case twice, but no run had a 1-wide tile tall enough for the first case.

Synthesis of the copy with ``rtl.patch`` alone
(``make eco-synth ECO_BUILD=build/eco-synth-rtl ECO_PATCHES=eco/band_write_delay/rtl.patch THREADS=4``)
and with both patches (``make eco-synth ECO_BUILD=build/eco-synth-fresh THREADS=4``)
gives the same netlist, byte for byte (MD5 ``b58b913e9f0bbf7eaab708a51f44e36a``,
35,395 cells), so the test patch changes nothing that is built.

Release 1.0 with the new model
------------------------------

The copy with the test patch alone was made by
``make eco-sources ECO_PATCHES=eco/band_write_delay/test.patch ECO_BUILD=build/eco-bench-frozen``
and run by the bench's make file pointed at it::

    make -f tb/bench.mk bench BENCH_BUILD=build/eco-bench-frozen/bench \
        BENCH_RTL="<files of build/eco-bench-frozen/src/design.json>" \
        BENCH_MODELS="$(echo build/eco-bench-frozen/src/tb/models/*)" \
        BENCH_SOURCES=build/eco-bench-frozen/src/tb/sfc_tb.sv \
        BENCH_RUNS="workload edges gaps config streams reset_core reset_sensor reset_both thermal test_mode handoff"

Nine runs pass and two fail at the new assertion::

    bench: edges          FAIL    0.04 s
    [699000] %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.
    bench: handoff        FAIL    0.02 s
    [222000] %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.

The same program, run as
``build/eco-bench-frozen/bench/obj/bench +test=handoff +period_ns=1 +verilator+error+limit+100``
(and alike for ``edges``), goes on past the assertions, and every meeting gives
a wrong result 20 cycles later, when the pixel leaves. In ``handoff`` these are the three rows of the 1-wide tile, two
rows after each wide tile, and nine in all::

    [222000] %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.
    BENCH FAIL [242] result 7 (tile 0, column 0): got 0000fbf100520196 user 000 last 1 dest 0, expected 00000000fff60000 user 000 last 1 dest 0
    [502000] %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.
    BENCH FAIL [522] result 167 (tile 1, column 15): got 0000f852ff4605d6 user 000 last 1 dest 1, expected 00000000ffedffd7 user 000 last 1 dest 1
    [8762000] %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.
    BENCH FAIL [8782] result 4339 (tile 3, column 511): got 0000fde6ffd1ffbd user 000 last 1 dest 2, expected 00000000fffbfe7b user 000 last 1 dest 2
    BENCH FAIL with 9 errors

In ``edges`` the two meetings are the 8 x 9 tile before the 3 x 2, 2 x 1 and
1 x 7 tiles, and the 8 x 12 tile before the 3 x 3 and 1 x 9 tiles. Both give a
wrong result (results 258 and 13785).

Every run on the ECO
--------------------

``signoff run signoff/sfc_band_write_delay.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-eco-ci``
ran on the copy with both patches and ended in SIGNOFF PARTIAL with every item
passing. The first column is the 1.0 run above. Cycles and figures are those of
the ECO, and the nine runs that pass on 1.0 print the same cycle counts.

============  ===================  ======  =======  ==============  ================
run           1.0 and test patch   ECO     cycles   latency_cycles  pixels_per_cycle
============  ===================  ======  =======  ==============  ================
workload      pass                 pass     29,046  23              1.000
edges         FAIL, assertion      pass     27,396  23
gaps          pass                 pass     27,013  23
config        pass                 pass      5,898  23
streams       pass                 pass      9,291  23
reset_core    pass                 pass     15,090  23
reset_sensor  pass                 pass    436,210  23
reset_both    pass                 pass    347,947  23
thermal       pass                 pass    262,530  23
test_mode     pass                 pass     75,803  23
handoff       FAIL, assertion      pass      9,434  23
============  ===================  ======  =======  ==============  ================

The eleven runs take 11.3 s of simulation together. Coverage is 955 of 955
lines and 407 of 407 branches. The bench catches 29 of the 30 mutants over all
modules (96.7 %, bar 85 %) and 19 of the 20 in control logic (95 %, bar 70 %).
The whole run took 3 min 9 s on 4 cores (design 24 s, bench 53 s, coverage
54 s, mutants 187 s).

Two mutants survive::

    note: survivor 4 (all): .../sfc_band_write_delay/src/rtl/sfc_band.v:79: u_band.stage_close stuck at 1
    note: survivor 107 (control): .../sfc_band_write_delay/src/rtl/sfc_gather.v:70: 'read_last_known & ~far_y[13]' stuck at 1 ...

Mutant 107 is the one of release 1.0 (see the design review, section Surviving
mutant). Mutant 4 is new with the stage. It closes the word at every pixel, so
each word is also written early with its first lanes and stale upper lanes, and
``other_closes`` never fires. The last write of every word carries the same
data as in the design, one edge earlier or at the same edge. The early writes
change no output, because by the read schedule every read of the slot's old
row is issued by edge A + 4 of the first beat of the new row (A), and the new
row is read only after its last write. No test can therefore catch it, and
none was added for it.

The fault and the netlists
--------------------------

The fault ``band_write_stage_removed`` of the ECO's sign-off configuration
remakes the copy with the test patch alone.
``signoff run signoff/sfc_band_write_delay.toml -j 4 --only faults --out build/signoff-eco-faults``
needs no layout and passed in 72 s::

    PASS  faults       1 of 1 items passed, 72 s
            pass band_write_stage_removed: caught by bench:run/test=handoff: %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.

Its copy failed ``edges`` and ``handoff`` and passed the other nine runs. The
netlist simulations of the sign-off use the same model under Verilator, where
the band's two clock pins hang on different leaves of the tree. Copies of the
ECO's configuration in the build folder, with the runs cut to ``edges`` and
``handoff``, were run with ``--only gatesim`` on four netlists, each from three
random starts and from all ones:

==================================================  ======================================
netlist                                             result
==================================================  ======================================
1.0 synthesis, ``build/sfc/synth.v``                both runs FAIL, the same nine wrong
                                                    results of ``handoff``
1.0 layout, ``build/sfc/final.def``                 both runs FAIL, the same results
ECO synthesis                                       both runs pass
ECO layout in progress, not signed off              both runs pass
==================================================  ======================================

Under the four-state simulator (the ``sim_run`` command line of the tools'
make include, with the copy's files and ``--top sfc_tb +test=handoff``) the
model returns X, and on 1.0 the results of ``handoff`` carry it
(``got 0000xxxxxxxxxxxx``). The ECO passes ``edges`` and ``handoff`` there with
no failed assertion.

Assertions on the read schedule
-------------------------------

The argument that mutant 4 changes no output rested on two properties of the
read schedule that no check held. The test patch now adds them to the band's
assertion block, after the hand-off assertions, so that every bench run checks
them in each bank:

- Every read of band row g is issued by edge A + 4, where A is the edge that
  accepts the first pixel of row g + 16, which takes the same slot
  (``pixel_valid`` with ``pixel_col`` 0 in cycle A). A read is issued at the
  edge that samples its ``read_enable``.
- Every read of a word for row g finds the word last written for row g, and
  no write of the word for row g comes at the edge of the read or later. A
  word is one address of one macro, and the row of a write is taken from
  ``written_band_row`` in the cycle after the write.

The checker keeps the row and acceptance edge of the newest row in each slot,
and the row of the last write and a read flag for each of the bank's 512
words. It reads only signals that release 1.0 also has, so the test patch
still applies to the frozen sources for the sign-off's fault. Synthesis of the
copy with both patches
(``make eco-synth ECO_BUILD=build/work/eco-synth-new THREADS=4``, 7 s) still
gives MD5 ``b58b913e9f0bbf7eaab708a51f44e36a`` with 35,395 cells, so the
checker adds nothing that is built.

``signoff run signoff/sfc_band_write_delay.toml --only design,bench,mutants,coverage -j 4 --out build/so-mut4``
passed every item in 2 min 21 s (design 4 s, bench 24 s, coverage 30 s,
mutants 140 s)::

    PASS  coverage     3 of 3 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 140 s
            note: survivor 4 (all): .../sfc_band_write_delay/src/rtl/sfc_band.v:79: u_band.stage_close stuck at 1

=====================  ==================  ==================
item                   before              with the checker
=====================  ==================  ==================
bench runs passed      11 of 11            11 of 11
cycles and figures     as in the table     the same in every run
coverage, lines        955 of 955          985 of 985
coverage, branches     407 of 407          421 of 421
mutants, all           29 of 30            29 of 30
mutants, control       19 of 20            19 of 20
survivors              4 and 107           4 and 107
=====================  ==================  ==================

The 30 new lines and 14 new branches are all reached. A run of the same draw
on a copy with the old test patch gave the same mutants, verdicts and catching
runs, line for line in ``mutants.csv``. The eleven runs also pass in the
four-state simulator with no failed assertion.

In a copy with ``stage_close`` tied to 1, all eleven runs pass with no failed
assertion, under Verilator and, for ``edges``, ``handoff`` and ``workload``,
the four-state simulator. In ``edges`` the mutant writes a word again for the
same row 13,861 times, and no read falls between two such writes. Mutant 4
therefore still survives. Only ``edges`` (9 reads) and ``handoff`` (17) read
an old row at edge A + 2 or later, the latest of them at exactly A + 4, and in
both the closest read follows the last write of its word by one edge. These
counts come from a copy with print statements that is not part of the project.

Each assertion was seen to fail on a broken copy in the build folder, with the
bench stopping at the first failed assertion. Line numbers are those of the
patched ``sfc_band.v``: 312 for the old row, 314 for the last write seen by a
read, and 318 for a write after a read (320 in the last copy, which adds two
lines above it).

========================================  ==========================================
broken copy                               first failed assertion
========================================  ==========================================
row stall one row short: row g starts     ``edges``: line 312 at 501 ns, bank 3, before
once the reads of row g - 10 are issued   any other; ``handoff``: line 229
                                          (overwritten), with 312 and 314 on that edge
write address with slot bit 2 in place    every run: line 314, before any wrong result
of bit 1
every band write repeated two edges       ``edges``: line 320 at 349 ns, bank 3; the
later, with the word then in the write    other ten runs pass
register
========================================  ==========================================

Run on past the first error, ``edges`` of the first copy fails line 312 14
times, 229 and 314 three times each, and gives one wrong result. The
four-state simulator fires the same assertions in these copies.

The copy with the test patch alone
(``make eco-sources ECO_PATCHES=eco/band_write_delay/test.patch ECO_BUILD=build/work/eco-frozen``)
still fails ``edges`` and ``handoff`` at line 208 alone, where the read and
the write of one word meet, and passes the other nine runs. The read schedule
of release 1.0 is the same, so the new assertions hold there.
``signoff run signoff/sfc_band_write_delay.toml -j 4 --only faults --out build/work/so-faults``
passed in 32 s::

    pass band_write_stage_removed: caught by bench:run/test=handoff: %Error: sfc_band.v:208: Assertion failed in sfc_tb.dut.u_band.g_bank[0]: 'assert' failed.

Not checked
-----------

- The whole gatesim check on the ECO's signed layout, which was not finished
  at the time of these runs.
- The four-state branch of the model in a sign-off check, since every sign-off
  simulation runs under Verilator.
- A proof for mutant 4, which the sign-off left undecided. The assertions
  check the two properties in the bench's cases only, and the first of them is
  reached only in ``edges`` and ``handoff``.
