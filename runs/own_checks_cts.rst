Own checks on the clock-tree layout
===================================

The own sign-off checks ran on a layout after the clock tree and its
repairs (``build/cts/try2``, with the spare sets placed), to see them behind a
real clock tree before routing. The netlist was written from its DEF by
OpenROAD (fill, decap, pad corners, pad fillers and bond pads left out), and
the chain list was the one that its placement wrote.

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
   * - spare cells
     - pass
     - 504 cells in 56 sets, 1.67% of 30,258 instances; farthest core point
       245.5 um from a set, at (380.2, 1516.8) um
   * - decap
     - fail
     - 0% in every region, since decap goes in at routing
   * - floorplan
     - fail
     - 74 of 82 checks

The scan shift passing here shows that the Verilator model of the gated and
buffered clocks takes every chain through the tree, with the hold delay cells
that repair put on the scan paths. The floorplan check fails on two things
that the clock-tree stage adds, not on the layout's own faults::

    FAIL  chain 4 wired in its listed order: 14 pins off the chain, such as u_core.u_engine0.u_queue.storage\[0\]\[31\]$_DFFE_PN0P_/SCD ...
    FAIL  every scan flop in exactly one chain: 112 in none, such as spare_00_0, and 0 in several

Its wiring trace sees through buffers and inverter pairs but not through the
``sg13g2_dlygate4sd*`` cells that hold repair inserts, and it counts the spare
sets' scan flops as flops left out of the chains. Both stood in the pending
list until the check allowed for them (:doc:`chain_trace`).

The spare-cell map was made for this run from the DEF's ``spare_N_M`` cells
in the flow's format (instance, master, lower-left corner in um), because the
map itself is written only at routing. The sources of the power analysis were
also checked here: each of the twelve feed points in the sign-off
configuration lies on a TopMetal2 wire of its own net.
