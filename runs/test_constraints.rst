Constraints of the test modes
=============================

After :doc:`route_first` the functional and MBIST modes met timing at every
corner, the functional setup by only 7 ps, and the shift and capture modes
failed sign-off. This run changes the constraints of all four modes and the
repair of the test modes, rebuilds the layout from synthesis (``make route
THREADS=4``, RTL as of commit 27a7ab5) and runs sign-off's slack, sdc,
constrained and exceptions groups on the routed DEF with 4 threads.

Before
------

Sign-off on the layout of :doc:`route_first`::

    fail recovery/shift/slow_1p08V_125C: -0.59167 ns, rst_n to u_core.u_cmd_if.input_data[0]$_DFF_PN0_/RESET_B; 8 of 5299 endpoints miss
    fail setup/shift/slow_1p08V_125C: -9.2871 ns, cmd_data[1] to u_core.u_cmd_if.input_data[1]$_DFF_PN0_/D; 6 of 11753 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.048061 ns, cmd_data[0] to u_core.u_table0.rdata[0]$_DFF_PN0_/SCD; 1 of 11733 endpoints miss
    fail output_setup/capture/slow_1p08V_125C: -2.6435 ns, u_core.u_cmd_if.input_data[29]$_DFF_PN0_/Q to rsp_data[6]
    pass setup/func/slow_1p08V_125C: 0.006652 ns, cmd_data[1] to u_core.u_engine1.slot[1]$_DFFE_PN0P_/SCD

Scan data and functional data
-----------------------------

The kit's scan flop (``sg13g2_sdfrbpq``) states its setup and hold checks
on SCD and on D with no condition on SCE, so holding ``scan_en`` by case
analysis removes neither. The MBIST mode shows it: it has always held
``scan_en`` at 0, and its worst setup path was the same scan input into
the head of chain 1 as in the functional mode, at the same 7 ps. Both
misses on ``cmd_data`` come from checks that the mode never uses. In func
mode ``cmd_data[5:0]`` reach the SCD pins of the heads of chains 0 to 5,
a ``cmd_clk`` to ``clk`` crossing under the 10 ns bound, which the hold
padding of shift mode fills. In shift mode the same pins, as scan inputs on
``clk`` with 16 ns of input delay, reach D of the ``cmd_clk`` input
registers under the reverse bound.

False paths on those two sets were tried first. The constrained group
failed them, since a false path overrides a crossing's bound::

    fail crossings/func: cmd_clk to clk: no bound on the paths to u_core.u_engine0.u_queue.storage[1][11]$_DFFE_PN0P_/SCD, ... and 4 more
    fail crossings/shift: clk to cmd_clk: no bound on the paths to u_core.u_cmd_if.input_data[0]$_DFF_PN0_/D, ... and 4 more

The constraints now disable the check that each mode's ``scan_en`` makes
void: the SCD checks in func, capture and MBIST mode, and the D checks in
shift mode. No path is then left that a crossing bound should cover, and
every other check stays, so the bounds on ``scan_en`` and ``mbist_en`` in
func mode and the crossings are as before. The chain links are timed in
shift mode alone, at the shift rate, and their hold against the same
trees. The functional SDC keeps ``scan_en`` free for that bound, so the
flow and sign-off read the same files.

Repair of the test modes
------------------------

With the SCD checks gone from func mode, the hold of every chain link falls
to the second repair round, the test modes' hold repair. The first rebuild
ended the clock tree stage with shift hold at -0.472 ns at the fast corner,
although that round had reported +0.100 ns. The test modes' scenes are
defined after the stage's estimate of the wires, so they had none while
they were repaired; an estimate on the saved database gave the -0.472 ns,
and a second repair there closed it. The earlier runs read the test modes
in the same order. The repair step now estimates the wires
again once the test modes are read, with the stage's own method. The test
modes also take the common hold margin of 0.1 ns instead of 0.03 ns, since
the narrow window that the smaller margin served is gone.

Reset and scan outputs
----------------------

In test mode every asynchronous reset comes from ``rst_n`` through the
reset bypasses, and the tester holds ``rst_n`` high through shift and
capture. The shift and capture modes now hold it at 1 by case analysis, so
they time no recovery or removal. It stays free in func and MBIST mode,
where its synchronizers are timed.

The last flop of chain 6 stands at the command pads, and capture timed
``rsp_data[6]`` against ``cmd_clk`` with the response port's 4.0 ns. On this
layout the path takes 6.31 ns against the 5.70 ns left (slow corner)::

    1.158  cmd_clk network to u_core.u_cmd_if.input_data[30]$_DFF_PN0_/CLK
    0.527  to Q, then 0.511 and 0.505 through an inverter pair, 0.334 through scan_out_mux_6
    0.812  hold11081 (sg13g2_dlygate4sd3_1), 4.621 through pad_rsp_data_6 into 10 pF

