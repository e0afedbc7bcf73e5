Amasya-SCP sign-off
===================

The chip is signed off as one level by the installed ``signoff`` command,
configured in ``signoff/amasya.toml``. That file includes the specification's
limits, ``signoff/amasya.limits.toml``, which are locked and never edited
here. A whole run reads the synthesized netlist, the routed DEF and the final
GDS with its pad ring, seal ring and fill. A few targets of the specification
lie outside what the command measures, and the project's own scripts check
those on the same final design. The chip is signed off when one ``make
signoff`` gives ``SIGNOFF PASS`` and every own check passes.

What the command judges
-----------------------

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - on
   * - function
     - design, bench, coverage (90% of lines and branches), mutants, gatesim
     - the RTL, the synthesized and the final netlist
   * - logic
     - size, equiv, rtl, structure, crossings
     - the final netlist against the synthesized one and the RTL
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - the modes func, shift, capture and mbist at the slow, typical and fast
       corners, with extracted parasitics and 5% OCV
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - the routed DEF
   * - decks
     - drc (with density), lvs
     - the final GDS
   * - project
     - lock, goals (retire rate and latency), record
     - the configuration and the run's figures

The static drop limit in the locked file is 1.6% at the workload's own power,
which is the specification's 2% at 1.25 times that power, since the drop is
linear in current.

Configuration
-------------

The layout that the layout checks read is the variable ``layout``, which is
the routed DEF by default. CI points it at the placed design with ``-D
layout=build/place/amasya_placed.def``. The GDS is
``build/final/amasya_chip.gds``.

We take power from the bench's workload run (``test=workload,seed=1``) on the
final netlist, over its measured stretch of 600 eight-table commands: from
278,205 to 290,185 ns on 1.0, 1.1 and 2.0, and from 275,560 to 285,543 ns on
2.1 (each configuration's ``[power]`` table). Outside that window the run loads tables and reads
counters over SPI for about 95% of its time, which would dilute the sustained
workload's power. The window was read from the bench's own retire times on
the RTL, and has to be read again if the workload's cases change. The drop is
fed at the twelve core supply pads, on the TopMetal2 strip of each pad's link
to the core ring that lies next to the pad's centre line, and not over every
top strap.

We read the single-port memories with the kit's own Liberty views, as the
flow does. The platform's copies state the read data's
``max_capacitance`` as ``"6.4e-14"`` pF, which no load can meet, and differ
from the kit's views in nothing else. The output pads drive the 10 pF board
load, which is above their Liberty limit (2.1 pF at the slow corner) but inside
their timing tables, so we list their outside pins under
``[[timing.macro_pin]]``.

Scan is added by the layout, so ``[[inserted]]`` holds ``scan_en`` and
``test_mode`` low for the equivalence and simulation checks. The crossing
entries cover the chip reset and the command-port reset (reset synchronizers
in func and mbist), the SPI frame logic's reset by ``rst_n`` alone (scheme
``other``, with its reason; the bench asserts that ``rst_n`` rises only with
``spi_cs_n`` high), the command FIFO's Gray
pointers and the SPI request and acknowledge toggles (synchronizers), the FIFO
words and the SPI frame's held data (qualified), and the static test pins.

We leave one branch out of coverage with a ``[[coverage.exclude]]`` entry,
the ``test_mode`` arm of the SPI frame reset (``rtl/amasya_spi_if.sv`` line
39).
The interface specification keeps ``test_mode`` static and low in functional
and MBIST use, so the host never frames an SPI access around a change of it,
and no specified stimulus of the bench reaches the arm. The arm serves scan
test. Chain 7 runs through 77 flops of the frame logic, which would stay in
reset with ``spi_cs_n`` high but for this arm, so the shift simulation on the
netlist passes through it.

