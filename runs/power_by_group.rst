Power by group, revisions 2.0 and 2.1
=====================================

Sign-off gives one power figure for the sustained workload and splits it
only into the timer's five classes. To see where the power goes, and what a
later job could win back, we break it into groups of our own from the same
layout, parasitics, corner, mode and workload. ``make power-groups-2.0`` and
``make power-groups-2.1`` (flow/power.mk) do this from a sign-off run folder.
The layout is not changed.

How the figure is made
----------------------

The activity comes from the bench's own workload case (``test=workload``,
``seed=1``) on the routed netlist of the sign-off run (``layout/final.v``), in
the simulator, at the clk period of the revision's design file.
``scripts/power_groups.py activity`` writes the file list (the kit's cell,
pad and memory models, the netlist, an empty module for the bond pads and the
bench files) and runs the case twice. The simulator's activity file runs from
a given time to the end of the run, so one run dumps from the window's start
and one from its end, and the difference is the window. Both runs must end
in ``BENCH PASS`` and print the window of the revision's sign-off
configuration in their note line. The activity is per net, and the script
writes it out per pin for ``read_saif``.

The netlist runs in two states from a random start (seed 1), as the chip
powers up. The workload never reads the context memory, so in four states
its read data stays unknown and the unknowns hide toggles downstream. The
script refuses such activity: the four-state run of 2.0 stopped with
``1152 nets are unknown for part of the window`` (``make power-groups-2.0``
as below, with ``POWER_SIM_OPTIONS`` set to the simulator's four-state
single-thread run and ``POWER_GROUPS_DIR=build/h_power/four_state``).

``scripts/power_groups.tcl`` is an OpenROAD session at ``typ_1p20V_25C``. It
reads the typical Liberty of the cells and pads, that of each memory the
netlist uses, sign-off's ``layout/final.odb`` and typical SPEF, the func
constraints of the revision and the pin activity. It reads the clock trees
from the routed database first, walking from each clock pad through
buffers, inverters and clock gates to every sink, with levels, fanout and
arrival. Then it removes the clocks. While clocks are defined, the power
calculation takes every clock pin's activity from the clock's waveform, so
a gated branch and the idle ``spi_clk`` tree would count as running. With
them removed, the measured activity holds everywhere. The timer still puts
the tree cells in its clock class, so its five classes can be set beside
sign-off's (below).

Every instance gets a group by query, the first query that claims it
keeping it: the trees, clock gates and the forwarded path from the walk,
then ``RM_IHPSG13_*`` masters, pads by master, ``sg13g2_fill*``,
``sg13g2_decap*``, ``sg13g2_antenna*``, pad fillers and corners, the
``spare_*`` sets, ``sg13g2_tie*``, ``sg13g2_dlygate*`` and the ``hold*``
buffers of repair, the registers (``all_registers``), and the rest as
combinational. The forwarded clock is the chain of one-input cells from the
``rsp_clk`` pad input back to the first net that fans out, which is one
buffer, ``rsp_clk_driver``, in both revisions.

Three more reports split what the activity report lumps together:

* Register clock pins. A second report in which every register pin but the
  clock keeps its measured level and stops toggling. What the registers then
  draw is the energy of their clock pins.
* Memory clock pins. One report for each clock pin name (``A_CLK``,
  ``B_CLK`` and the BIST clocks) with only that pin running and every port
  deselected (``MEN`` low), weighted by the share of the window in which that
  port's ``MEN`` is low. This is what the clock costs a macro in a cycle
  without an access. The access energy, which the kit's Liberty also charges
  at the clock edge, stays with the memory.
* Pads. A second session reads a copy of the kit's pad Liberty, made at run
  time in the build folder, without the 95 power groups related to
  ``iovdd``. Its pad internal power is the core side. An output pad's
  switching power is its 10 pF board load, which the timer charges at the
  pad pin's supply, 3.3 V.

``power_groups.py report`` sums the groups, checks that every instance is in
exactly one, that the groups add up to the timer's total, and that the total
lies within 1% of sign-off's. It also compares every instance with
sign-off's own instance table. The session stops on a missing input or
report and on a line it cannot parse; the report step stops on an unparsed
report, a missing instance or a total off by more than 1%.

