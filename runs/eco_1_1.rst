Revision 1.1 ECO on the routed 1.0 layout
=========================================

Revision 1.1 (STATUS bit 5 ``lost`` and ID 0x414D_5302, the plan, section
Revision 1.1) was made as a metal-only ECO on the routed 1.0 database of the
release build (routed DEF sha256 4c806e5511bb). This record covers the four
versions of the ECO script that were run on it, from commit 1845c17 to
cde65f8, and the sign-off checks that decided between them. The checks named
below ran with ``signoff run signoff/amasya_1_1.toml --only ...`` on each
layout, and the last layout went through ``make eco-signoff`` at commit
a5fbe53.

The patch
---------

``make eco-synth`` synthesizes the 1.1 RTL with the 1.0 script (23,544 cells,
two more than 1.0). ``make eco-patch`` then compares the next-state function
of every register of that netlist with the routed 1.0 netlist, over 2,048
random values of every register output and input with ``scan_en`` held low
and ``test_mode`` left free. The comparison is exact for the 5,321 registers
that both hold and finds what the RTL patch changes and nothing else::

    eco_patch: 5321 registers compared, 3 changed, 1 new, 1 in the layout alone
    eco_patch: in the layout alone and not a free spare: spare_41_4

``spare_41_4`` is the spare flop whose clock net also drives the ``rsp_clk``
driver (the forwarded clock's tap), so the script does not count it as free.

A first cut of the changed registers' cones at nets that the layout already
has left 36 gates of the 1.1 read multiplexer above the cut, because
synthesis had rebuilt the whole multiplexer of bits 0, 1 and 5. The script
therefore keeps each changed register's old next value and finds one repair
term for it, a product of layout nets that holds on every pattern where the
register changes and on none where it must not. It walks 2,048 more patterns
out from those where old and new differ, so the term is tested where it
matters. The terms, in the names of the layout:

.. list-table::
   :header-rows: 1

   * - register
     - new next value
     - reading
   * - ``spi_rdata[0]``
     - ``_16407_ & !(!_16361_ & !_16402_)``
     - old value, cleared by a read of address 0x00
   * - ``spi_rdata[1]``
     - ``_16437_ | (!_16361_ & _16403_)``
     - old value, set by a read of address 0x00
   * - ``spi_rdata[5]``
     - ``_16509_ | (_16385_ & _16403_ & lost)``
     - old value, set by a read of address 0x03 while ``lost`` is 1

The new flop's cone, cut at layout nets, is six gates over the five skip
count bits, ``spi_wdata[5]`` and the host write decode. The whole patch,
mapped by ABC onto the spare cells' masters, is 20 gates, and it equals the
1.1 netlist at its five outputs on every pattern. Sign-off's ``equiv`` proves
the ECO layout equal to the 1.1 netlist (6 of 6), and ``rtl`` compares it
with the 1.1 RTL (7 of 7).

Four versions of the spare choice
---------------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - choice
     - sets
     - nets routed
     - electrical
     - spare reach
     - setup, hold
   * - 1845c17
     - nearest free cell of the mapped master
     - 4
     - 48
     - fanout 9 on 3 pins (25 of 37)
     - not run
     - +0.856, +0.089
   * - 3b9f5fd
     - as above, within the fanout limit
     - 6
     - 49
     - 37 of 37
     - 370.5 um
     - +0.856, +0.092
   * - 69b7a9f
     - least wire to all it joins, chosen again until none moves
     - 4
     - 47
     - 37 of 37
     - 385.7 um
     - +0.856, +0.091
   * - cde65f8
     - as above, where every master keeps its 250 um reach
     - 7
     - 50
     - 37 of 37
     - 245.5 um
     - +0.845, +0.068

The first layout added a load to three nets that already had eight, the
library's fanout limit (``rebuffer1707``, ``rebuffer1713`` and the reset
buffer ``rebuffer4127``). The script now gives a net a new load only while it
has room, and picks among the nets of equal function, which the repair terms
may use as well.

