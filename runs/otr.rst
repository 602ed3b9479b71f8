ECO overtemp_release: trials o1 and o2, sign-off run 22
=======================================================

The ECO holds the over-temperature alarm for four codes below the threshold
and sets BLOCK_INFO's version to 0x03, with spare cells of release 2.0 wired
on a copy of its routed database (``make otr-layout``). Both trials ran the
ECO stage at 8 threads. The figures of o1 are the stage's own, after
extraction at both corners with scan_en free.

Trial o1
--------

The first patch used six NOR2 and three AOI21 for the count's two XOR terms,
which three groups can't hold, so the stage spread its gates over six groups
and drove the carry net from a NOR2xp33 in group 5_2, 38 um from its loads.
The three spare flops were stitched straight into the hop, with the inverter
on its last new hop.

::

    eco routed: setup 34.5 ps, hold -1.0 ps, failing ends 0 setup and 1 hold,
      limits broken 3 slew, 0 capacitance, 0 fanout
    spare_3_3_aoi/A2   320.0  339.0  -19.0 (VIOLATED)
    u_unpack.g_context[6].cx[14]/QN -> spare_4_2_flop/SI  -1.0 ps (fast),
      clock at the spare flop 156.2 ps against 125.4 at the launch

Trial o2
--------

Two changes went into the next run. The XOR terms are written as an AOI21
whose B input is the carry itself, which needs no inverted mark and gives the
patch exactly one NAND2, one NOR2 and one AOI21 per group and two inverters,
so that three groups can hold the alarm logic. The chain inverter moved to the
hop into the first spare flop, whose clock leaf is 31 ps later than the launch
flop's, so the inverter's delay counts against hold.

::

    eco routed: setup 34.5 ps, hold 3.1 ps, failing ends 0 setup and 0 hold,
      limits broken 0 slew, 0 capacitance, 0 fanout
    eco: 21 spare cells in 5 groups, 44 nets routed again
    rerouted nets: 49 of 47105 nets differ (21 new, 23 pins, 5 wiring only)

The o1 stage first removed the tie nets that the flops' D, SE and SI left,
which the frozen check then counted as 9 removed cells, since a cell without
a net is not in the netlist. The stage now keeps them with no load.

Sign-off run 22
---------------

``signoff run signoff/sfc_mbist_overtemp_release.toml --record`` on o2 gave
SIGNOFF PASS, 31 checks (antenna and levels N/A, the record written), in 23
minutes. Frozen kept the base layers, clock tree, ports, pins, pin order and
outline of release 2.0, with 0 cells added, removed, resized or moved and 49
nets rerouted. ``equiv`` and ``rtl`` matched the spare flops to
``code_mark`` and ``overtemp_count`` without a mapping; ``rtl`` proved 9,137
registers' clocks and resets and left 835 of 30,669 compare points, all in
``u_check``, to 64 random runs, as in release 2.0.

=================  ========================  =========================
figure             release 2.0 (run 21)      release 2.1 (run 22)
=================  ========================  =========================
setup SS, TT, FF   +42.2, +207.9, +280.7 ps  +42.2, +208.1, +280.4 ps
hold SS, TT, FF    +10.7, +6.7, +1.93 ps     +10.5, +6.7, +1.93 ps
shift setup SS     +848.3 ps                 +848.2 ps
IR drop            1.59% VDD, 1.46% VSS      1.59% VDD, 1.46% VSS
power              164.0 mW                  164.0 mW
bench, gatesim     16, 24                    16, 24
coverage           1,118 lines, 499          1,122 lines, 501 branches
                   branches, 100%            100%
fault              compare never fails       alarm falls on the third
                                             code, caught
=================  ========================  =========================

``make otr-paths`` reads the slack at the nine endpoints that the ECO changed
from the run's timing tables: setup +179.0 ps at SS, at ``resp_data[8]`` from
``port_dest[0]``, and hold +5.3 ps at FF, at the first spare flop's SI from
``cx[14]``, the same in ``func`` and ``capture``. The project checks, the
self-test IR check (worst step 4 at 2.17%), the run through the chains, the
alarm check against the RTL of release 2.0, the views (46, manifest PASS) and
the drop-in check against release 2.0 (0 of 8,718 tables moved by more than
5 ps) passed on the same layout. The sign-off has no item for the mutants of
the new logic. Its draw put none on them, so 22 mutants of the new lines were
run by hand through the thermal runs: 19 are caught by ``overtemp_release``,
and the 3 that survive drop a reset term that changes no output (the design
review, section Found later).

``make otr-equiv`` (``scripts/map_spare_flops.py``, then the equivalence
check at 4 threads) proved the final netlist, with ``spare_4_2_flop``,
``spare_4_3_flop`` and ``spare_3_3_flop`` renamed to ``code_mark``,
``overtemp_count[0]`` and ``overtemp_count[1]`` from the ECO's record, equal to
the synthesized 2.1 RTL. Its first control, the same netlist with the two count
bits swapped, ended undecided after the checker's budget of 1,200 s (397
compare points open). That control was wrong: the check pairs registers by
behaviour, and swapping the two bits only renames the count's states, so the
swapped netlist is equal at every port and could never give a difference. The
whole target then took 23 minutes beside a release run, and failed on it.

The control now puts the alarm register's D pin
(``u_thermal.stage_overtemp$_DFF_P_/D``) back on its net from before the ECO
(``_41109_``, from the record's pin line), which is the 2.0 alarm that follows
every code (``map_spare_flops.py --undo``). Run on 2026-12-24 at 4 threads on
the run 22 layout: the mapped netlist was proved equal to the 2.1 RTL in about
30 s, and the control ended NOT-EQUIVALENT (exit 1) in about 80 s, with the
difference at port ``safety_overtemp``. ``make otr-equiv`` passed.
