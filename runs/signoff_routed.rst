Sign-off groups and own checks on the first routed layout
=========================================================

The first routed layout (``make route`` from the placement of commit
501d764, ``TAGS`` = 64) was copied to ``build/signoff_work/routed`` with its
netlist, spare-cell map and chain list, and judged there group by group with
``-D layout=`` on the copy. Each group had its own ``--out`` folder.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figures and failing items
   * - structure, crossings, equiv, rtl
     - pass
     - rtl rests on 20,000 random cycles for one of 18,581 points
       (``u_core.u_parser.held_bad_mask``)
   * - size, gatesim
     - pass
     - 24 items, every bench run on both netlists
   * - placement, macros, grid, antenna
     - pass
     - 31,544 placed cells, 584,823 um2, utilization 49.2% of the core's box
   * - routing
     - fail, 5 of 6
     - ``top_layer``: 64 signal nets above Metal5, no router marker
   * - power, ir
     - pass
     - 144.3 mW (57.1 mW macros, 53.2 mW pads); drop 4.36 mV on VDD and 4.12
       mV on VSS, 0.36% of the supply
   * - corners, parasitics, clocks, electrical, sdc, constrained, exceptions
     - pass
     - clock slew 63 ps, port skew 0.039 ns
   * - slack
     - fail, 76 of 84
     - func and mbist pass (+0.007 ns setup slow, +0.091 ns hold fast);
       shift and capture miss, below
   * - drc, lvs
     - not judged
     - the final GDS then on disk was streamed from an earlier routing: lvs
       found 120,491 cells and 255,211 shapes that differ from this DEF, so
       the decks were stopped

The slack misses, all in the test modes::

    setup/shift/slow      -9.2871 ns  cmd_data[1] to u_core.u_cmd_if.input_data[1]/D, 6 of 11753 endpoints
    hold/shift/fast       -0.0481 ns  cmd_data[0] to u_core.u_table0.rdata[0]/SCD, 1 endpoint
    recovery/shift/slow   -0.5917 ns  rst_n to u_core.u_cmd_if.input_data[0]/RESET_B, 8 endpoints
    recovery/capture/slow -0.5917 ns  the same
    output_setup/capture/slow -2.6435 ns  u_core.u_cmd_if.input_data[29] to rsp_data[6]

The shift setup miss is a constraint, not a slow path. ``cmd_data[0:5]`` are
scan inputs timed on ``clk`` with a 16 ns input delay in shift, and they also
reach the D pins of the ``cmd_clk`` input registers. The bound of one core
period from ``clk`` to ``cmd_clk`` then counts from the input delay: 16 ns plus
2.9 ns through the pad and the hold buffers, against 10 ns. Shift takes SCD, so
those D pins carry nothing in that mode. The routing miss comes from the port
pins: each signal port's pin is the TopMetal2 of its bond pad (``clk`` at 1301,
105 um), which the check counts as a net above the top signal layer. No signal
wire runs above Metal5.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift
     - pass
     - 8 of 8 chains, each after exactly its length
   * - reset from X
     - pass
     - no unknown control output in 400 cycles
   * - floorplan
     - fail, 73 of 82
     - the chain trace stops at hold delay cells, and the 112 spare flops
       stand in no chain
   * - decap
     - pass
     - 5.00% to 5.24% in the regions, 5.01% over the core
   * - spare cells
     - pass
     - 504 cells in 56 sets, 1.60% of 31,537 instances; farthest core point
       245.5 um from a set
   * - IR at 1.25 times
     - pass
     - 5.45 mV on VDD and 5.15 mV on VSS, against 24 mV

The spare-cell figures agree with the flow's own map (504 of 31,537, 245.5
um). The worst VDD drop is at (2232, 1685) um, in the east region under the
notch, where the floorplan's estimate put it; 4.4 mV against that estimate's
3.2 mV for the mesh alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - placed design
     - routed design
   * - placed cells
     - 29,046
     - 31,544
   * - decap
     - 0%
     - 5.01%
   * - spare cells
     - none
     - 504, 1.60%
   * - static drop at 1.25 times
     - not measured
     - 5.45 mV