Runs
----

The inputs are the whole sign-off runs of release 2.1, clean clones of
bdde6d9: 2.0 in ``/var/cache/rel21/b/build/signoff/amasya_tags128`` (routed
DEF sha256 4d7fcf577fb5) and 2.1 in
``/var/cache/rel21/a/build/signoff/amasya_2_1`` (bf85cabfba73). The scripts
ran from a working tree at 180c841, before they were committed::

    make power-groups-2.0 POWER_GROUPS_DIR=build/h_power \
        POWER_SIGNOFF_2.0=/var/cache/rel21/b/build/signoff/amasya_tags128
    make power-groups-2.1 POWER_GROUPS_DIR=build/h_power \
        POWER_SIGNOFF_2.1=/var/cache/rel21/a/build/signoff/amasya_2_1
    make power-groups-2.1 POWER_GROUPS_DIR=build/h_power/release \
        POWER_SIGNOFF_2.1=/var/cache/rel21/a/build/signoff/amasya_2_1 \
        POWER_BENCH_ROOT=/var/cache/rel21/a/repo POWER_WINDOW_2.1=275593:285577

The first two use this checkout's bench (tb/amasya_tb.sv sha256
849c40975fcd, commit 55c31ba), which applies 8.333 ns exactly, and the
windows of the sign-off configurations at 180c841: 278,205 to 290,185 ns for
2.0 and 275,560 to 285,543 ns for 2.1. At 10 ns this bench places every edge
where the release's did, and the 2.0 window is the note line of both. The
third repeats 2.1 with the release's bench (aba8ef0e622a), which applies
8.334 ns, and the window of the release's configuration, as sign-off ran it.
Each target took 9 to 10 minutes while the machine was lightly loaded,
most of it in the two simulations, which run side by side. After the simulator's options moved into tools/ (commit 0c88964), the
second command ran again at the commit that adds these scripts, into
``POWER_GROUPS_DIR=build/power_check``, and wrote the same report.txt line
for line in 5.1 minutes.

Power at the workload
---------------------

In mW, from ``build/h_power/2.0/report.txt`` and
``build/h_power/2.1/report.txt``. The core-supply rows draw from core VDD:
the memories through their VDD and VDDARRAY pins, both on the core grid, and
the pads through their ``vdd`` pins. The last two rows draw from IOVDD.

.. list-table:: Revision 2.0, 10 ns
   :header-rows: 1

   * - group
     - instances
     - internal
     - switching
     - leakage
     - total
   * - clock tree buffers and inverters
     - 1,379
     - 3.558
     - 8.393
     - 0.001
     - 11.952
   * - clock gates
     - 22
     - 0.050
     - 0.010
     - 0.000
     - 0.061
   * - register clock pins
     - 7,073
     - 24.387
     - 
     - 
     - 24.387
   * - memory clock pins, cycles without an access
     - 9
     - 0.106
     - 
     - 
     - 0.106
   * - forwarded clock, ``rsp_clk_driver`` and the pad's core side
     - 2
     - 0.012
     - 0.009
     - 0.000
     - 0.021
   * - registers without their clock pins
     - 7,073
     - 2.346
     - 0.788
     - 0.005
     - 3.139
   * - combinational logic
     - 30,697
     - 0.747
     - 3.375
     - 0.004
     - 4.126
   * - hold and delay cells
     - 1,345
     - 0.383
     - 0.124
     - 0.000
     - 0.508
   * - memories, RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - 
     - 
     - 
     - 36.468
   * - memories, RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 
     - 
     - 
     - 23.678
   * - memories, RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 
     - 
     - 
     - 2.669
   * - pads, core side
     - 83
     - 0.068
     - 0.078
     - 0.000
     - 0.147
   * - spare sets and their ties
     - 946
     - 0.722
     - 0.000
     - 0.000
     - 0.722
   * - tie cells
     - 1,483
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - decap, fill and antenna cells
     - 134,641
     - 0.000
     - 0.000
     - 0.002
     - 0.002
   * - core supply
     - 
     - 95.191
     - 12.778
     - 0.017
     - 107.986
   * - pads, I/O side (IOVDD)
     - 
     - 6.484
     - 
     - 0.000
     - 6.484
   * - 10 pF board loads (IOVDD)
     - 
     - 
     - 47.978
     - 
     - 47.978
   * - all
     - 177,764
     - 101.675
     - 60.756
     - 0.017
     - 162.448

