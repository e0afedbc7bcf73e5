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

Test program
------------

The production test screens a part with two pattern sets per revision, one
for stuck-at faults and one for transition faults, generated by the project's
own ATPG (``atpg/``) from the final routed netlist of that revision. This
section is the specification that the ATPG, its STIL view and the pattern
simulation follow.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - during shift
     - before and during capture
   * - ``test_mode``
     - 1
     - 1
   * - ``mbist_en``
     - 0
     - 0, as the capture constraints hold it
   * - ``rst_n``
     - 1
     - 1, except in the reset pattern
   * - ``scan_en``
     - 1
     - 0
   * - ``cmd_data[7:0]``
     - scan inputs
     - forced to the pattern's values
   * - ``cmd_data[31:8]``, ``cmd_valid``, ``cmd_first``, ``spi_cs_n``, ``spi_mosi``
     - held at their last forced values
     - forced to the pattern's values
   * - ``clk``, ``cmd_clk``, ``spi_sclk``
     - one pulse each per shift cycle
     - one clock pulses, see Capture
   * - ``rsp_data[7:0]``
     - scan outputs, strobed
     - strobed before capture in stuck-at patterns
   * - ``rsp_data[15:8]``, ``rsp_valid``, ``rsp_first``, ``cmd_ready``, ``spi_miso``
     - not strobed
     - strobed before capture in stuck-at patterns
   * - ``rsp_clk``
     - strobed high while ``clk`` is high
     - strobed low before capture

In test mode ``rsp_data[7:0]`` show the last flop of each chain, because the
scan-out multiplexers select on ``test_mode``. The 36 forced inputs and the 20
strobed outputs of the table are the pattern's primary inputs and outputs, in
the order ``cmd_data[0]`` to
``cmd_data[31]``, ``cmd_valid``, ``cmd_first``, ``spi_cs_n``, ``spi_mosi`` and
``rsp_data[0]`` to ``rsp_data[15]``, ``rsp_valid``, ``rsp_first``,
``cmd_ready``, ``spi_miso``. ``rsp_clk`` is strobed as well, at fixed values
that do not depend on the pattern. Every clock is low when it does not pulse.
Each chain runs on one clock (section Chains), so a shift edge never passes a
bit between domains.

Cycles
~~~~~~

A test is a sequence of four kinds of tester cycle. All times are from the
start of the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - period
     - inputs change
     - clock pulse
     - strobes
   * - shift
     - 40 ns
     - 0 ns
     - every clock, rising at 16 ns, falling at 32 ns
     - scan outputs at 12 ns, ``rsp_clk`` (high) at 26 ns
   * - pre
     - 40 ns
     - 0 ns (``scan_en`` low, forced inputs)
     - none
     - outputs and ``rsp_clk`` (low) at 36 ns, stuck-at patterns only
   * - capture
     - 10 ns (``clk``, ``cmd_clk``), 40 ns (``spi_sclk``)
     - none
     - the pattern's clock, rising at 2 ns, falling at 7 ns (22 ns for
       ``spi_sclk``)
     - none
   * - post
     - 40 ns
     - 0 ns (``scan_en`` high)
     - none
     - none
   * - reset
     - 40 ns
     - 0 ns (``rst_n``), ``scan_en`` low
     - none
     - none

A pattern is a load of 766 shift cycles, one pre cycle, one capture cycle
(two for a transition pattern), and one post cycle, and the unload of one
pattern is the load of the next. A last unload of 766 cycles follows the last
pattern of a set. A scan output strobe at 12 ns lies 36 ns
after the edge of the cycle before, and the first unload strobe lies 60 ns
after the capture edge, so every strobe keeps the 24 ns of the Operation
section. The capture cycle takes the functional period of its clock, so the two
capture cycles of a transition pattern put the launch and capture edges 10 ns
apart for ``clk`` and ``cmd_clk`` and 40 ns apart for ``spi_sclk``, the rates
that the capture constraints time. ``scan_en`` changes only in cycles without a clock edge.
Revision 2.1's sets take its 8.333 ns capture period from the pattern files'
header instead, with ``clk`` and ``cmd_clk`` high from 2 to 6.167 ns, so
their launch and capture edges stand 8.333 ns apart, as 2.1's capture
constraints time them.

