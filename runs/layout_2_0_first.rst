First layout of revision 2.0
============================

The 64-tag flow, run at 128 tags in its own build folder (``make
tags128-final THREADS=8``), first on the release RTL synthesized at
``TAGS`` = 128 (the trial, in a scratch folder) and then on the 2.0 RTL. The
whole flow, synthesis to filled GDS, takes about 4 minutes. Synthesis gives
33,004 cells with 7,073 registers, against 23,571 and 5,299 at 64 tags. The
floorplan stage derives the core from the cell area as before::

    floorplan: cells 586523 um2 and 7073 flops, 692618 um2 after scan, macros 1751566 um2, L 4700353 um2
    floorplan: height by gathers 2385, east pads 2143, west pads 2070, north arm 2047 um
    floorplan: core 2162.40 x 2388.96 um, notch from (1513.92, 1674.54), east strip 442.03 um

At placement the gather reads had +2.35 ns with ideal clocks and the table
reads +1.49 ns, so the floorplan of the 64-tag chip holds at the new size.
The worst path at placement, -0.30 ns before repair, ran from a gather
bank's read-data flop through the merge to ``rsp_if``, with a ``nand4_1``
driving 143 fF across the east region. Repair at the tree cleared it.

What the flow needed
--------------------

**Macro grid.** The power grid stage gave 66 ``PDN-0110`` warnings (no via
between Metal4 and Metal5) along one line over each north-facing 512x32
gather bank: a VDD strap at 172 um from the bank's south edge straddles the
end of its short VDD! pins at 172.73 um. Such a memory now gets its own
macro grid with a VDD strap centred in the band (35.45 um offset). The
warnings are gone, and the 64-tag memories keep the common grid.

**Notch edge.** Global routing stopped with ``GRT-0116`` on 4 gcell edges
left over, every one in the column of gcells beside the notch's west edge,
where a spare set had been placed::

    net:spare_57_flops_tie_0_low (1886.4000, 2138.4000) (1893.6000, 2145.6000)
    net:clknet_17_7_0__00578_    (1886.4000, 2181.6000) (1893.6000, 2188.8000)

The notch's routing blockage leaves those gcells with no horizontal tracks
across their east edge. A placement blockage beside the notch then stopped
the route stage with ``DPL-0033``, because decap went under it, so the rows
now stop 14.4 um short of the notch instead (the 64-tag layout keeps its
rows). Global routing then closed with 2 tracks over on 2 gcell edges, and
detailed routing with 0 violations.

**Forwarded clock.** The response outputs get hold delay cells from repair.
The tap's lead was tried at the tree stage (setup and hold at the host from
the per-corner response-port check):

.. list-table::
   :header-rows: 1

   * - RTL
     - lead asked (ns)
     - ``rsp_clk`` ahead at slow (ns)
     - ``clk`` latency, slow (ns)
     - delay cells on the outputs
   * - release at 128 tags
     - 1.9
     - 1.64
     - 2.69
     - 24 (381 um2)
   * - release at 128 tags
     - 2.1
     - 1.93
     - 3.00
     - 17
   * - release at 128 tags
     - 2.5
     - 2.13
     - 3.07
     - 10 (145 um2)
   * - release at 128 tags
     - 3.1
     - 2.13
     - 3.07
     - 10
   * - 2.0
     - 1.9
     - 1.57
     - 2.52
     - 26 (410 um2)
   * - 2.0
     - 2.5
     - 2.27
     - 3.23
     - 0

Beyond about 2.2 ns the tree lengthens itself instead of tapping earlier,
so 2.5 ns is kept. The gain depends on the layout: on the final 2.0 layout
(with the north row moved, below) the tree stage gives 18 cells at either
lead (294 and 283 um2), one on each response output, against 27 (425 um2)
on the 1.0 layout. The response port there keeps +0.729 ns of hold at the
host at the fast corner and +1.659 ns of setup at the slow one on extracted
wires.

**Scan-out.** With a ``sg13g2_buf_4`` beside each chain's last flop driving
its scan-out multiplexer, the worst capture setup after the tree went from
+0.283 ns to +0.922 ns on the trial (+1.310 ns on 2.0 after extraction).

**North row.** Spread up to the notch on the wider die, the north row put
``cmd_data[29]`` across the die's middle and ``cmd_data[31:30]`` east of it,
where the specification has no command pads. The command pads now keep to
the west half (``cmd_data[20]`` at 333 um to ``cmd_data[31]`` at 1,367 um,
the middle at 1,461.36 um), and the row's VDD, VSS and I/O supply pairs
stand between the middle and the notch. The floorplan check's new item
holds 2.0 to it (92 of 92); the 1.0 ring fails it, a difference that stays
in the released parts.

**Bond pads.** The flow first made a bond pad cell of its own, the kit's
70 x 70 um bond pad with 3.06 um more of each pin metal on the pad cell's
side, so that the openings would keep the kit's 11.2 um from the pad cells'
Activ (``Pad.d1R``, a recommended rule of the kit's deck). Sign-off's DRC
then no longer took the kit's bond pad inside it for the kit's black box::

    fail rule/Pad.kR: 12096 of 'TopVia2 under Pad not allowed ...'
    fail rule/Pad.fR_M2: 535 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um'

The 12,096 are the kit cell's own 144 TopVia2 under its opening on each of
the 84 pads, and the 985 Pad.fR markers are those that release 1.0's run
finds where the bond pad meets its I/O cell and does not count. With the
kit's cell kept under its own name inside the flow's cell, the Pad.fR
markers stayed (run in a scratch folder). 2.0 therefore keeps the kit's
bond pads against their pad cells, as 1.0 does, and the move of the
openings stays open.

**Spare sets.** 20 sets more go over the middle 80% of the register
block's cells (390 x 401 um), each point within 125 um where a set can be
placed; 172 points of that box lie under macros or halos, beyond reach of
any place. In all 86 sets of 8 cells, 1.72% of the logic instances.

Result on the 2.0 RTL
---------------------

The final 2.0 layout, with the north row moved and the kit's bond pads
(``make tags128-final``):

.. list-table::
   :header-rows: 1

   * - stage
     - func setup, slow
     - capture setup, slow
     - shift hold, fast
     - func hold, fast
   * - clock tree
     - +1.430
     - +0.278
     - +0.100
     - +0.104
   * - global route
     - +1.581
     - +0.706
     - +0.096
     - +0.121
   * - extracted
     - +1.659
     - +0.944
     - +0.087
     - +0.115

The scan-out buffer's gain on the trial does not show in the capture figure
after the tree here, whose worst path is another one. Placed utilization
51.9% over the L, 42,962 placed cells with 792,241 um2 (fill and decap
apart), decap 5.0% in every region, 0 antenna violations, global routing 2
tracks over on 2 gcell edges, 0 violations after detailed routing, scan
chains of 1,061 or 1,062 flops on ``clk`` (six), 585 on ``cmd_clk`` and 120
on ``spi_sclk``.

With every new setting at its default, the release rebuilds to the same
routed DEF (sha256 4c806e5511bb), checked with ``make route`` in a scratch
build folder at 8 threads. The sign-off command's whole run on 2.0, the
own checks and the kit's decks are in the release 2.0 record.
