Floorplan check on the routed design
====================================

:doc:`own_checks_cts` left the floorplan check failing on two things that
the clock-tree stage adds. Its chain trace stopped at the
``sg13g2_dlygate4sd*`` cells that hold repair puts on scan paths, and it
counted the spare sets' scan flops as flops left out of the chains.

The trace now passes through buffers, inverters and the three delay cells,
and the spare flops are set apart by name (``spare_NN_M``, as the clock-tree
stage names them). A chain that lists a spare flop fails on its own item.
The check also gained an item for the rails of every row (see
:doc:`notch_row`), and takes the notch from its hard placement blockage.

``make check_floorplan`` (placed design) and ``make floorplan-final``
(routed design) ran on the layout of :doc:`notch_row`, and the old script on
the routed design of :doc:`route_first`. In the new routed
design 159 scan inputs are driven through a delay cell.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - old script, routed design of :doc:`route_first`
     - 73 passed, 9 failed
   * - new script, placed design
     - 91 passed, 0 failed
   * - new script, routed design
     - 91 passed, 0 failed
   * - new script, routed design of :doc:`route_first`
     - 90 passed, 1 failed (the row without a VSS rail)
   * - ``make floorplan-final-bad``
     - 85 passed, 6 failed, exit 1

The old script on the routed design of :doc:`route_first`::

    FAIL  chain 4 wired in its listed order: 35 pins off the chain, such as
          u_core.u_engine0.u_queue.storage\[2\]\[22\]$_DFFE_PN0P_/SCD ...
    FAIL  chain 6 wired in its listed order: 2 pins off the chain, such as
          u_core.u_cmd_if.input_data\[2\]$_DFF_PN0_/SCD pad_rsp_data_6/c2p
    FAIL  every scan flop in exactly one chain: 112 in none, such as spare_00_0, and 0 in several

and the new one on the new routed design::

    pass  chain 4 takes no spare flop
    pass  chain 4 wired in its listed order
    pass  every scan flop in exactly one chain, 108 spare flops apart

The bad input of ``make floorplan-final-bad`` is the routed design with its
first VSS rail taken out, and a chain list in which chain 4 runs backwards
and a spare flop stands in chain 7::

    FAIL  a VSS and a VDD rail along every row: stretches without one: 2, such as ROW_417_3 without VSS ...
    FAIL  chain 4 wired in its listed order: 766 pins off the chain, ...
    FAIL  chain 7 takes no spare flop: spare_00_0

Every one of the 766 pins of the backward chain fails, the scan inputs
behind delay cells included, so the trace does not pass a delay cell
without following it to its driver. The scan shift simulation (``make
scan-shift``) on the same routed netlist agrees with the trace::

    SCAN SHIFT PASS: 8 of 8 chains, 830 edges at 40 ns