The shorter chains (6, 7, and the 765-flop ``clk`` chain) take their load in
the last cycles of the shift, so their first bits are padding, and the unload
strobes of a chain past its length are masked. A ``clk`` stuck-at pattern takes
766 shift cycles and the pre, capture and post cycles, 30.73 us in all.

Capture
~~~~~~~

Each pattern pulses one clock: ``clk``, ``cmd_clk`` or ``spi_sclk``. The flops
of the other two domains get no edge and keep their loaded values, so no
pattern relies on a value that crosses between domains within the capture.
A value from a flop of another domain into the pulsed domain is allowed,
because it does not change while the pulsed domain captures. Synchronizer
first stages are ordinary scan flops in this view.

With ``scan_en`` low, each clock gate passes the capture edge only if its
functional enable, latched while the clock is low, is 1. The flops behind a
closed gate keep their values, and the ATPG models each one as a hold
multiplexer on that enable. In test mode every asynchronous reset comes from
``rst_n`` through the test-mode multiplexers, so every ``RESET_B`` is high in
capture.

The macros are clocked by ``clk`` in shift and capture and may read or write
with whatever their inputs hold, so the ATPG takes every macro output as
unknown (X) in every frame and never relies on memory contents. A fault whose
every observation path ends at a macro input can't be tested. The tester
masks any strobe whose expected value is unknown.

The forwarded clock ``rsp_clk`` comes from ``rsp_clk_driver``, a buffer on a
``clk`` leaf net beside the spare flop that marks the tap for the tree
builder. The buffer's faults are seen at the ``rsp_clk`` strobes, high in
shift and low before capture. The tap flop's clock pin is on the leaf net,
while its other inputs are tied and its output drives nothing. It is in the
fault list, and its faults can't be observed.

Special patterns
~~~~~~~~~~~~~~~~

Each stuck-at set opens with two patterns that have no capture. The chain test
loads the flush sequence 0011 into every chain and unloads it, which detects
faults on the shift path: scan data inputs, the buffers and hold delay cells
between flops, the scan-out multiplexers' select and scan sides, the
scan-enable tree stuck at 0, and clock-tree faults that stop a chain. A
clock-tree fault freezes the flops below it at an unknown value, and it counts
as detected only if both frozen values are seen. The reset pattern loads 1
into every flop, pulls ``rst_n`` low for one reset cycle, releases it for
another and unloads. Every flop on a test-mode reset then reads 0,
and a flop whose ``RESET_B`` is tied high keeps its bit. This pattern detects
``RESET_B`` stuck at 1 and the faults of the reset tree.

Fault list
~~~~~~~~~~

The stuck-at faults are stuck-at 0 and 1 on every input and output pin of
every standard cell of the revision's final routed netlist. Left out, and
counted apart:

- tie cells (``sg13g2_tiehi``, ``sg13g2_tielo``), whose output is a constant,
- antenna cells, which have no function,
- fill, decap and tap cells, which the netlist does not contain,
- free spare cells, whose inputs are tied and outputs unloaded (the 18 cells
  that revision 1.1 takes are connected and are in its list, and so is the
  tap flop of ``rsp_clk``),
- the pad cells, by type,
- the macros' insides. The macro pins are the boundary.

Faults are collapsed by equivalence: two faults of one cell are equivalent
when the cell's faulty output functions are equal, and the output fault of a
net with one load is equivalent to the input fault of that load. The counts
before and after collapsing are both given.

Transition faults, slow to rise and slow to fall, sit on the same pins and
are tested launch on capture. The load sets the site's initial value in
the first frame, the first capture edge launches the transition and the
second captures it. A slow-to-rise fault needs a 0 at the site in the first
frame and is then a stuck-at-0 fault in the second, and a slow-to-fall fault
the reverse. Clock-tree pins, reset pins and the shift path are not
transition sites in this scheme and are counted apart.

Fault classes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - meaning
   * - DT, detected
     - a pattern shows a difference at a strobe with both values known.
       Counted by capture patterns, the chain test and the reset pattern
   * - TI, tied
     - the site is held at the faulty value by a tie cell, or by
       ``test_mode`` or ``mbist_en``, which no pattern moves
   * - UM, behind a macro
     - every observation path of the site ends at a macro input
   * - UH, blocked by a held input
     - a capture test exists only if a held pin (``test_mode``, ``scan_en``,
       ``mbist_en``, ``rst_n``) were free, such as the functional side of a
       scan-out or reset multiplexer
   * - UX, blocked by an unknown
     - a test exists with the macro outputs as free values, each frame of a
       transition taking its own, but none with them unknown
   * - RE, redundant
     - no test exists even with the held pins and every macro output free,
       proved by the ATPG's complete search or by the structure (below)
   * - AB, aborted
     - the search stopped at one of its limits, or the proof of a redundant
       fault failed
   * - ND, not detected
     - none of the above, and no pattern of the set detects it

