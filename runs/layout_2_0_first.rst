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
so 2.5 ns is kept. The 1.0 layout carries 27 such cells (425 um2). With none,
the response port keeps +0.517 ns of hold at the host at the fast corner
and +2.113 ns of setup at the slow one on extracted wires.

**Scan-out.** With a ``sg13g2_buf_4`` beside each chain's last flop driving
its scan-out multiplexer, the worst capture setup after the tree went from
+0.283 ns to +0.922 ns on the trial (+1.310 ns on 2.0 after extraction).

**Spare sets.** 20 sets more go over the middle 80% of the register
block's cells (390 x 401 um), each point within 125 um where a set can be
placed; 172 points of that box lie under macros or halos, beyond reach of
any place. In all 86 sets of 8 cells, 1.72% of the logic instances.

Result on the 2.0 RTL
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - func setup, slow
     - capture setup, slow
     - shift hold, fast
     - func hold, fast
   * - clock tree
     - +1.985
     - +0.857
     - +0.100
     - +0.105
   * - global route
     - +1.984
     - +1.100
     - +0.095
     - +0.130
   * - extracted
     - +2.113
     - +1.310
     - +0.025
     - +0.128

Placed utilization 51.9% over the L, 43,320 placed cells with 792,711 um2
(fill and decap apart), decap 5.0% in every region, 0 antenna violations,
scan chains of 1,061 or 1,062 flops on ``clk`` (six), 585 on ``cmd_clk``
and 120 on ``spi_sclk``. The own floorplan, decap and spare checks pass
(91 of 91, 5.00%, 0 faults).

With every new setting at its default, the release rebuilds to the same
routed DEF (sha256 4c806e5511bb), checked with ``make route`` in a scratch
build folder at 8 threads. Not run here: the sign-off command on the whole
2.0 layout, IR, the kit's decks.
