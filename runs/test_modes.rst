Repair in the test modes
========================

The first clock-tree runs repaired the func mode alone, as the placement
does. Sign-off times all four modes, and on the routed layout of such a run
(sign-off's slack group) the functional and MBIST modes passed while shift
and capture failed::

    fail hold/shift/slow_1p08V_125C: -2.1 ns, cmd_data[0] to u_core.u_table0.rdata[0]$_DFF_PN0_/SCD; 6 of 11733 endpoints miss
    fail setup/shift/slow_1p08V_125C: -9.3089 ns, cmd_data[0] to u_core.u_cmd_if.input_data[0]$_DFF_PN0_/D; 6 of 11753 endpoints miss
    fail recovery/shift/slow_1p08V_125C: -0.7155 ns, rst_n to u_core.u_cmd_if.input_data[0]$_DFF_PN0_/RESET_B; 9 of 5299 endpoints miss
    fail output_setup/capture/slow_1p08V_125C: -2.94 ns, u_core.u_cmd_if.input_data[29]$_DFF_PN0_/Q to rsp_data[6]

The stages now read every mode into its own scenes at both corners and
repair in two rounds: setup and hold in func and MBIST, then hold alone with
all four modes loaded.

Only the shift hold is a layout matter. A scan input such as ``cmd_data[1]``
feeds both a ``cmd_clk`` input register and, through the scan input of the
head of its chain, a ``clk`` register. In shift mode that path needs about
2.3 ns of delay for hold, since the input's minimum delay is 0 against the
clock pin and ``clk`` reaches its registers 2.5 ns later. In func mode the
same path is a ``cmd_clk`` to ``clk`` crossing with a 10 ns bound, which its
4.5 ns input delay and 1.4 ns pad leave about 3.7 ns of. The window between
is narrow once the early and late derates are applied.

.. list-table::
   :header-rows: 1

   * - repair in the test modes
     - func setup, slow
     - shift hold, fast
     - func hold, fast
   * - none (func only)
     - +2.263 ns
     - -1.015 ns (sign-off)
     - +0.069 ns
   * - hold, margin 0.1 ns
     - -0.071 ns
     - +0.101 ns
     - +0.101 ns
   * - setup and hold in all modes, margin 0.1 ns
     - +0.189 ns
     - +0.075 ns
     - -0.172 ns
   * - hold, margin 0.03 ns (kept)
     - +0.040 ns
     - +0.044 ns
     - +0.105 ns
   * - the same, sign-off extracted afresh
     - +0.0067 ns
     - -0.048 ns
     - +0.091 ns

The figures are the flow's after extraction unless marked. Setup repair with
the test modes loaded worked on their impossible paths for 38 s and 7.5 GB,
and broke functional hold, so it was dropped. With the smaller hold margin
the func mode passes at sign-off by 7 ps, and the shift hold at chain 0's
head still misses by 48 ps at the fast corner and 18 ps at the typical one.

The other test-mode misses are in the constraints, and no repair reaches
them:

* Shift setup, -9.3 ns: ``cmd_data[5:0]`` carry a 16 ns input delay against
  ``clk`` as scan inputs, and the same pins reach the ``cmd_clk`` input
  registers' data pins under the 10 ns crossing bound.
* Recovery in shift and capture, -0.59 ns: with the reset bypasses on,
  ``rst_n`` reaches the command port's registers through two test muxes in
  series across the die, against the same 10 ns bound that the func mode
  sets for the reset pin.
* Capture output setup, -2.64 ns: the last flop of chain 6 stands at the
  north-west command pads, and the capture mode times ``rsp_data[6]`` on the
  east side against ``cmd_clk`` with the 4.0 ns budget of the response port.

Open: all four need a decision in the constraints; the shift hold window
would open if the func mode's crossing bound left out the paths from
``cmd_data[5:0]`` to ``clk`` registers, which are the scan inputs alone.
