The row along the notch line
============================

:doc:`rail_gaps` found one row stretch with a single rail, ``ROW_419_3`` at
the top of the east strip, from x 2158.08 to 2242.08 um at y 1965.60 um. Its
VSS rail runs along the notch line, half inside the notch's routing
blockage, so pdngen drops it. The clock-tree stage blocked the stretch, but
placement runs before that stage and could still put a cell there.

The floorplan stage now ends every row along the notch line at the notch's
west edge, so the stretch is never made. The grid stage then checks that
every row has a VSS and a VDD rail of the right net on its two edges, and
stops otherwise; the clock-tree stage no longer blocks anything. Because the
row is gone, the grid stage and the floorplan check now take the notch from
its hard placement blockage rather than from the rows.

The whole flow (``make route``, 4 threads) ran with this change on top of
:doc:`pad_links`, and the grid stage alone on the floorplan from before it,
which must fail.

.. list-table::
   :header-rows: 1

   * - run
     - report lines
   * - floorplan, before
     - ``ROW_419_3`` kept, blocked later by the clock-tree stage
       (``rail_gaps: 1 row stretches without both rails blocked``)
   * - floorplan, after
     - ``floorplan: ROW_419_3 cut from x 2158.08 to 2242.08 um along the
       notch line``
   * - grid on the new floorplan
     - ``rail_gaps: stretches without a rail in 1069 rows: 0``
   * - grid on the floorplan from before
     - ``rail_gaps:   ROW_419_3 has no VSS rail from x 2158.08 to 2242.08
       um``, and the stage exits 1
   * - floorplan check, routed
     - ``pass  a VSS and a VDD rail along every row: 1069 rows``

The row held 84 um of the east strip, 318 um2. The spare placer takes every other row,
counted from the south, so the rows above the cut are now taken with the
other parity:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - spare sets
     - 56 sets of 9, 504 cells, 1.60% of 31,537 instances
     - 54 sets of 10, 540 cells, 1.71% of 31,545 instances
   * - farthest core point from a set (spare check)
     - 245.5 um
     - 245.5 um
   * - router markers
     - 0
     - 0
   * - func setup, slow, extracted
     - +0.040 ns
     - +0.127 ns
   * - func hold, fast, extracted
     - +0.105 ns
     - +0.107 ns
   * - static drop, VDD / VSS (sign-off, 145.0 mW)
     - 0.36375% / 0.34375%
     - 0.32225% / 0.35367%
   * - decap over the core
     - 5.0%
     - 5.01%

The setup gain comes with the new placement and is not a result of the
cut. Decap and spares pass their own checks on the routed design.
