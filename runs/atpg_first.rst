First scan test patterns
========================

The project's own ATPG (``atpg/``) made the first pattern sets of release
1.0 with ``make atpg-1.0`` at commit 142d895, 8 threads and seed 1. It
follows the test program of the scan document (Test program): a chain test
and a reset pattern simulated cycle by cycle in shift mode, then stuck-at
capture patterns with one clock domain each, and a separate launch-on-capture
transition set. Random patterns come first, then SAT tests for the faults
they leave, each confirmed by fault simulation, and a reverse-order fault
simulation drops the patterns that add nothing. A fault that is not detected
gets its class from a structural check or from the SAT search.

That commit predates the amendments of the test program. It still counts
``rst_n`` as held for TI, calls the scan-enable faults that only shift mode
can excite UX, leaves the ``rsp_clk`` tap flop out of the fault list and
counts every capture at 10 ns. Commit 1a52dca applies the amendments, and its
classes were checked on the test netlists only; the figures below will move
when the targets run again. Revision 1.1 had no complete run then. The sets
of both revisions made with the amended classes, and every check of them,
are in :doc:`release_1_2`.

Stuck-at, release 1.0
---------------------

The stuck-at part of the run was repeated three times (two runs of the target
and one direct run), and the pattern file and fault list came out the same to
the byte each time.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - faults before and after collapsing
     - 213,370 and 135,363
   * - DT (chain test, reset pattern, capture patterns)
     - 130,658 (46,002, 6,335, 78,321)
   * - UM, UX, RE, TI, UH, AB
     - 2,299, 2,008, 320, 41, 23, 14
   * - fault and test coverage
     - 96.52% and 96.78% (aim 95%)
   * - patterns (chain, reset, ``clk``, ``cmd_clk``, ``spi_sclk``)
     - 2,928 (1, 1, 2,751, 140, 35)
   * - shift cycles and tester time at 25 MHz
     - 2,243,614 and 90.0 ms

Excluded sites: 1,644 tie cells, 540 free spare cells (the 108 spare flops
among them), 9 antenna cells, 84 pad cells by type (43 inputs, 21 outputs, 20
supply) and 3,230 macro pins. Fill, decap and tap cells are not in the netlist.

Transition, release 1.0
-----------------------

The transition part stopped its SAT search at a wall-clock limit of 1,200 s,
so it did not repeat: the two runs of the target ended at 72.93% and 73.79%
test coverage. The limit now counts faults (12,000 by default). The second
run gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - faults before and after collapsing
     - 156,272 and 112,782
   * - excluded sites (clock, reset, scan path, scan enable)
     - 15,126, 15,296, 11,902, 14,774
   * - DT, AB, RE, UX, UM, TI, UH
     - 77,887, 18,933, 7,108, 6,123, 2,604, 116, 11
   * - fault and test coverage
     - 69.06% and 73.79% (aim 85%)
   * - patterns (``clk``, ``cmd_clk``, ``spi_sclk``)
     - 2,916 (2,547, 304, 65)
   * - tester time at 25 MHz
     - 89.7 ms

What limits the coverage
------------------------

Stuck-at coverage is limited by the memories. The 2,299 UM faults sit on the
address, data and enable logic whose only observation is a macro input, and
most of the 2,008 UX faults are on flops loaded from a macro output (the
``rdata`` registers of the tables), whose D and SCE pins see an unknown value
in every capture.

The transition aim is missed. The 18,933 AB faults are mostly in the
``a22oi`` read multiplexers of the tables, whose two-frame SAT instances are
large and were still queued when the search stopped. RE holds the sites that
cannot switch between launch and capture: logic fed by the forced inputs
alone, which hold still, and paths from a flop of one domain to a flop of
another. A larger SAT budget, a cheaper two-frame encoding or transition
faults held for a second, scan-enable-based launch would raise it.

Checks
------

The ATPG's own cases (``make test-atpg``) run two small netlists with known
classes, 41 in all, and a copy with one class wrong that must fail. The
stuck-at file of 1.0 was also compared with a direct evaluation of the
Liberty functions on the netlist, cell by cell (``atpg.check_patterns``), on
13 patterns: eight spread over the file and the first and last of each
domain. All 65,115 known unload and output bits agreed, and a copy with one
unload bit of pattern 2 inverted failed on exactly that bit. This evaluation
shares the chain list reader and the clock tracing with the ATPG, so it does
not check those.

Pattern simulation and proofs
-----------------------------

The pattern sets of this run went through the STIL writer and the gate-level
simulation from the pads (``make pattern-sim-1.0``, four-state, the kit's
cell and memory models, zero delay, four parts side by side). The stuck-at
set of 2,928 patterns passed with 16,588,084 strobes compared and 0
mismatches in 19.4 minutes, and the 2,845-pattern transition set of the first
target run passed with 15,861,290 strobes and 0 mismatches in 18.7 minutes.
The simulator ran about 600 cycles a second on the 31,909-instance netlist,
four-state; more threads in one run barely helped, so a set is split into
parts, each loading its own first pattern. On an earlier 1,176-pattern
snapshot the four parts compared the same 6,705,828 strobes as one whole run.

``make pattern-faults-1.0`` planted 30 detected stuck-at faults, drawn by
seed 1 across 23 cell types, each in its own copy of the netlist: 8 detected
by the chain test (clock-tree, clock-gate and hold-cell pins among them), 3 by
the reset pattern, 4 in ``cmd_clk`` captures, 4 in ``spi_sclk`` captures and
the rest in ``clk`` captures. The simulation failed on all 30, each at the
pattern that the fault list names, in 2.6 minutes. Each copy runs from the
load of that pattern, so a detection by an earlier pattern is not looked for.
One expected bit flipped in a copy of the STIL file stopped the simulation on
exactly that strobe, and three broken STIL copies were each refused by the
reader with their own error.

``make redundancy-proof-1.0`` drew 20 of the 320 RE faults by seed 1 and
another 20 by seed 2, with no fault in common, and proved each in Yosys and
ABC to give the same value as the good netlist at every strobed output and
every chain flop's next state, with the macro outputs free: 40 of 40 proved,
about 40 s each. A detected fault given to the proof as redundant showed its
difference in the capture frame and failed the target.

What is approximated or not simulated
-------------------------------------

- The simulator is three-valued, so reconvergent unknowns from the macros
  count as X where the silicon would settle. Cells are split into AND, OR,
  XOR and inverters, except ``mux2``, which keeps a known output when both
  data inputs agree.
- The chain test and reset pattern drive the forced inputs other than the
  scan inputs at X, and the next pattern's load during the reset pattern's
  unload at X as well.
- Flops start at X. For clock-tree and scan-enable faults every flop starts
  at 0 in one run and at 1 in another, and the fault counts only if both
  runs see it; mixed start states are not tried.
- The shifts of the capture patterns are not simulated as sequential tests,
  so shift-path faults are credited to the chain test and reset pattern only,
  and clock-tree faults to the chain test only.
- A flop's own Q fault reaches its unload only through the hold path in the
  capture model. Every Q fault is detected by the chain test.
- The SAT search first uses the 48 observation points nearest the fault and
  does not build proofs of more than 30,000 nodes. It stops at 2,000
  conflicts or 20 million propagations per instance.
