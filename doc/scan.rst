Amasya-SCP scan
===============

Every flip-flop of the chip is a scan flop, and the flops are stitched into 8
chains. Chain ``n`` shifts in from ``cmd_data[n]`` and out on ``rsp_data[n]``,
and every chain runs on exactly one clock, so no chain needs a lockup latch.
The chains are built by the layout flow, not in the RTL: the flops are
replaced after the floorplan and stitched by location after the first global
placement. The pins and modes are given in the interface specification (Test
modes).

Chains
------

The figures are from the placement (``make place``) in the clean build of
:doc:`../runs/final_first`, on the synthesized netlist with 5,299 flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - 0 to 5
     - ``clk``
     - ``cmd_data[0]`` to ``cmd_data[5]``
     - ``rsp_data[0]`` to ``rsp_data[5]``
     - 766 in chains 0, 2, 3 and 5, 765 in chains 1 and 4
   * - 6
     - ``cmd_clk``
     - ``cmd_data[6]``
     - ``rsp_data[6]``
     - 585
   * - 7
     - ``spi_sclk``
     - ``cmd_data[7]``
     - ``rsp_data[7]``
     - 120

The ``clk`` domain holds 4,594 flops, the command port's write side 585 and the
SPI slave 120. With one chain each for the two small domains, six chains are
left for ``clk``, and the longest chain sets the shift length: 766 cycles, or
about 31 us at 25 MHz. Giving ``cmd_clk`` a second chain would not shorten it.
The constraints of the shift mode assign the scan ports to clocks in the same
way, so a change in the number of chains per clock must be made in both.

Operation
---------

For shift, ``test_mode`` and ``scan_en`` are held high, ``mbist_en`` low and
``rst_n`` high. In test mode every asynchronous reset follows ``rst_n``, so a
low ``rst_n`` clears the chains. ``scan_en`` also opens every clock gate. Each
clock shifts its own chains, and the three clocks may run together. A bit on
``cmd_data[n]`` before a rising edge is taken by the first flop of chain ``n``,
and the last flop drives ``rsp_data[n]`` through a multiplexer on
``test_mode``. After as many edges as the chain has flops, the first bit
shifted in stands on ``rsp_data[n]``. For capture, ``scan_en`` goes low for one
edge at the functional rate while ``test_mode`` and ``rst_n`` stay high. The
tester strobes the scan outputs only during shift, and at least 24 ns after
an edge, the 40 ns shift period less the 16 ns output delay that the shift
constraints give the scan outputs. The first strobe of the unload, which
shows what the capture edge put on the last flop, keeps that distance from
the capture edge too.

Construction
------------

Scan replacement swaps each ``sg13g2_dfrbpq`` for the ``sg13g2_sdfrbpq`` of
the same drive and keeps the instance name, so the checks and the equivalence
checker still find every register. The swap is a database edit on the gridded
floorplan, ahead of global placement. It adds about 14.5 um2 a flop, 76,900
um2 in all (18% of the cell area), and the utilization after replacement is
51.9% of the L-shaped core.

After the first global placement the stitching traces the clock pin of each
scan flop back through buffers and clock gates to its input pad, which names
its clock. It then splits each clock's flops by height into as many bands of
equal count as the clock has chains. Within a band the flops are ordered in
columns from west to east, up one column and down the next, and the order is
shortened by reversing stretches of it (2-opt), keeping its two ends. Each
chain then takes the scan ports of its clock that keep its two end wires
shortest, and is reversed where that helps. In that build the chains have
90 mm of wire between their flops. The ``cmd_clk`` chain is the most spread,
with 11.4 mm for 585 flops, because its input registers sit at the command pads on the
west and north sides.

A synchronizer's first stage (a register named ``stage1`` in the synchronizer
and reset synchronizer modules, or a flop loaded straight from another clock)
is always placed in its chain just ahead of the second stage that it feeds.
Its output then still reaches only that flop. No chain starts or ends on a
first stage, because at the end it would also feed the scan output, and at
the start it would take the scan input as a second foreign signal. The 15
first stages of this netlist are all kept so.

The stitching then wires ``SCD`` of each flop to ``Q`` of the one before it,
and the first to the core side of the ``cmd_data[n]`` pad, and every ``SCE``
to ``scan_en``. Ahead of each of the ``rsp_data[7:0]`` output pads it inserts
a multiplexer (``scan_out_mux_n``) whose select is ``test_mode``, so in
functional mode the pad shows the functional bit. That multiplexer sits on a
functional output path and costs about 0.35 ns of it. At placement in that
build the response outputs are the worst paths of the chip, with +0.37 to
+0.53 ns of slack at the slow corner and ideal clocks, and the multiplexed
bits stand among the others.

Chain list
----------

The stitching writes the chains to ``build/place/scan_chains.txt`` for the
shift simulation. Lines that begin with ``#`` are comments. Each chain starts
with a line such as::

    chain 6 clock cmd_clk in cmd_data[6] out rsp_data[6] length 585

It is followed by one line for each flop, in shift order: its position (0 is
the flop next to the scan input) and its instance name as the DEF gives it,
with brackets escaped by a backslash::

    0 u_core.u_cmd_if.input_data\[6\]$_DFF_PP0_

Checks
------

The floorplan check reads the chain list and the placed DEF. It fails unless
there are exactly 8 chains from ``cmd_data[n]`` to ``rsp_data[n]``, every scan
flop but the spare sets' (``spare_NN_M``, in no chain) is in exactly one chain
and no plain flop is left, each chain has the planned clock for all its flops,
the wiring runs from the scan input through every flop in the listed order to
the multiplexer and the pad (buffers, inverter pairs and the delay cells of
hold repair allowed), every ``SCE`` comes from ``scan_en``, the chains of one
clock differ by at most two flops, and no chain starts or ends on a
synchronizer's first stage. The check covers the structure only. The shift
simulation (``make scan-shift``, in the sign-off document, section Own
checks) covers the function: it shifts through every chain of the netlist
before and after a capture.

Revision 1.1
------------

Revision 1.1 adds one register, the ``lost`` bit of STATUS, on a spare scan
flop (the plan, section Revision 1.1). The ECO puts that flop into a chain,
so that the new bit is controlled and observed like every other register.
The ECO script takes a ``clk`` chain shorter than the longest, so that the
shift stays as long as it was, and there the hop where the flop adds the least
wire, leaving out any hop whose scan-enable net is already at the fanout limit
of eight or runs on Metal5. In the 1.1 layout the spare flop ``spare_27_4``
sits between ``u_core.u_regs.table_address[0]`` and
``u_core.u_regs.u_framing_count.count[1]`` in chain 1, 33.5 um of added wire.
Its ``SCD`` takes the output of ``table_address[0]``, its ``Q`` now feeds
``count[1]``, and its ``SCE`` joins the scan-enable net of that neighbour.

Chain 1 grows from 765 to 766 flops, so the ``clk`` chains hold 766 flops in
chains 0 to 3 and 5 and 765 in chain 4, and the shift length stays 766 cycles.
The ECO writes the 1.1 chain list to ``build/eco/route/scan_chains.txt``
(``make eco-layout``), from the 1.0 list and the edit list's ``chain`` line,
and the shift simulation and the floorplan check of 1.1 read that list.
