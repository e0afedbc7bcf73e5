First placement
===============

The first placement of the whole chip at ``TAGS`` = 64 (``make place`` on the
RTL of commit dae49a1, 4 threads): floorplan and grid, scan replacement,
timing-driven global placement, scan stitching, incremental placement, repair
and legalization. Clocks are ideal at this stage, and timing is the func
mode's at the slow corner with 5% OCV and 0.3 ns uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flops swapped for scan flops
     - 5,299
   * - standard-cell area after scan, before repair
     - 504,131 um2
   * - utilization over the L
     - 51.9%
   * - global placement overflow, first and incremental
     - 0.0988, 0.0995
   * - placed standard cells after repair
     - 28,952
   * - worst setup slack, total negative slack
     - +0.34 ns, 0
   * - scan chains
     - 6 on ``clk`` of 765 or 766 flops, 585 flops on ``cmd_clk``, 120 on
       ``spi_sclk``

A trial placement aims at a worst slack no worse than about 5% of the period,
-0.5 ns, and this one has +0.34 ns. The least slack is on the response outputs, whose registers drive the 16 mA pads
against the 4.0 ns output delay, and which now pass through the scan-out mux
that stitching puts ahead of ``rsp_data[7:0]``::

    0.34 u_core.u_rsp_if.rsp_data[0]  -> rsp_data[0]
    0.36 u_core.u_rsp_if.rsp_data[4]  -> rsp_data[4]
    0.41 u_core.u_rsp_if.rsp_data[2]  -> rsp_data[2]
    0.49 u_core.u_rsp_if.rsp_data[3]  -> rsp_data[3]

With ideal clocks these paths miss the forwarded clock's pad delay, which the
clock tree stage will put in. The table read into its read-data register has
about 1.5 ns left, a repair buffer included on every SRAM output: the 1P SRAM
Liberty states the output pins' capacitance limit in the wrong unit, and
repair buffers them to meet it. The clock tree stage reads a corrected copy.

An earlier run of the same stage, before the reset bypasses became mux cells,
had its worst path from the ``rst_n`` pin past the reset synchronizer into the
context memory's read-data register; case analysis on ``test_mode`` now cuts
it, and the recovery paths from the synchronizer's output have 2 ns of slack.

Not checked at this stage: hold (no clock tree), the fast corner, and routing.
The placement picture is doc/images/placement.png.
