Scan test patterns of revision 2.1
==================================

``make atpg-2.1 ATPG_THREADS=6`` ran with seed 1 on the routed netlist of
the first complete 2.1 layout (routed DEF sha256 85b55b1ccd71, netlist
2964de9612fe, chain list aea2d931c08a), with the ATPG code of the commit that
adds this record. Then ``make atpg-checks-2.1 THREADS=4 REDUNDANCY_THREADS=4``
ran the checks of 2.0 on both sets, and the check of their capture period.
A later layout of 2.1 with other chains makes these sets stale, and make
then runs the ATPG again.

The netlist has 7,073 scan flops in eight chains (six ``clk`` chains of
1,056 to 1,063 flops, 585 on ``cmd_clk``, 120 on ``spi_sclk``), so a load
takes 1,063 shift cycles. The make include ``flow/atpg_rev2_1.mk`` names the
2.1 routed netlist and chain list by their absolute paths, as 2.0's does, and
the STIL files take the pinout of 2.1.

The ATPG's model and the redundancy proof knew ``sg13g2_IOPadOut30mA``, the
pad of 2.1's ``rsp_clk``, only as a pad without a model, and the first start
stopped at once on it. Both now take it as an output pad like the 16 mA one.

Capture period
--------------

The transition patterns launch and capture at the grade's core period. The
ATPG takes ``--capture-period`` (8.333 ns for 2.1, read from
``constraints/grade_2_1/capture.sdc``, and 10 ns by default), writes it into
the header of both pattern files and counts the tester time with it. The STIL
writer takes the period from that header, so the ``capture`` table of both
2.1 files reads::

    WaveformTable "capture" {
      Period '8.333ns';
      ...
      "clocks" { 0 { '0ns' D; } P { '0ns' D; '2ns' U; '6.167ns' D; } }

The clock is high from 2 ns for half the period, rounded up to the ps. The
pattern bench takes its periods and edges from the STIL, so the simulations
below ran the same cycle (table 2 of the cycle file: 8333, 2000, 6167 ps).
``spi_sclk`` keeps its 40 ns capture. A copy of the 2.1 stuck-at set whose
header gives 10 ns gives a STIL equal byte for byte to the one of the writer
before this change, so the sets of 1.0, 1.1 and 2.0 keep their 10 ns tables.

Figures
-------

The ATPG took 75.0 minutes at a load average of about 10 to 13 from other jobs:
647 s for the chain test and reset pattern, 898 s for the stuck-at SAT
search and 2,876 s for the transition search. Its verdict::

    ATPG-VERDICT PASS: stuck-at test coverage 97.70% (aim 95%) met; transition test coverage 89.19% (aim 85%) met

The 2.0 figures are from :doc:`atpg_2_0`.

.. list-table:: Stuck-at
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - faults before and after collapsing
     - 292,898 and 185,174
     - 291,638 and 185,349
   * - DT: chain test, reset pattern, capture patterns
     - 180,392: 61,163, 8,349, 110,880
     - 180,625: 61,404, 8,359, 110,862
   * - TI, UM, UH, UX, RE, AB, ND
     - 34, 2,310, 591, 1,370, 431, 46, 0
     - 35, 2,309, 572, 1,365, 430, 13, 0
   * - fault coverage, test coverage (aim 95%)
     - 97.42%, 97.66%
     - 97.45%, 97.70%
   * - patterns: chain, reset, ``clk``, ``cmd_clk``, ``spi_sclk``
     - 4,536: 1, 1, 4,354, 141, 39
     - 4,698: 1, 1, 4,513, 143, 40
   * - shift cycles, tester time at 25 MHz
     - 4,818,294, 193.1 ms
     - 4,995,037, 200.2 ms

.. list-table:: Transition, launch on capture
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - faults before and after collapsing
     - 218,866 and 158,174
     - 217,454 and 158,134
   * - left out: clock, reset, scan path, scan enable sites
     - 19,624, 19,442, 15,622, 19,344
     - 19,892, 19,470, 15,194, 19,628
   * - DT, TI, UM, UH, UX, RE, AB, ND
     - 127,783, 56, 2,672, 414, 11,173, 14,810, 1,266, 0
     - 127,784, 60, 2,612, 443, 11,136, 14,804, 1,295, 0
   * - fault coverage, test coverage (aim 85%)
     - 80.79%, 89.17%
     - 80.81%, 89.19%
   * - patterns: ``clk``, ``cmd_clk``, ``spi_sclk``
     - 7,866: 7,486, 311, 69
     - 8,021: 7,645, 309, 67
   * - capture cycles of ``clk`` and ``cmd_clk``
     - 15,594 of 10 ns
     - 15,908 of 8.333 ns
   * - shift cycles, tester time at 25 MHz
     - 8,354,754, 335.0 ms
     - 8,527,386, 341.9 ms

Left out of the 2.1 stuck-at list: 1,738 tie cells, 14 antenna cells, 679
free spare cells, 84 pad cells (one of them the 30 mA pad) and 3,250 macro
pins. The tap flop of ``rsp_clk`` (``spare_62_4``) is in the list.

The report gives the aborted faults by cause::

    class AB: 13                                     (stuck-at)
      AB, SAT budget reached before its search: 0
      AB, conflict or propagation limit: 13
      AB, instance over the node limit: 0
      AB, test not confirmed by fault simulation: 0
    class AB: 1295                                   (transition)
      AB, SAT budget reached before its search: 0
      AB, conflict or propagation limit: 52
      AB, instance over the node limit: 1243
      AB, test not confirmed by fault simulation: 0
      AB launched from a flop of the pulsed domain: 1273
      AB with no launch at the held pins' capture values: 22

Both sets meet their aim, with the coverage of 2.0 to within 0.05%. The
stuck-at set is 162 patterns longer and the transition set 155, and one part
takes 542 ms of tester time for both sets at 25 MHz against 528 ms for 2.0.
The shorter capture cycle saves 34 us of that. As on 2.0, most transition AB
faults stopped at the node limit of 30,000.

Checks of the patterns
----------------------

Times are from the timestamped output of ``make atpg-checks-2.1`` (44.3
minutes in all). Every check passed and every bad input failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - STIL files written from both sets with ``doc/pinout_2_1.rst``
     - 4,698 and 8,021 patterns, the netlist digest checked
     - 18 s
   * - whole stuck-at set simulated from the pads, 4 parts
     - 4,698 patterns, 36,300,783 strobes, 0 mismatches
     - 10.7 min
   * - whole transition set simulated from the pads, 4 parts
     - 8,021 patterns, 60,941,844 strobes, 0 mismatches
     - 18.2 min
   * - 30 planted stuck-at faults, seed 1, 15 cell types
     - 30 of 30 caught, each at the ATPG's pattern (8 chain test or reset
       pattern, 14 ``clk``, 4 ``cmd_clk``, 4 ``spi_sclk``)
     - 1.5 min
   * - 30 planted transition faults, seed 1, 21 cell types
     - 30 of 30 caught, each at the ATPG's pattern (18 ``clk``, 6
       ``cmd_clk``, 6 ``spi_sclk``)
     - 3.3 min
   * - one strobed expected bit flipped in a STIL copy
     - stopped in pattern 2 on that strobe (``rsp_data[0]``, cycle 3)
     - 2.9 min
   * - three broken STIL copies given to the reader
     - 3 of 3 refused, each with its own error
     - 15 s
   * - redundancy proofs, 20 stuck-at and 20 transition RE faults, seed 1
     - 40 of 40 proved, 0 classes changed
     - 6.8 min
   * - capture table of both STIL files at 8.333 ns
     - 2 of 2; the copy written with 10 ns in its header refused
     - 12 s