.. list-table:: Revision 2.1, 8.333 ns
   :header-rows: 1

   * - group
     - instances
     - internal
     - switching
     - leakage
     - total
   * - clock tree buffers and inverters
     - 1,512
     - 5.875
     - 8.864
     - 0.001
     - 14.739
   * - clock gates
     - 22
     - 0.061
     - 0.016
     - 0.000
     - 0.077
   * - register clock pins
     - 7,073
     - 29.235
     - 
     - 
     - 29.235
   * - memory clock pins, cycles without an access
     - 9
     - 0.128
     - 
     - 
     - 0.128
   * - forwarded clock, ``rsp_clk_driver`` and the pad's core side
     - 2
     - 0.014
     - 0.010
     - 0.000
     - 0.024
   * - registers without their clock pins
     - 7,073
     - 2.812
     - 0.876
     - 0.005
     - 3.693
   * - combinational logic
     - 30,825
     - 0.876
     - 4.001
     - 0.004
     - 4.880
   * - hold and delay cells
     - 955
     - 0.315
     - 0.061
     - 0.000
     - 0.377
   * - memories, RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - 
     - 
     - 
     - 43.761
   * - memories, RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 
     - 
     - 
     - 28.413
   * - memories, RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 
     - 
     - 
     - 3.202
   * - pads, core side
     - 83
     - 0.082
     - 0.095
     - 0.000
     - 0.177
   * - spare sets and their ties
     - 946
     - 0.866
     - 0.000
     - 0.000
     - 0.866
   * - tie cells
     - 1,483
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - decap, fill and antenna cells
     - 135,665
     - 0.000
     - 0.000
     - 0.002
     - 0.002
   * - core supply
     - 
     - 115.637
     - 13.923
     - 0.017
     - 129.577
   * - pads, I/O side (IOVDD)
     - 
     - 11.936
     - 
     - 0.000
     - 11.936
   * - 10 pF board loads (IOVDD)
     - 
     - 
     - 57.575
     - 
     - 57.575
   * - all
     - 178,659
     - 127.573
     - 71.498
     - 0.017
     - 199.088

The memories' power is internal power, with 0.005 mW of leakage in all, and
the macros' outputs add no switching. The clock tree row
holds the switching of every clock net, so the load of the register and
memory clock pins is there, and the register clock-pin row is the pins'
internal energy alone. The clock network (tree, gates, register and memory
clock pins, forwarded path) draws 36.5 mW of 2.0's 108.0 mW of core supply
and 44.2 mW of 2.1's 129.6 mW. The ``cmd_clk`` tree is 1.22 mW in 2.0 and
1.43 mW in 2.1, and the ``spi_clk`` tree draws nothing, since SPI is idle
in the window. The spare row is the clock pins of the 172 spare flops,
which hang on the ``clk`` tree.

Sign-off's figure holds the pads' I/O side and the board loads: 54.46 mW in
2.0 and 69.51 mW in 2.1. The ``rsp_clk`` pad alone takes 13.07 mW of board
load and 5.92 mW of I/O-side internal power in 2.1, on the 30 mA pad,
against 10.89 and 1.48 mW on 2.0's 16 mA pad. None of it comes from the core
supply, and the core's grid and IR drop never see it.

