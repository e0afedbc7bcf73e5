Scan test patterns of revision 2.0
==================================

``make atpg-2.0`` ran at commit 4fb5aae with ``ATPG_THREADS=8`` and seed 1 on
the routed netlist of the 2.0 layout of commit f4be5b8 (routed DEF sha256
4d7fcf577fb5, netlist d4074577f861, chain list 88b9fd6c440f), with the ATPG
code of commit b6faa24, the code of the 1.0 record :doc:`atpg_transition`.
Then ``make atpg-checks-2.0 THREADS=8 REDUNDANCY_THREADS=8`` ran every check
of 1.1 on both sets. The layout had not changed again when this record was
written, so these are the sets of the final 2.0 layout. An earlier start on
the layout of 50e60dd was stopped after 33 minutes, when that layout was
routed again.

The netlist has 7,073 scan flops in eight chains (six ``clk`` chains of 1,061
or 1,062 flops, 585 on ``cmd_clk``, 120 on ``spi_sclk``), so a load takes
1,062 shift cycles against 766 in 1.0. The make include
``flow/atpg_tags128.mk`` names the 2.0 routed netlist and chain list as
prerequisites by their absolute paths. No layout rule has that name, so the
ATPG and every check take the layout as it stands, also inside the 2.0 make
calls, where the relative path has a rule. While the 2.0 layout was out
of date, ``make -n`` with ``BUILD=build/tags128`` showed the routing for the
netlist itself and only the ATPG for ``atpg-2.0``. The STIL files take the
pinout of 2.0.

Figures
-------

The ATPG took 69.9 minutes at a load average of 18 to 21 from other jobs:
569 s for the chain test and reset pattern, 1,073 s for the stuck-at SAT
search and 2,486 s for the transition search. Its verdict::

    ATPG-VERDICT PASS: stuck-at test coverage 97.66% (aim 95%) met; transition test coverage 89.17% (aim 85%) met

The 1.0 figures are from :doc:`release_1_2` (stuck-at) and
:doc:`atpg_transition` (transition), made by the same code.

.. list-table:: Stuck-at
   :header-rows: 1

   * - figure
     - 1.0
     - 2.0
   * - faults before and after collapsing
     - 213,382 and 135,375
     - 292,898 and 185,174
   * - DT: chain test, reset pattern, capture patterns
     - 130,658: 46,002, 6,335, 78,321
     - 180,392: 61,163, 8,349, 110,880
   * - TI, UM, UH, UX, RE, AB, ND
     - 34, 2,318, 603, 1,366, 377, 19, 0
     - 34, 2,310, 591, 1,370, 431, 46, 0
   * - fault coverage, test coverage (aim 95%)
     - 96.52%, 96.81%
     - 97.42%, 97.66%
   * - patterns: chain, reset, ``clk``, ``cmd_clk``, ``spi_sclk``
     - 3,015: 1, 1, 2,837, 140, 36
     - 4,536: 1, 1, 4,354, 141, 39
   * - shift cycles, tester time at 25 MHz
     - 2,310,256, 92.7 ms
     - 4,818,294, 193.1 ms

.. list-table:: Transition, launch on capture
   :header-rows: 1

   * - figure
     - 1.0
     - 2.0
   * - faults before and after collapsing
     - 156,280 and 112,790
     - 218,866 and 158,174
   * - left out: clock, reset, scan path, scan enable sites
     - 15,128, 15,296, 11,902, 14,776
     - 19,624, 19,442, 15,622, 19,344
   * - DT, TI, UM, UH, UX, RE, AB, ND
     - 84,609, 54, 2,642, 245, 10,979, 14,196, 65, 0
     - 127,783, 56, 2,672, 414, 11,173, 14,810, 1,266, 0
   * - fault coverage, test coverage (aim 85%)
     - 75.01%, 85.86%
     - 80.79%, 89.17%
   * - patterns: ``clk``, ``cmd_clk``, ``spi_sclk``
     - 3,806: 3,439, 301, 66
     - 7,866: 7,486, 311, 69
   * - shift cycles, tester time at 25 MHz
     - 117.0 ms
     - 8,354,754, 335.0 ms

Left out of the 2.0 stuck-at list: 1,741 tie cells, 16 antenna cells, 687
free spare cells, 84 pad cells and 3,250 macro pins. The tap flop of
``rsp_clk`` (``spare_62_4``) is in the list.

