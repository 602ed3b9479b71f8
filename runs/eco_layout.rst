ECO band_write_delay: layout runs e1 and e2
===========================================

The ECO starts from the routed and filled 1.0 database (``build/sfc/final.odb``,
final DEF sha256 ``8fa43ad5...``) and inserts the 31 stage registers that
synthesis keeps of the patched RTL (see the floorplan document, section ECO
band_write_delay). Both runs used 8 threads. The ECO script's own figures come
from extraction with the kit's rules under the sign-off's constraints, and the
sign-off's from ``signoff run signoff/sfc_band_write_delay.toml``.

Run e1: every stage behind its input register
---------------------------------------------

Each stage joined its input register's chain right behind it. The script
added 70 cells, and the routed repair added 5 hold buffers and resized 2
cells. Detailed routing of the 117 changed nets ended with 0 violations after
5 iterations, in seconds. The sign-off's layout checks passed
(``--only frozen,equiv,structure,slack,electrical,placement,routing,goals``),
but the project's floorplan check failed the chain balance::

    FAIL  scan balance: clk chains hold 1272 to 1287 flops

The input registers lie on four chains, and chain 3 holds 15 of them. The
check allows the ``clk`` chains to differ by one flop and 1% of the longest,
13 flops at this length. The run also showed that the frozen table's
exception for fill matched nothing, because the placement check does not
compare fill::

    FAIL  frozen       5 of 6 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*

Run e2: chains within the balance target
----------------------------------------

The script now traces the chains first. A stage joins its input register's
chain unless that chain would then break the balance target, and it then
joins the nearest flop of a ``clk`` chain with room, one whose hop to the next
flop can be moved apart from its functional loads. Stages whose own hop can't
be moved are placed first. Two stages were moved::

    eco: u_band.stage_row_end$_DFF_P_ joins chain 1 behind u_gather.band_read_macro\[0\]$_DFF_P_, 1.2 um away
    eco: u_band.stage_valid$_SDFF_PP0_ joins chain 4 behind u_band.g_parity\[1\].write_index\[0\]$_DFFE_PP_, 4.2 um away
    eco: scan chains hold 1278, 1275, 1281, 1285, 1274, 1272, 1273, 62 flops with the stages

The fill exception was removed. The ECO script's counts::

    eco before: setup 24.1 ps, hold 3.1 ps, failing ends 0 setup and 0 hold, limits broken 0 slew, 0 capacitance, 0 fanout
    eco routed: setup 24.3 ps, hold 2.8 ps, failing ends 0 setup and 0 hold, limits broken 0 slew, 0 capacitance, 0 fanout
    eco repaired_1: setup 20.3 ps, hold 3.1 ps, failing ends 0 setup and 0 hold, limits broken 0 slew, 0 capacitance, 0 fanout
    eco: 1 repair rounds, 75 cells added in all

The whole sign-off of the ECO's configuration on this layout passed 30 checks
in 19 minutes 45 s, and failed only the record, which had no row for the
configuration yet. The project checks passed on it, but for the floorplan
tables, which were then generated from its DEF and committed. A second run of
``make eco-layout`` in another folder gave the same final DEF (sha256
``ce525792...``).

=======================  ================  ================  ================
figure                   release 1.0       run e1            run e2
=======================  ================  ================  ================
setup at SS, sign-off    +25.1 ps          +27.7 ps          +26.2 ps
hold at FF, sign-off     +1.5 ps           +1.3 ps           +1.4 ps
cells added              -                 75                75
cells moved              -                 0                 0
cells resized            -                 2                 2
nets rerouted            -                 142               143
placed cells             40,618            40,693            40,693
clk chains, flops        1,272 to 1,273    1,272 to 1,287    1,272 to 1,285
scan balance             pass              FAIL              pass
=======================  ================  ================  ================

The goals of the ECO's configuration are set from the patch's own count. The
patch adds 70 cells (31 stage registers, 30 inverters, one NOR2 and 8 scan
enable leaf buffers) and changes the pins of 119 nets. The goals allow 80
cells added, 0 moved and 160 nets rerouted, which leaves room for 10 hold
buffers of the routed repair and the wires that the router and the repair
move around the changed nets.

The eight new leaf buffers are copies of the leaf drivers of the input
registers' enable pins (one INVx8, one INVx2, four BUFx10 and two BUFx12),
with 1 to 11 pins each. Several copies drive only one or two pins, which a
merge by place would have saved, and the copies keep the leaf drivers' sizes.

Not checked in these runs: antenna rules, which the kit has none of.
