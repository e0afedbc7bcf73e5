Sign-off groups and own checks on the placed design
===================================================

Before the clock tree and routing existed, the sign-off groups that need only
a netlist, and the project's own checks, ran on the placed design of ``make
place`` (RTL of commit dae49a1, ``TAGS`` = 64, 4 threads). Each group ran with
``--only`` and its own ``--out`` under ``build/signoff_work``, with ``-D
layout=`` naming a copy of the placed DEF. The timing, routing, power, IR and
deck groups need the routed layout and were not run.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - group
     - result
     - figures and notes
   * - design, bench
     - pass, 11 runs
     - ``bench_retire_cycles`` 2.0, ``bench_latency_cycles`` 15
   * - coverage
     - pass
     - lines 99.67% (610 of 612), branches 99.15% (234 of 236)
   * - size
     - pass
     - 23,542 synthesized cells against a ceiling of 1.5 times 64,000
   * - gatesim
     - pass, 22 items
     - every bench run on the synthesized and the placed netlist
   * - structure
     - pass, 6 items
     - no latch, loop, constant output, unread input or fighting driver
   * - crossings
     - pass, 14 items
     - every entry matched, none unlisted in func, capture or mbist
   * - macros
     - pass, 15 items
     - the single-port memories read with the kit's own Liberty

The two lines that coverage leaves are the memory self-test's mismatch branch
(``amasya_bist_collar``), which needs a faulty memory, and the test-mode arm
of the SPI frame reset (``amasya_spi_if``), which the functional bench never
takes. The scan shift below goes through that arm: chain 7 shifts with
``spi_cs_n`` high, which holds the frame logic in reset unless ``test_mode``
hands its reset to ``rst_n``. Both stay uncovered and no exclusion is listed,
since the figures are well above 90%.

The crossings run matched each entry as follows::

    other/rst_n                                 5316 crossings (capture)
    other/rst_n#2                                120 crossings
    reset/rst_n                                    4 crossings
    synchroniser/u_core.u_cmd_if.write_gray       12 crossings
    qualified/u_core.u_cmd_if.storage            528 crossings
    qualified/u_core.u_spi_if.spi_write         1035 crossings
    qualified/u_core.u_regs.spi_rdata             32 crossings
    static/mbist_en                              542 crossings

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift
     - pass
     - all 8 chains give the pattern back after exactly their length (766,
       765, 766, 766, 765, 766, 585 and 120 edges)
   * - reset from X
     - pass
     - 0 unknown control-output samples in 400 cycles; ``cmd_ready`` 1,
       ``rsp_valid`` 0, ``rsp_first`` 0, ``spi_miso`` 0 after reset
   * - floorplan
     - pass
     - 82 of 82 checks
   * - decap
     - fail
     - 0% in every region: decap goes in at routing
   * - spare cells
     - not run
     - the spare-cell map is written at routing
   * - IR at 1.25 times
     - not run
     - needs sign-off's ir check on the routed layout

Each own check was also run on a bad input and failed as it should: a chain
cut at one scan input (``SCAN SHIFT FAIL: 7 of 8 chains``), the command FIFO's
write pointer without its reset (``cmd_ready is x after reset`` from 287.5 ns
on), the placed design without decap (``DECAP FAIL``), a map that names
working gates and flops as spares (``pins not tied off``, 0.07% of the
instances, a point 880 um from the nearest set) and a report whose VDD drop of
20.1 mV scales to 25.1 mV (``IR FAIL``).

Power and IR were tried on the placed design and stopped at extraction (``no
routed net``), as expected before routing.