Misses that are known stand in ``signoff/pending``, one row each with its
figure. Rows with a colon are the command's (``amasya:CHECK`` or
``amasya:CHECK:ITEM``); rows without one are the project's own checks, by the
names in the table below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - passes when
     - bad input that fails it
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, ``tests/scan_shift_tb.sv``,
       ``tests/scan_mode_check.sv``
     - a random pattern shifted into all eight chains at 25 MHz, with
       ``test_mode`` and ``scan_en`` high, comes out of each chain after
       exactly the length that ``build/place/scan_chains.txt`` gives it, and
       so does a second one shifted in after one capture edge; the test pins
       keep the states of the shift and capture constraints throughout
       (below)
     - ``scan-shift-bad``: the scan input of the middle flop of chain 3 tied
       low; ``scan-pins-bad``: seven faults of the test pins, each once
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.py``, ``tests/reset_xcheck_tb.sv``
     - from an unknown start (checked), after 20 cycles of ``rst_n``,
       ``cmd_ready``, ``rsp_valid``, ``rsp_first`` and ``spi_miso`` (with
       ``spi_cs_n`` high) are known and ``rsp_clk`` follows ``clk`` in every
       half cycle for 400 cycles
     - ``reset-xcheck-bad``: the command FIFO's write pointer without its
       reset
   * - ``floorplan-final``
     - ``scripts/floorplan_check.py``
     - utilization over the L, the empty notch, pads, macros, grid, the rails
       of every row, signal layers and scan chains hold on the final layout
     - ``floorplan-final-bad``: the layout without its first VSS rail, chain 4
       listed backwards and a free spare flop listed in chain 7
   * - ``decap-check``
     - ``scripts/decap_check.py``
     - decap is at least 4% of the standard-cell area in each region of the
       floorplan (both spare strips, both engine channels, both merge
       channels, the north arm, the west strip and the east region)
     - ``decap-check-bad``: the placed design, which has no decap
   * - ``spare-check``
     - ``scripts/spare_check.py``
     - every set in ``build/route/spare_cells.txt`` stands in the layout as
       listed and has gates and a scan flop, every cell is free (clock pins
       aside, its inputs on its set's ties and its output open), the free
       cells are 1.5% of the instances, and no point of the L lies more than
       250 um from a set with a free cell of each type (5 um grid)
     - ``spare-check-bad``: a map that names working gates and flops
   * - ``ir-check``
     - ``scripts/ir_check.py``
     - each rail's drop from sign-off's ir check, times 1.25, is at most
       24 mV
     - ``ir-check-bad``: ``tests/cases/ir_over``, a report with 20.1 mV on VDD
   * - ``handoff-check``
     - ``scripts/handoff_check.py``, ``scripts/handoff_timing.tcl``,
       ``scripts/handoff_read.tcl``
     - the hand-off views have exactly the chip's ports, the GDS is the one
       sign-off judged and matches the abstract, and the views give sign-off's
       worst setup and hold slack in every mode and corner within 10 ps
       (:doc:`handoff`)
     - ``handoff-check-bad``: a corrupted copy of the abstract, a model, the
       abstract again and the func SDC

The scan shift runs in Verilator on cells that Yosys reads from the typical
Liberty. The Liberty gives the clock gate ``sg13g2_slgcp_1`` no function, so
``tests/models/sg13g2_slgcp_1.v`` models it from its statetable. The memories
are empty shells there, because no memory output reaches a scan input in
shift. The capture edge comes between the load and the unload, 5 ns wide as
at the functional rate, and what it captures is not compared, since no
pattern generator predicts it. The unload compares only the pattern shifted
in behind it. The reset check runs in the simulator, in four states, on the
kit's cell, pad and memory models with delays and timing checks off.

We get the drop at 1.25 times the power by scaling sign-off's measured drop,
rather than by a second run of the grid analysis. The analysis is a linear resistive
solve with the sources fixed, so 1.25 times every cell's current gives exactly
1.25 times every node's drop, and the scaled figure stays tied to the run that
signed off.

Exceptions inside one clock
---------------------------

An exception between two clocks rests on a synchronizer, which sign-off's
crossings group finds in the netlist. An exception inside one clock rests on
how the chip is driven in its mode instead, so we give each one a proof or an
assertion in a simulation that drives the pins as the mode does. All of them
depend on the test pins and on when the tester strobes the scan outputs.

The bench checks the functional and MBIST modes in every run, through
``tb/amasya_pin_checks.sv``, which ``tb/amasya_tb.sv`` instantiates. The shift
simulation checks the shift and capture modes through
``tests/scan_mode_check.sv``: it loads a pattern, gives every clock one
capture edge with ``scan_en`` low, and unloads while it shifts the next
pattern in. A failed assertion stops its run with an error.

The disabled arcs follow from the scan flop itself. The kit's
``sg13g2_sdfrbpq`` takes ``(SCE*SCD)+(SCE'*D)`` at its clock edge (the
``next_state`` of its Liberty), and the floorplan check shows every ``SCE``
driven from ``scan_en``. With ``scan_en`` low at an edge the flop does not
read ``SCD``, and with it high it does not read ``D``, so the assertions need
only show the level of ``scan_en`` at every edge.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
     - assertion
     - fault that fails it
   * - ``set_disable_timing -from CLK -to SCD`` on ``sg13g2_sdfrbpq_*``
     - func, MBIST
     - no flop reads ``SCD`` while ``scan_en`` is low
     - bench: ``scan_en`` low at every ``clk`` edge and at every change
     - ``scan_en``: raised 1 us after the first reset
   * - the same
     - capture
     - the same, at the capture edge
     - shift simulation: ``scan_en`` low at the capture edge, and only one
       capture edge for each clock
     - ``capture``: ``scan_en`` left high through the capture edge
   * - ``set_disable_timing -from CLK -to D`` on ``sg13g2_sdfrbpq_*``
     - shift
     - no flop reads ``D`` while ``scan_en`` is high
     - shift simulation: ``scan_en`` high at every shift edge of every clock
     - ``scan_en``: low at edge 101 of the load
   * - ``set_false_path -setup -to rsp_data[6]``
     - capture
     - the tester strobes the scan outputs only in shift, so what the
       capture edge of ``cmd_clk`` puts on ``rsp_data[6]`` is strobed a
       shift cycle later, on the path that shift mode times against its
       16 ns output delay
     - shift simulation: every strobe lies in a shift cycle, with
       ``scan_en`` and ``test_mode`` high, at least 24 ns (40 ns less 16 ns)
       after the last edge of every clock
     - ``strobe``: a strobe 4 ns after the capture edge with ``scan_en``
       low; ``early``: the same with ``scan_en`` already high
   * - ``set_false_path -hold -from {scan_en mbist_en}``
     - func
     - both pins are static in functional use
     - bench: ``scan_en`` as above, and ``mbist_en`` changes only while
       ``rst_n`` is low
     - ``mbist_en``: raised 1 us after the first reset

The bound of one core period that func sets from ``scan_en`` and
``mbist_en`` adds a check to pins that carry no clock, and needs no cover.

Each mode also holds some pins by case analysis, which cuts the paths from
them and, for ``rst_n``, every recovery and removal check. The same two
checkers cover these levels.

.. list-table::
   :header-rows: 1

   * - pin
     - held at
     - assertion
     - fault that fails it
   * - ``test_mode``
     - 0 in func and MBIST
     - bench: low at every ``clk`` edge and at every change
     - ``test_mode``: raised 1 us after the first reset
   * - ``test_mode``
     - 1 in shift and capture
     - shift simulation: high at every edge, strobe and change
     - ``test_mode``: low for edge 101 of the load
   * - ``scan_en``
     - 0 in MBIST and capture, 1 in shift
     - as in the table above
     - as above
   * - ``mbist_en``
     - 1 in MBIST, 0 in shift and capture
     - bench: changes only while ``rst_n`` is low; shift simulation: low at
       every edge, strobe and change
     - ``mbist_en``, in each
   * - ``rst_n``
     - 1 in shift and capture
     - shift simulation: high at every edge, strobe and change
     - ``rst_n``: low for edge 101 of the load

The other exceptions are not inside one clock:

* The bounds and the waived hold checks between ``cmd_clk`` and ``clk`` and
  between ``spi_clk`` and ``clk`` join asynchronous clocks, and the
  crossings group finds a synchronizer or a qualifier on every such path.
* ``rst_n`` carries no clock. Its bound and its waived removal check rest on
  the reset synchronizer of each clock domain, which the crossings group
  checks in func and MBIST. The SPI frame logic takes ``rst_n`` with no
  synchronizer, because ``spi_sclk`` runs only inside frames, and the
  interface specification has the host raise ``rst_n`` while ``spi_cs_n``
  is high. The bench asserts that in every run, with ``spi_sclk`` low as
  well (fault ``rst_n``: ``rst_n`` pulsed low for 50 ns and released inside
  an SPI frame).
* ``cmd_ready`` is launched on ``cmd_clk``, but the specification makes it
  an asynchronous level that the host synchronizes on its own clock, so no
  clock of the chip captures it. Its bound and its waived hold check belong
  to that crossing, and no assertion covers them.

``make bench-pins-bad`` builds the bench and passes its SPI run, then runs it
again with each fault (``+pin_fault=NAME``), and fails unless every fault
stops the run with its own assertion. ``make scan-pins-bad`` does the same
for the shift simulation (``--pin-fault NAME``) on the netlist that
``scan-shift`` reads. The runs are in :doc:`../runs/exception_checks`.

Running
-------

``make signoff`` builds the chip from a clean checkout to the final GDS and
the hand-off views, runs the command into ``build/signoff/amasya`` (its log
beside it), then runs every own check on the routed design and the hand-off
check on the command's report. It then does the same for revision 1.1
(``make eco-signoff``): the ECO on the routed 1.0 layout, the final GDS with
its mask list, the views, the command with ``signoff/amasya_1_1.toml`` into
``build/signoff/amasya_1_1``, the own checks of 1.1, the views read back, the
pinout and the timing through the cells taken. The scan test patterns of
each revision are generated with its hand-off views, and their checks
(``make atpg-checks-1.0`` beside the 1.1 run, and ``make atpg-checks-1.1``
after it) evaluate the 1.0 stuck-at set cell by cell, simulate both whole
sets of each revision from the pads, plant detected faults, prove a sample of
the redundant ones, and run the inputs that must fail them (the scan
document, section Test program). It fails unless both verdicts
are ``SIGNOFF PASS`` and every check passes, so an open miss on the pending
list still fails it. ``make own-checks`` runs the own checks alone, on the routed design
once it exists and on the placed one until then, and ``make own-checks-bad``
shows each of them failing on its bad input, the pin checks of the bench and
of the shift simulation included. While working, run one group at a
time with its own folder, for example::

    signoff run signoff/amasya.toml --only crossings,structure --out build/signoff_work/crossings -j 4

CI's bench step runs lock, design, bench, coverage and mutants.

Revision 1.1
------------

Revision 1.1 takes a few spare cells in a metal-only change, and the same
targets check its layout. ``make eco-own-checks`` runs every own check on the
1.1 routed DEF and netlist (``build/eco/route/``), with its scan chain list
and the report of its own sign-off run in ``build/signoff/amasya_1_1``, and
works in ``build/eco/signoff_work``. The spare-cell map stays the release's,
because 1.1 moves no cell. The spare check then lists each cell that 1.1
takes, with the nets on its pins, rather than failing on it, and measures the
share and the reach on the cells left free. A cell is taken when an input has
left its set's tie nets or its output is on a net, so the check reads the
layout's connections and needs no list of names. A set counts for the reach of
a cell type while it holds a free cell of that type. A set that gives up one of
its two nand2 cells therefore still counts for nand2, and the check prints
beside it the reach from the sets that lost none. The floorplan check leaves
only the free spare flops out of the chains, so a flop that 1.1 takes must be
in exactly one chain of ``build/eco/route/scan_chains.txt``. ``make
eco-spare-check`` runs the spare check alone, in a few seconds.

``make eco-own-checks-bad`` runs ``scan-shift-bad``, ``reset-xcheck-bad`` and
``floorplan-final-bad`` on the 1.1 files, and ``eco-spare-check-bad``, in
which the inverter of every set west of x = 1,000 um is taken, so that the
inverters' reach misses 250 um, and one nand2 is taken with an input left
open. ``make eco-pinout-check`` writes the
pinout from the 1.1 layout into ``build/eco/docs/`` and holds it to the
release's checks with the pad cells of the 1.1 RTL, and to ``doc/pinout.rst``
row for row, since 1.1 changes no pad (``eco-pinout-check-bad``: pad 14 half
a micron north, within the ring plan's tolerance). MBIST on the 1.1 netlist
runs in the command's gatesim group. The hand-off views of 1.1 are in
:doc:`handoff`.

Results
-------

The latest figures come from the release 1.0 run (:doc:`../runs/release_1_0`),
a whole sign-off of the final GDS from a clean checkout. The chip is not
signed off: the routing group's ``top_layer`` item stands in the pending list
with its ``tool:`` reason.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - coverage
     - lines 100% (611), branches 100% (234), one arm left out with its reason
   * - bench, mutants, gatesim, size, structure, crossings, equiv, rtl
     - pass; 28 of 30 mutants and 20 of 20 control
   * - placement, macros, grid, antenna, power, ir
     - pass; 144.0 mW on the workload, 4.46 mV worst drop
   * - routing
     - open on ``top_layer``: the 64 signal ports' pins on their bond pads'
       TopMetal2
   * - timing
     - pass in every mode and corner; worst setup +0.856 ns (capture, slow),
       worst hold +0.088 ns (shift, fast)
   * - drc, lvs
     - pass; 0 markers of 863 rules and density, 26 of 26 LVS items
   * - rebuilt, goals
     - pass; the committed views are current, die 7,949,478 um2
   * - scan shift
     - pass, 8 of 8 chains, before and after a capture
   * - reset from X
     - pass, no unknown control output
   * - floorplan
     - pass, 91 of 91
   * - decap
     - pass, 5.01% over the core, at least 4% in every region
   * - spare cells
     - pass, 1.70% of the instances, 245.5 um farthest
   * - IR at 1.25 times
     - pass, 5.58 mV against 24 mV
   * - hand-off views
     - pass, 38 of 38 read-back checks