Hand-off
--------

The hand-off rule of 2.1 wrote the test part into ``build/rev2_1/handoff``
beside the other views, with its manifest (19 files from 10 steps), without
remaking a layout stage. ``scripts/handoff_check.py --only ports patterns``
read it back with the pinout of 2.1: 21 of 21 items passed, among them the
STIL signals against the 64 signal pads, the netlist digest 2964de9612fe, the
pattern counts and the fault list classes against the report. The report in
the hand-off adds ``classes after the redundancy proofs: 0 changed`` to each
set. The bad LEF, fast model and STIL copies of ``handoff-check-bad`` failed
their items. The abstract of 2.1 equals 2.0's byte for byte.

On the final layout
-------------------

The final 2.1 layout (routed DEF bf85cabfba73) has other chains, so ``make
atpg-2.1 ATPG_THREADS=6`` ran again on its routed netlist, in 80.6 min
(4,838 s):

.. list-table::
   :header-rows: 1

   * - set
     - fault coverage
     - test coverage
     - patterns
     - AB
     - tester time at 25 MHz shift
   * - stuck-at
     - 97.44%
     - 97.70%
     - 4,657
     - 13 (conflict or propagation limit)
     - 198.3 ms
   * - transition, 8.333 ns capture
     - 80.87%
     - 89.29%
     - 7,987
     - 1,264 (1,212 at the node limit, 52 at the conflict limit; 1,245
       launched from a flop of the pulsed domain)
     - 340.1 ms

Both aims are met (95% and 85% test coverage). The checks of these sets are
in the layout record's section on them.

Not run or still open
---------------------

- When this record was first written, the GDS and timing parts of the
  hand-off check and ``make signoff-2.1`` with its ``atpg-checks-2.1``. All
  ran since: on the final layout's sets in the release 2.1 run (the
  identical STIL files at 8 threads), every check passed and every bad input
  failed (runs/release_2_1.rst).
- The bad inputs of the ATPG's own check, the redundancy proof and the inert
  transition fault run on 1.0 only, as for 1.1 and 2.0.
- The simulations are four-state with zero delay. They run the tester's
  8.333 ns capture cycle but check no timing, and the transition set only
  against its own expected values.
- The 1,295 transition AB faults stay aborted, 1,243 of them at the node
  limit.