Each fault takes the first class of the table that applies, so the classes
are exclusive. A ``RESET_B`` stuck at 1 is DT by the reset pattern, although
``rst_n`` is high in every capture. Fault coverage is DT over all collapsed faults, and test coverage is DT over
all collapsed faults less RE and TI. The stuck-at set aims at 95% test
coverage, the usual floor of a full-scan part, and the transition set at 85%.
Where a figure falls short, the classes that limit it are named in the run
record.

A transition fault needs its site to switch between the launch and the
capture frame, and only two things can switch it: a flop of the pulsed
domain, which takes a new value at the launch edge, and a macro output. The
launch edge can clock a macro, so we take each macro output as a new unknown
in each frame, never as the value it had before the edge. The forced inputs
and the held pins keep their values across both edges, and the flops of the
other domains get no edge. A site that no launch source reaches, on a path to
a flop of the pulsed domain behind it, is RE without a search. Only the tie
cells and the clocks' off state count as known for this rule, so a site that
the held pins alone block is left to the search for UH. For example an
inverter fed only by ``cmd_valid`` is RE, and so is logic between a
``cmd_clk`` flop and a ``clk`` flop. The D pin of a table's ``rdata`` flop,
fed straight from a macro output, is UX: a test needs the macro output to
differ between the frames, and the ATPG can't know it. When the launch
sources reach a site only through paths that the held pins close at their
capture values, such as the functional side of a reset multiplexer, the
search with the held pins at those values is skipped and only UH is tried.

The search stops at 2,000 conflicts or 20 million propagations per instance,
builds no instance of more than 30,000 nodes, and takes at most 20,000
stuck-at and 48,000 transition faults per run. The budget counts faults
rather than seconds, so a run repeats exactly on a loaded machine, and the
transition budget is larger than the number of faults that either revision
leaves to the search. The report counts the AB faults by the limit that
stopped them.

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

The ATPG's claims are checked outside it. The whole pattern set of each
revision is simulated at gate level on the final routed netlist from the
pads, from the STIL file, with every strobe compared. At least 30 stuck-at
and 30 transition faults that the ATPG calls detected, drawn by a fixed seed
across cell types and the three domains, are each planted in a copy of the
netlist, and the simulation must fail on each at the pattern that the ATPG
names for it. A planted transition fault reaches its site one capture edge
late: between the launch and capture edges of its domain the site keeps its
value from before the launch. Outside that interval the site is good, so the
shift and the unload see no delay.

A sample of at least 20 stuck-at and 20 transition faults called redundant
(all, if fewer) is proved redundant under the test constraints by a SAT proof
in the open tools. A stuck-at fault is proved in the capture frame and in the
shift and reset frames. A transition fault is proved in the two frames of
launch on capture, for each domain alone, with the forced inputs held across
both edges and the macro outputs free and independent in each frame. It is
redundant only if no domain shows a difference at a flop of the pulsed domain
after a launch that switches the site. A sampled fault that isn't proved
becomes AB, and the hand-off's fault lists and report carry the classes after
the proofs. One expected bit that is strobed, flipped in a copy of the STIL
file, must make the simulation fail.

The make targets are ``atpg-1.0`` and ``atpg-1.1`` for the pattern sets,
``stil-1.0`` and ``stil-1.1`` for the STIL files, and ``atpg-checks-1.0`` and
``atpg-checks-1.1`` for every check above with its bad input. In release 1.2
the stuck-at sets reach 96.81% test coverage in both revisions and the
transition sets 72.89% (1.0) and 73.46% (1.1), short of their aim
(:doc:`../runs/release_1_2`). With the transition search of
:doc:`../runs/atpg_transition` the 1.0 transition set reaches 85.86% with
3,806 patterns, and its stuck-at set is unchanged. On that set 20 of 20
sampled transition RE faults are proved in two frames and 30 of 30 planted
transition faults are caught (:doc:`../runs/atpg_proofs_two_frame`).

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
