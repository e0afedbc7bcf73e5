Assertions for the exceptions inside one clock
==============================================

:doc:`test_constraints` left the exceptions of the test modes resting on the
tester's protocol, with no bench or simulation to check it, and the whole
sign-off of :doc:`signoff_full` left one branch uncovered, the ``test_mode``
arm of the SPI frame reset (``rtl/amasya_spi_if.sv`` line 39). The
constraints and the RTL are unchanged here.

Two checkers are added, one for each simulation that drives the pins. The
bench instantiates ``tb/amasya_pin_checks.sv``, which asserts in every run
that ``test_mode`` and ``scan_en`` stay low, that ``mbist_en`` changes only
while ``rst_n`` is low, and that ``rst_n`` rises only with ``spi_cs_n`` high
and ``spi_sclk`` low. The shift simulation now loads a pattern, gives every
clock one capture edge with ``scan_en`` low and unloads a second pattern,
and ``tests/scan_mode_check.sv`` asserts the levels of ``test_mode``,
``rst_n``, ``mbist_en`` and ``scan_en`` at every edge, strobe and change,
and that every strobe lies in a shift cycle at least 24 ns after an edge.
The exceptions, their reasons and the assertions are listed in the sign-off
document (section "Exceptions inside one clock"). The ``test_mode`` arm is
left out of coverage with its reason in ``signoff/amasya.toml``, since the
specification keeps ``test_mode`` low in functional use.

What was run
------------

The layout was built in a clean build folder (``make synth`` and ``make
route``, 2 threads, RTL of commit dae49a1), and on it, at commit 0152715:

* ``make scan-shift``, ``make scan-pins-bad`` and ``make bench-pins-bad``,
  on the routed netlist, 2 threads;
* ``signoff run signoff/amasya.toml --only lock,design,bench,coverage`` into
  its own folder, before and after the exclusion, 2 threads;
* ``signoff run signoff/amasya.toml --only mutants`` and ``--only gatesim``,
  each in its own folder, 2 threads.

Passing runs
------------

The shift simulation on the routed netlist, 96 s with its build::

    chain 6: 585 flops, pattern out after 585 edges, before and after the capture
    chain 7: 120 flops, pattern out after 120 edges, before and after the capture
    SCAN SHIFT PASS: 8 of 8 chains, 830 edges each way at 40 ns

The capture changes the chains: in a diagnostic copy of the bench, not
committed, 9 to 212 of the bits that each chain showed first in the unload
differed from what a shift without the capture would have shown.

Sign-off's bench passed all 12 runs with the checker in, on the RTL and,
in gatesim, on the synthesized and the routed netlist from four starts each.
The mutants came out as in :doc:`mutant_survivors`, with the same two
survivors::

    PASS  bench        17 of 17 items passed, 33 s
    PASS  coverage     4 of 4 items passed, 33 s
    PASS  gatesim      24 of 24 items passed, 489 s
    mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Failing runs
------------

Each fault drives one pin wrong once and must stop its run with its own
assertion. ``make scan-pins-bad`` first runs the same build with no fault,
which passes, and then each of its seven faults::

    %Error: scan_mode_check.sv:24: Assertion failed in scan_shift_tb.u_mode_check.check_pins: test_mode 0 between edges
    %Error: scan_mode_check.sv:25: Assertion failed in scan_shift_tb.u_mode_check.check_pins: mbist_en 1 between edges
    %Error: scan_mode_check.sv:26: Assertion failed in scan_shift_tb.u_mode_check.check_pins: rst_n 0 between edges
    %Error: scan_mode_check.sv:34: Assertion failed in scan_shift_tb.u_mode_check.check_edge: scan_en 0 at a shift edge of clk
    %Error: scan_mode_check.sv:36: Assertion failed in scan_shift_tb.u_mode_check.check_edge: scan_en 1 at the capture edge of clk
    %Error: scan_mode_check.sv:57: Assertion failed in scan_shift_tb.u_mode_check: scan outputs strobed outside shift, scan_en 0
    %Error: scan_mode_check.sv:60: Assertion failed in scan_shift_tb.u_mode_check.unnamedblk1: scan outputs strobed 4.0 ns after an edge of clk, under the 24.0 ns that shift times

``make bench-pins-bad`` passes the SPI run and then runs it with each of its
four faults::

    %Error: amasya_pin_checks.sv:17: Assertion failed in amasya_tb.u_pin_checks: test_mode 1 in a functional or memory self-test run
    %Error: amasya_pin_checks.sv:18: Assertion failed in amasya_tb.u_pin_checks: scan_en 1 in a functional or memory self-test run
    %Error: amasya_pin_checks.sv:24: Assertion failed in amasya_tb.u_pin_checks: mbist_en changed to 1 with rst_n high
    %Error: amasya_pin_checks.sv:30: Assertion failed in amasya_tb.u_pin_checks: rst_n rose with spi_cs_n 0 and spi_sclk 1

The ``rst_n`` fault also trips the bench's own checks (``cmd_ready is low
outside a reset``) before the assertion stops it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - exceptions inside one clock with an assertion
     - 0 of 5
     - 5 of 5, and the case analysis of all four modes
   * - shift simulation
     - load only, 8 of 8 chains
     - load, capture and unload, 8 of 8 chains
   * - lines
     - 612 of 612
     - 611 of 611 (line 39 of the SPI interface left out)
   * - branches
     - 235 of 236, 99.58%
     - 234 of 234, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Not checked
-----------

* Timing was not run again, since no constraint changed. The shift mode's
  figure for the path to ``rsp_data[6]`` is the one of
  :doc:`test_constraints` (+3.94 ns at the slow corner).
* The shift simulation drives all three clocks from one signal, so the
  checker's separate clocks are never apart there, and what the capture
  loads is not compared.
* The strobe rule and the levels are checked on the bench's and the shift
  simulation's own tester programs. A real tester program is not read.
* The exceptions on ``cmd_ready`` have no assertion, since their reason is
  the host's synchronizer, outside the chip.
* That the shift simulation passes through the excluded ``test_mode`` arm is
  reasoned from the chain list (77 of the 120 flops of chain 7 are frame
  flops) and was not shown with a netlist that lacks the arm.
