First synthesis
===============

The first synthesis of the whole chip, at ``TAGS`` = 64, with every unit and
macro at full size (``make synth`` at the slow corner, on the RTL of commit
dae49a1).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - all instances
     - 23,571, of them 84 pads and 9 macros
   * - standard cells
     - 23,478
   * - buffers and ties
     - 1,706 and 2
   * - logic cells, buffers and ties apart
     - about 21,770
   * - flip-flops and clock gates
     - 5,299 and 22
   * - standard-cell area
     - 426,366 um2, 61% of it in flip-flops
   * - macro area
     - 1,491,340 um2

The flip-flops dominate. The scoreboard alone holds a pending bit, a status
and eight three-bit counts for each of the 64 tags, about 1,700 flops, and the
command FIFO's 16 words of 34 bits another 544.

Synthesis estimates that the clock is missed by 0.04 ns, but only on the path
from the response output registers into their pads::

    [FLOW-040] 23571 cells, 5299 of them registers, area 3127998.0; the clock of
    10.00 ns is missed by 0.04 ns, by an estimate of the layout (wires, clock tree)
    [FLOW-046] the latest path runs from u_core.u_rsp_if.rsp_data[7]$_DFF_PN0_/Q
    to pad_rsp_data_7/c2p

That path is timed against the forwarded ``rsp_clk``, whose own pad delay
synthesis does not see with ideal clocks, so it is not a fault of the logic.
The core's own paths have slack to spare at this stage:

.. list-table::
   :header-rows: 1

   * - path
     - unit
     - slack (ns)
   * - table SRAM read into the read-data register (7.64 ns clock to output)
     - ``u_table0`` to ``u_table3``
     - +1.86
   * - command input register
     - ``u_cmd_if``
     - +3.7
   * - gather and context reads
     - ``u_gather0`` to ``u_gather3``, ``u_context``
     - +4.0, +4.1
   * - parser, dispatcher
     - ``u_parser``, ``u_dispatcher``
     - +5.5, +5.9
   * - engines, scoreboard
     - ``u_engine0`` to ``u_engine3``, ``u_scoreboard``
     - +6.3 to +6.6

The reset net had a fanout of 1,097 and read -25 ns into the clock-gate
enables until placement buffered it. The bypass muxes of the reset
synchronizers were built of gates at first, so case analysis on ``test_mode``
could not cut the path from ``rst_n`` past the synchronizers. They are now one
``sg13g2_mux2_1`` each, behind the wrapper ``amasya_test_mux``.