The report gives the aborted faults by cause::

    class AB: 46                                     (stuck-at)
      AB, SAT budget reached before its search: 0
      AB, conflict or propagation limit: 46
      AB, instance over the node limit: 0
    class AB: 1266                                   (transition)
      AB, SAT budget reached before its search: 0
      AB, conflict or propagation limit: 185
      AB, instance over the node limit: 1081
      AB launched from a flop of the pulsed domain: 1232
      AB with no launch at the held pins' capture values: 34

Both sets meet their aim. The budget reached every fault. Most of the 1,266
transition AB faults are new at 128 tags: 1,081 stopped at the node limit of
30,000, against 18 in 1.0. The AB faults sit mostly on the inputs of ``nand4``,
``and4``, ``nand2`` and inverter cells of the synthesized logic. The fault
list names these cells only by their netlist names, so their modules were not
traced. The stuck-at faults left are the memories' (UM and UX, 2.0% of the
collapsed faults), the scan-enable faults that only shift mode excites (UH)
and RE. The pattern counts grow faster than the flop count. The stuck-at set
is 50% longer than 1.0's, and the transition set takes twice the patterns of
1.0, so one part takes 528 ms of tester time for both sets at 25 MHz against
210 ms for 1.0.

Checks of the patterns
----------------------

Times are from the timestamped output of ``make atpg-checks-2.0`` (38.7
minutes in all).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - STIL files written from both sets with ``doc/pinout_2_0.rst``
     - 4,536 and 7,866 patterns, the netlist digest checked
     - 23 s
   * - whole stuck-at set simulated from the pads, 8 parts
     - 4,536 patterns, 35,046,044 strobes, 0 mismatches
     - 9.1 min
   * - whole transition set simulated from the pads, 8 parts
     - 7,866 patterns, 59,762,629 strobes, 0 mismatches
     - 15.9 min
   * - 30 planted stuck-at faults, seed 1, 18 cell types
     - 30 of 30 caught, each at the ATPG's pattern (7 chain test or reset
       pattern, 15 ``clk``, 4 ``cmd_clk``, 4 ``spi_sclk``)
     - 1.9 min
   * - 30 planted transition faults, seed 1, 20 cell types
     - 30 of 30 caught, each at the ATPG's pattern (16 ``clk``, 8
       ``cmd_clk``, 6 ``spi_sclk``)
     - 2.6 min
   * - one strobed expected bit flipped in a STIL copy
     - stopped in pattern 2 on that strobe (``rsp_data[0]``, cycle 3)
     - 2.7 min
   * - three broken STIL copies given to the reader
     - 3 of 3 refused, each with its own error
     - 14 s
   * - redundancy proofs, 20 stuck-at and 20 transition RE faults, seed 1
     - 40 of 40 proved, 0 classes changed
     - 5.7 min

Beyond the target, the proofs ran again with seed 2 (40 of 40 proved, one
fault in common with seed 1, 4.1 minutes), and ``atpg.check_patterns``
compared 13 stuck-at patterns with a direct evaluation of the cell functions
(88,177 bits, 0 mismatches).

Hand-off
--------

The test part of the 2.0 hand-off rule ran into a scratch folder
(``HANDOFF_DIR=build/atpg/rev2_0/handoff_trial`` with the variables of the 2.0
make calls) with its manifest, and ``scripts/handoff_check.py --only
patterns`` read it back with the pinout of 2.0: 12 of 12 items passed, among
them the STIL signals against the 64 signal pads, the netlist digest
d4074577f861, the pattern counts and the fault list classes against the
report. The report in the hand-off adds ``classes after the redundancy proofs:
0 changed`` to each set.

Not run or still open
---------------------

- ``make tags128-handoff`` and ``make tags128-handoff-check`` in the 2.0 build
  folder. At this commit that hand-off would write the GDS and fill again
  (``make -n``), so only its test part ran, outside the build folder.
- ``make signoff-2.0``, and with it ``atpg-checks-2.0`` beside the 2.0 sign-off.
- In a clean build the 2.0 hand-off holds no test part until the ATPG report
  exists, and ``make signoff-2.0`` makes the report only in its checks, after
  the hand-off check. By these rules a clean ``make signoff-2.0`` fails that
  check, which was not run to see it.
- The bad inputs of the ATPG's own check, the redundancy proof and the
  inert transition fault run on 1.0 only, as for 1.1.
- The simulations are four-state with zero delay. They check the logic of
  every strobe but no timing, and the transition set only against its own
  expected values.
- The 1,266 transition AB faults stay aborted, 1,081 of them at the node
  limit.