Check against sign-off
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - bench, window (ns)
     - sign-off (mW)
     - this session (mW)
     - difference
   * - 2.0
     - 55c31ba, 278,205 to 290,185
     - 163.098
     - 162.448
     - -0.650 mW, -0.399%
   * - 2.1, release bench
     - bdde6d9 (8.334 ns), 275,593 to 285,577
     - 199.699
     - 198.936
     - -0.763 mW, -0.382%
   * - 2.1
     - 55c31ba (8.333 ns), 275,560 to 285,543
     - 199.699 (release 2.1, bench at 8.334 ns)
     - 199.088
     - -0.611 mW, -0.306%
   * - 2.1, release 2.1.1
     - 7407a58 (8.333 ns), 275,560 to 285,543
     - 199.850
     - 199.088
     - -0.762 mW, -0.382%

The last row is the session on the sign-off folder of the release 2.1.1 run
(``make power-groups-2.1 POWER_GROUPS_DIR=build/power_2_1_1
POWER_SIGNOFF_2.1=`` that clone's ``build/signoff/amasya_2_1``), whose
sign-off ran with the same bench and window as the session. The session's
figure equals that of the row above it to the last digit, and the
difference to sign-off is the release bench's -0.382% again, all of it in
the fanout of the 215 memory outputs that hold their power-up value
(outside it the two agree to 2 nW in all), so the
row above compares two benches and its -0.306% is not a measure of the
session.

The internal, switching and leakage totals of 2.0 were 101.675, 60.756 and
0.0168 mW against sign-off's 101.872, 61.209 and 0.0168. The timer's own five
classes in the session (``session/design.json``) against sign-off's, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0 sign-off
     - 2.0 session
     - 2.1 sign-off
     - 2.1 session, release bench
   * - clock
     - 12.03
     - 12.03
     - 14.83
     - 14.83
   * - sequential
     - 28.40
     - 28.25
     - 33.96
     - 33.78
   * - combinational
     - 5.11
     - 4.63
     - 5.82
     - 5.26
   * - macro
     - 62.95
     - 62.92
     - 75.49
     - 75.47
   * - pad
     - 54.61
     - 54.61
     - 69.60
     - 69.60

Every difference lies in one place, and the report shows it instance by
instance against sign-off's own instance table::

    2.0:  Against sign-off's instance table: -0.6500 mW in all
            in the fanout of 215 memory outputs that never toggle in the window, 38106 instances: -0.6500 mW
            elsewhere, 139658 instances: -0.000000 mW, at most 3.5e-12 W an instance (pad_cmd_data_0)
    2.1, release bench:
          Against sign-off's instance table: -0.7629 mW in all
            in the fanout of 215 memory outputs that never toggle in the window, 37872 instances: -0.7629 mW
            elsewhere, 140787 instances: -0.000024 mW, at most 1.5e-08 W an instance (pad_rsp_clk)

Those outputs hold their power-up value through the window. The one that
matters is the context memory's read data. The workload never reads the
context memory, so its read register keeps what the macro gave at power-up,
and the dispatcher loads that register's value into its output register in
every cycle without a bypass (``out_key <= bypass ? command_key :
context_rdata[39:0]``, and ``out_mask`` alike). How often the output register
and the engine queues and logic behind it toggle then depends on random
power-up bits, which our simulator draws differently from sign-off's. A second
run of 2.0 with the random start seeded 2 (``POWER_SIM_OPTIONS`` set to
``$(call SIMULATE_TWO_STATE,2,amasya_chip)``, ``build/h_power/seed2``) gave 162.692 mW, -0.249%, with again the whole
difference in the same 38,106 instances. Outside that fanout, 2.0 agrees
with sign-off to a few pW an instance. With the release bench, 2.1 agrees
to 24 nW in all. With the exact bench, 2.1 draws 0.152 mW more than with the
release bench: 0.016 mW outside that fanout, about the 0.012% faster clock,
and the rest inside it, where the window starts 33 ns earlier.

Register clock pins
-------------------

The register clock-pin figure is the report in which the registers' other
pins keep their measured level but stop toggling. The kit's flops charge
their clock-pin energy in tables conditioned on D, Q, SCE, SCD and RESET_B,
and the timer weighs each condition by the product of the pins' duties,
taking them as independent. So the split is as exact as the activity, within
that assumption. The energy that a clock edge spends when Q changes sits in
the Q pin's tables and stays with the registers. The clock pins'
capacitance is charged by the tree's drivers and sits in the tree row. The
memory clock-pin row follows the same rule with the macros' tables, which
charge nothing when ``MEN``, ``REN`` and ``WEN`` are low, 0.31 to 0.54 pJ
when ``REN`` or ``WEN`` alone is high without ``MEN``, and 1.2 to 2.1 pJ when
both are.

Clock gating by unit
--------------------

Revision 2.1, from the clock walk: registers of each unit (the hierarchy in
their names, spare flops apart), how many are behind a clock gate, and each
gate's enable duty, the gated clock edges over the clock edges in the window.
The last column is the clock-pin power of the unit's registers without a gate.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - gates, enable duty
     - ungated clock pins (mW)
   * - u_scoreboard
     - 3,485
     - 0%
     - none
     - 17.096
   * - u_cmd_if
     - 637
     - 0%
     - none
     - 2.575
   * - u_engine0 to u_engine3
     - 358 each
     - 100%
     - one each, 0.995
     - 0
   * - u_regs
     - 421
     - 94%
     - 8: the accepted, hit and response counters 0.495, 0.250 and 0.500, the others 0
     - 0.125
   * - u_parser
     - 129
     - 0%
     - none
     - 0.532
   * - u_spi_if
     - 120
     - 0%
     - none
     - 0 (``spi_clk`` idle)
   * - u_dispatcher
     - 90
     - 0%
     - none
     - 0.382
   * - u_table0 to u_table3
     - 88 each
     - 27%
     - one each (collar), 0
     - 0.317 to 0.322 each
   * - u_context
     - 86
     - 26%
     - one (collar), 0
     - 0.246
   * - u_gather0 to u_gather3
     - 55 each
     - 42%
     - one each (collar), 0
     - 0.148 to 0.158 each
   * - u_rsp_if
     - 35
     - 0%
     - none
     - 0.155
   * - u_merge
     - 28
     - 100%
     - one, 1.000
     - 0
   * - u_table_port, u_reset_ctrl, u_mbist
     - 17, 16, 5
     - 0%
     - none
     - 0.088, 0.083, 0.026

2.0 has the same structure and the same duties to the third digit, with
every power about 0.83 times as large. The engines' and the merge's gates are open in
99.5% and 100% of cycles on this workload, so they save nothing here. The
collars' gates are closed, as they should be outside MBIST.

Memory enables
--------------

The share of the window with each enable high, 2.1 (2.0 the same). The BIST
ports of all nine macros had a stopped clock.

.. list-table::
   :header-rows: 1

   * - memories
     - port
     - MEN
     - REN
     - WEN
   * - u_table0 to u_table3
     - A
     - 0.992
     - 1.000
     - 0.000
   * - u_gather0 to u_gather3
     - A (write)
     - 0.995
     - 0.000
     - 1.000
   * - u_gather0 to u_gather3
     - B (read)
     - 0.467
     - 1.000
     - 0.000
   * - u_context
     - A
     - 0.494
     - 0.506
     - 0.494

Each macro is selected only for an access: the tables read in every cycle
at the sustained rate, each bank is written in every cycle and read in half
of them, and the context memory's ``MEN`` is high exactly as often as its
``WEN``, one write every other cycle. ``REN`` or ``WEN`` stays high while ``MEN`` is low, which costs the
0.128 mW of the memory clock-pin row.

Clock trees
-----------

Late rising arrival at ``typ_1p20V_25C`` with the SDC's derates, levels
counted in cells below the clock pad:

.. list-table::
   :header-rows: 1

   * - revision
     - clk registers, levels
     - mean arrival (ns)
     - memory pins, levels, mean (ns)
     - ``rsp_clk`` pad input, level
     - ``rsp_clk`` tap arrival (ns)
   * - 2.0
     - 21 to 24
     - 2.138
     - 15 to 16, 1.524
     - 7
     - 0.469
   * - 2.1
     - 17 to 21
     - 1.827
     - 10 to 13, 1.102
     - 9
     - 0.732

The 2.1 tree gives the memory clock pins 0.725 ns of lead and the
``rsp_clk`` tap 1.095 ns before the registers' mean at this corner. The tap
cannot come earlier than the pad and root allow, so the lead is made by
delaying every register: the first 14 levels of the ``clk`` tree hold 145
cells that drive one to five pins each (1.60 mW), and the distribution only
starts at level 15. Over the whole tree, 327 of the 1,512 buffers and
inverters drive three pins or fewer, 2.64 mW.

Recovery candidates
-------------------

Each figure is at 120 MHz, from the 2.1 run with the exact bench, and none is
a saving that a layout has shown.

.. list-table::
   :header-rows: 1

   * - candidate
     - measured basis
     - estimate (mW)
   * - clock gating of the scoreboard's rows and other ungated banks
     - 475 banks without a gate (a vector, or a row of an array such as
       ``u_core.u_scoreboard.done[N]``), whose clock-pin power is known per
       register. A bank's clock must run when any bit changes, which is at
       most the sum of its bits' toggle fractions; a bank is counted where
       that bound leaves more than one gate's power (3.5 uW). The scoreboard
       gives 15.11 mW of it (389 banks), the command FIFO 1.15 mW.
     - 16.86
   * - a shallower ``clk`` tree
     - buffers and inverters with a fanout of three or less, 327 cells; the
       depth is there for the 1.1 ns of ``rsp_clk`` lead and 0.7 ns of memory
       lead
     - 2.64
   * - fewer hold and delay cells
     - 955 cells (``sg13g2_dlygate*`` and ``hold*`` buffers), all of their
       power
     - 0.38
   * - ``REN`` and ``WEN`` low while a macro is deselected
     - the memory clock-pin row; ``MEN`` already marks only accesses
     - 0.13
   * - one drive step down off the critical paths
     - the session's trial on 1,153 data cells with half a period or more
       of setup slack at the typical corner, power of the whole design
       before and after
     - 0.07

The gating estimate leaves out the leaf clock nets behind a new gate, which
stop toggling with it, and the gate's enable logic. The depth estimate is an
upper bound, since a tree without the lead still needs its distribution.
The resizing trial looked at typical slack only, and a real downsizing would
have to hold the slow corner with OCV. The dispatcher's idle loads of the
context memory's output register are a further candidate that we did not
estimate: the seed-to-seed spread of 0.24 mW in 2.0 is a measure of what
they move.

Bad inputs
----------

``make power-groups-bad`` takes the outputs of ``power-groups-2.0`` and gives
each step a bad input. Each stopped with its own message and left no table
(about 5 minutes, run as ``make power-groups-bad
POWER_GROUPS_DIR=build/h_power
POWER_SIGNOFF_2.0=/var/cache/rel21/b/build/signoff/amasya_tags128``)::

    Error: power_groups.tcl, 26 power_groups: missing input build/h_power/bad/signoff/parasitics/typ_1p20V_25C.spef
    power_groups: unparsed power report build/h_power/bad/session/full.json: Expecting value: line 5 column 16 (char 75)
    power_groups: the bench measured 278205 to 290185 ns, and the configuration's window is 278215 to 290185 ns

The same window check stopped the first try of the release-bench run of
2.1, after the 2.1 window in signoff/amasya_2_1.toml had moved to the exact
bench's stretch, and the four-state run stopped on its unknown nets, as
above.

Not covered
-----------

Glitch power is left out, as in sign-off, since the netlist runs without
cell delays. Only the typical corner, the func mode and the workload with
seed 1 were run, with the random start of seed 1 (and seed 2 once for 2.0).
The 84 bond pads have no power model. The 688 unconnected outputs of the
spare sets have no activity, and their cells' power is their flops' clock
pins. The timer's design total of 2.1 is 0.7 uW below the sum of its own
instances (199.086796 against 199.087530 mW), which the report step allows
and shows; the tables use the sum. The simulator's two-state mode is marked
as a trial in its own notes. The slow-corner insertion of the trees was not
measured here.