The next two layouts took every NAND2, NOR2, inverter and A21OI of the sets
next to the register block (``spare_09``, ``spare_27`` and ``spare_50``), so
the spare check of 1.1 found core points near (1590, 1200) um 370 to 386 um
from the nearest free cell of those masters (runs/eco_own_checks_first.rst).
The specification wants every core point within 250 um of a spare set, and in
1.0 the farthest point was already 245.5 um away. The script now takes a cell
only where every master keeps that reach, measured on the groups of cells
that one tie cell holds (stricter than whole sets, since a set has two such
groups of gates), and an inverter taken from a NAND2 or NOR2 counts 80 um
farther, so that sets keep their inverters. The patch then spreads over seven
sets, three of them 400 to 650 um from the register block, and its 50 routed
nets carry 12.6 mm of wire, against 8.1 mm for the first layout.

The last layout also moved the new flop from chain 2 (767 flops) to chain 1
(765), so that the shift stays 766 cycles (doc/scan.rst).

The layout
----------

``make eco-layout`` applies the edit list to the routed 1.0 database, routes
the touched nets on Metal2 to Metal4 in a session where every other net is
held as fixed shapes, and splices their routes back into the DEF::

    eco_apply: 21 nets created, 69 pins reconnected, 50 nets touched, 29 of them unwired
    eco_route: 31728 nets held as 500139 fixed shapes, 50 nets to route
    eco_route: 0 violations in the router's check
    eco_route: 0 antenna violations
    eco_splice: 50 nets spliced into build/eco/route/amasya_eco.def

Outside the NETS section the DEF is the same as 1.0's line for line, and
sign-off's ``frozen`` check finds no change to placement, base layers, clock
tree, ports, pins, pin order, outline and the layers from Metal5 to
TopMetal2 (12 of 12, 50 nets rerouted). The mask list of the final GDS
(``make eco-masks``) finds Via1, Metal2, Via2, Metal3, Via3 and Metal4
changed, drawn and fill, and every other layer, Metal1 and Cont included,
unchanged.

The edit list begins so (187 lines in all)::

    # u_core.u_regs.lost_sticky$_DFFE_PN0P_: spare_27_4 sg13g2_sdfrbpq_1
    # spare_27_6 sg13g2_nand2_1 at 1425.60 1311.66 takes sg13g2_nand2_1 A=_12_ B=_15_ Y=out_3
    # spare_50_6 sg13g2_nand2_1 at 1695.84 1307.88 takes sg13g2_inv_2 A=in_10 Y=_00_
    chain 1 insert spare_27_4 after u_core.u_regs.table_address[0]$_DFFE_PN0P_
    disconnect spare_27_6 A
    connect spare_27_6 A eco_patch_12_
    ...
    connect spare_27_4 RESET_B net4103
    connect spare_27_4 SCD u_core.u_regs.table_address[0]
    connect u_core.u_regs.u_framing_count.count[1]$_DFF_PN0_ SCD u_core.u_regs.lost_sticky

Timing
------

``make eco-paths`` reads the sign-off run of the last layout and reports the
worst path through each cell taken:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner
     - hold, fast corner
   * - func, capture, mbist
     - +3.663 ns (``spare_17_2``)
     - +0.304 ns (``spare_27_6``)
   * - shift
     - +37.845 ns (``spare_27_4``)
     - +0.309 ns (``spare_27_4``)

One cell per mode has no hold path, because its only input comes from the SPI
side's held address, a crossing with a hold false path. In shift the 20 gates
are untimed, since the scan flops take their scan input. The design's worst
slacks moved from +0.856 to +0.845 ns (capture setup, a scan-out path) and
from +0.088 to +0.068 ns (shift hold, an engine scan hop). Neither path runs
through a cell taken, and the new wires are the only change near them.

What was not run
----------------

The kit's own DRC and LVS were not run on the 1.1 GDS in this run. They ran
later on the same GDS and gave 1.0's results (:doc:`kit_decks_1_1`). The hold margin in
shift (+0.068 ns) is the smallest of the design, and the ECO script has no
bound on the length of a patch net.