The pad alone takes 4.6 ns. A retiming flop on ``cmd_clk`` beside the east
pads would still need about 6.3 ns less the wire, so it cannot meet the
budget, and ``cmd_clk`` has no forwarded copy to time against as
``rsp_clk`` serves chains 0 to 5. The tester strobes the scan outputs only
while it shifts, and shift mode times this same path against its 16 ns
budget (+3.94 ns at slow). Capture therefore has a setup false path to
``rsp_data[6]``, and keeps its hold check.

Exceptions added
----------------

.. list-table::
   :header-rows: 1

   * - modes
     - exception
     - reason
   * - func, capture, MBIST
     - ``set_disable_timing -from CLK -to SCD`` on ``sg13g2_sdfrbpq_*``
     - no flop takes SCD while ``scan_en`` is low; shift mode times these
       checks
   * - shift
     - ``set_disable_timing -from CLK -to D`` on ``sg13g2_sdfrbpq_*``
     - every flop takes SCD while ``scan_en`` is high
   * - shift, capture
     - ``set_case_analysis 1`` on ``rst_n``
     - the tester holds ``rst_n`` high from the load to the unload
   * - capture
     - ``set_false_path -setup -to rsp_data[6]``
     - scan outputs are strobed only in shift, which times the same path

Sign-off notes the disabled arcs (``paths through the arcs disabled ... are
not timed``). Timed endpoints fell from 73,617 to 41,821 over all modes and
excepted endpoints from 35,134 to 13,425.

After
-----

Sign-off on the rebuilt layout (``build/signoff_slack``): slack 72 of 72
items, sdc 44 of 44, exceptions 3 of 3 and constrained 33 of 33 passed. The
early run on the synthesized netlist (``build/early``) passed lock, sdc,
constrained and exceptions. Slack in ns, before and after:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - output setup
   * - func, slow
     - +0.007 / +2.079
     - +0.287 / +0.355
     - +2.998 / +2.098
     - +1.796 / +1.942
   * - func, typical
     - +1.802 / +3.226
     - +0.176 / +0.228
     - +5.585 / +5.059
     - +3.231 / +3.267
   * - func, fast
     - +2.830 / +3.670
     - +0.091 / +0.121
     - +7.055 / +6.718
     - +4.031 / +4.015
   * - shift, slow
     - -9.287 / +19.188
     - +0.079 / +0.258
     - -0.592 / not timed
     - +3.824 / +3.939
   * - shift, typical
     - -8.343 / +20.702
     - -0.018 / +0.196
     - +3.466 / not timed
     - +6.263 / +6.328
   * - shift, fast
     - -7.777 / +21.556
     - -0.048 / +0.102
     - +5.732 / not timed
     - +7.474 / +7.509
   * - capture, slow
     - +0.007 / +2.079
     - +0.287 / +0.355
     - -0.592 / not timed
     - -2.643 / +1.378
   * - capture, typical
     - +1.802 / +3.226
     - +0.176 / +0.228
     - +3.466 / not timed
     - +0.607 / +2.960
   * - capture, fast
     - +2.830 / +3.670
     - +0.091 / +0.121
     - +5.732 / not timed
     - +2.231 / +3.842
   * - MBIST, slow
     - +0.007 / +2.079
     - +0.287 / +0.355
     - +2.998 / +2.098
     - +1.796 / +1.942
   * - MBIST, typical
     - +1.802 / +3.226
     - +0.176 / +0.228
     - +5.585 / +5.059
     - +3.231 / +3.267
   * - MBIST, fast
     - +2.830 / +3.670
     - +0.091 / +0.121
     - +7.055 / +6.718
     - +4.031 / +4.015

The worst functional setup path is now a table read,
``u_core.u_table2.u_sram/A_DOUT[15]`` to its read-data register. The flow's
own extracted figures are +1.991 ns for func setup at slow and +0.083 ns for
shift hold at fast, against sign-off's +2.079 and +0.102 ns. The routed
design has 31,383 logic instances with 582,762 um2 of cells, against 31,537
and 584,785 um2 before, and the router's check counts the same 476 markers
on the supply pad links. The clocks and electrical groups passed on this
layout too.

Open
----

* The crossings group now fails on the ``[[crossing]]`` entry of scheme
  other for ``rst_n`` in shift and capture mode (``matches no crossing that
  an earlier entry has not taken``), since capture holds ``rst_n``. With that
  entry removed from a copy of the configuration the group passed, 13 of 13.
  The entry has since been dropped from the configuration.
* The test-mode exceptions rest on the tester's protocol (``rst_n`` high,
  scan outputs strobed only in shift). No bench checks them. The shift
  simulation through every chain had not been run on this layout; it has
  since passed on the final one (:doc:`signoff_full`).
* The flow reads both corners' libraries, so each disable also names the
  fast library's cells, which no instance is linked to, and the stage logs
  a warning for each. The disable acts on the linked cells in the scenes of
  both corners.
* Not run on this layout: DRC, LVS, power, IR, equivalence and the whole
  sign-off.
