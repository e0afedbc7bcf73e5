Clock trees of the 2.0 layout
=============================

``make clock-trees`` runs ``scripts/clock_trees.tcl`` on a sign-off run
folder, one timing session a corner with the routed layout and the run's
extracted parasitics. Each mode's constraints are read alone, with clocks
propagated. For every clock we take the late rising arrival (with the SDC's
1.05 late derate) at each register clock pin it reaches, measured from the
clock's source pin, and give the count, the minimum, mean and maximum, and the
skew as maximum less minimum, without pessimism removal. Spare flops, clock
gates and memory macros are left out of the registers. The memory clock pins
(``A_CLK``, ``B_CLK`` and the BIST pins behind the collars' clock gates) and
the ``rsp_clk`` pad are listed on their own. The session stops, and writes no
table, when a mode file, a clock, the parasitics or an arrival is missing or a
report line does not parse. ``make clock-trees-bad`` gives it three such
inputs (a run folder without parasitics, a constraints folder without mbist,
and a func mode that creates no clock), and each stopped with its own message.

The run below read ``build/baseline_2_1/signoff``, which holds revision 2.0's
routed layout (``final.odb``, sha256 79a8c7f78bc3) and its parasitics at the
three corners, with 2.0's own constraints (``CONSTRAINTS_DIR=constraints``,
100 MHz)::

    make clock-trees SIGNOFF_DIR=build/baseline_2_1/signoff CONSTRAINTS_DIR=constraints \
        CLOCK_TREES_DIR=build/clock_trees/rev2_0

The three sessions ran side by side with two threads each and took 69 s.

Results
-------

Shift, capture and mbist gave exactly the func arrivals at every corner, and
only the periods differ (``clk`` and ``cmd_clk`` at 40 ns in shift). Case
analysis holds only test pins, and no clock passes a mux, so this is expected.
``rsp_clk`` clocks no register, because its only sink is its own pin.

Register clock pins, func, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - min
     - mean
     - max
     - skew
   * - slow_1p08V_125C
     - clk
     - 6,368
     - 3.137
     - 3.206
     - 3.387
     - 0.250
   * - 
     - cmd_clk
     - 585
     - 1.058
     - 1.099
     - 1.110
     - 0.051
   * - 
     - spi_clk
     - 120
     - 0.817
     - 0.827
     - 0.831
     - 0.014
   * - typ_1p20V_25C
     - clk
     - 6,368
     - 2.078
     - 2.139
     - 2.221
     - 0.143
   * - 
     - cmd_clk
     - 585
     - 0.674
     - 0.715
     - 0.726
     - 0.051
   * - 
     - spi_clk
     - 120
     - 0.531
     - 0.539
     - 0.544
     - 0.013
   * - fast_1p32V_m40C
     - clk
     - 6,368
     - 1.438
     - 1.529
     - 1.592
     - 0.155
   * - 
     - cmd_clk
     - 585
     - 0.457
     - 0.496
     - 0.506
     - 0.050
   * - 
     - spi_clk
     - 120
     - 0.369
     - 0.375
     - 0.380
     - 0.011

Memory clock pins and the forwarded clock, func, in ns. The memory columns
give the range over the 13 pins of each kind on the nine macros. The
``rsp_clk`` columns give ``clk`` at the tap (the input of ``rsp_clk_driver``)
and at the pad input (``c2p``), and ``rsp_clk`` at the pin, after the 16 mA pad
into 10 pF.

.. list-table::
   :header-rows: 1

   * - corner
     - A_CLK, B_CLK
     - A_BIST_CLK, B_BIST_CLK
     - rsp_clk tap
     - rsp_clk pad input
     - rsp_clk pin
   * - slow_1p08V_125C
     - 2.218 to 2.305
     - 2.260 to 2.294
     - 0.684
     - 0.840
     - 5.317
   * - typ_1p20V_25C
     - 1.477 to 1.564
     - 1.487 to 1.556
     - 0.469
     - 0.569
     - 3.288
   * - fast_1p32V_m40C
     - 1.043 to 1.136
     - 1.048 to 1.130
     - 0.344
     - 0.411
     - 2.323

The slow-corner mean of 3.206 ns is the 3.2 ns that the worst paths of the
2.0 layout show for ``clk`` at their registers. The tables of every mode, the
per-pin memory arrivals and the path reports are in
``build/clock_trees/rev2_0``.

Where the insertion comes from
------------------------------

The launch clock to ``u_core.u_scoreboard.done[126][2]$_DFFE_PN0P_``, the
register nearest the mean, at the slow corner in func
(``slow_1p08V_125C_paths.rpt``), with the middle stages cut::

         2    0.2440    1.0000    0.0000    0.0000 ^ clk (in)
         1    0.0275    0.1314    0.1404    0.1404 ^ pad_clk/p2c (sg13g2_IOPadIn)
         1    0.0808    0.0773    0.0884    0.2287 v clkbuf_0__00578_/Y (sg13g2_inv_8)
        ...
         2    0.0846    0.0446    0.0841    0.6031 v clkbuf_5_0__f__00578_/Y (sg13g2_inv_16)
         1    0.0514    0.0355    0.0602    0.6633 ^ clkbuf_6_0_0__00578_/Y (sg13g2_inv_16)
         2    0.2519    0.1047    0.1428    0.8061 ^ clkbuf_7_0_0__00578_/X (sg13g2_buf_16)
         1    0.0088    0.0506    0.2445    1.0506 ^ clkbuf_8_1_0__00578_/X (sg13g2_buf_2)
         1    0.0374    0.0485    0.1287    1.1793 ^ clkbuf_9_1_0__00578_/X (sg13g2_buf_8)
         1    0.1170    0.1090    0.1605    1.3398 ^ clkbuf_10_1_0__00578_/X (sg13g2_buf_8)
         3    0.1901    0.0964    0.2469    1.5867 ^ clkbuf_11_1_0__00578_/X (sg13g2_buf_16)
        ...
         3    0.1398    0.0736    0.1351    2.4545 v clkbuf_18_2_0__00578_/Y (sg13g2_inv_16)
         2    0.1301    0.1237    0.1363    2.5908 ^ clkbuf_19_6_0__00578_/Y (sg13g2_inv_8)
         3    0.1097    0.1044    0.1399    2.7307 v clkbuf_20_8_0__00578_/Y (sg13g2_inv_8)
         7    0.1918    0.0873    0.2015    2.9322 v clkbuf_21_17_0__00578_/X (sg13g2_buf_16)
         7    0.0999    0.0549    0.1837    3.1159 v clkbuf_22_78__f__00578_/X (sg13g2_buf_16)
         8    0.0348    0.0684    0.0866    3.2025 ^ clkbuf_leaf_513__00578_/Y (sg13g2_inv_4)
                        0.0687    0.0032    3.2057 ^ u_core.u_scoreboard.done[126][2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

.. list-table::
   :header-rows: 1

   * - part of the path
     - stages
     - fanout
     - delay (ns)
     - arrival (ns)
   * - clock pad, 1.0 ns input transition
     - 1
     - 
     - 0.140
     - 0.140
   * - root, clkbuf_0 to clkbuf_5
     - 5
     - 1 to 2
     - 0.463
     - 0.603
   * - clkbuf_6 to clkbuf_13
     - 8
     - 1 to 3
     - 1.346
     - 1.949
   * - clkbuf_14 to clkbuf_20
     - 7
     - 1 to 3
     - 0.782
     - 2.731
   * - clkbuf_21, clkbuf_22 and the leaf
     - 3
     - 7 to 8
     - 0.475
     - 3.206

The tree is 23 stages deep below the pad, and only the last three fan out.
The pad and root take 0.6 ns. The 15 stages between the root and the last three drive one to
three loads each (``clkbuf_8_1_0`` is a ``sg13g2_buf_2`` on 9 fF) and add
2.1 ns, which is delay that the builder inserted to balance, not distribution.
What it balances against is the forwarded clock. ``rsp_clk`` taps the tree
right below the root, on the net of ``clkbuf_leaf_0`` after ``clkbuf_5``,
where the tap sees 0.684 ns. The 2.0 settings ask that tap for a lead of
2.5 ns over the registers, and 0.684 + 2.5 ns is 3.18 ns, close to the
3.206 ns mean. The tap can come no earlier than the pad and root allow, so the
lead is had by making every other sink later.

The clock of ``u_core.u_table0.u_sram`` branches off at ``clkbuf_11_1_0``
(1.587 ns) and reaches ``A_CLK`` after four more lightly loaded stages at
2.255 ns, 0.95 ns ahead of the register mean, which is the 1.0 ns memory clock
lead built as skew. The BIST pins get the same lead through the collars' clock
gates. Those gates therefore sit early in the tree, and the collars' own
registers behind them need padding to come back to the register arrival. The
latest register of all (3.387 ns) is one of them,
``u_core.u_gather0.u_collar.last_stage2$_DFF_PN0_``: its gate output is at
2.134 ns, followed by seven stages of fanout 1 to 2 (``sg13g2_inv_1`` to
``sg13g2_buf_2``) and two of fanout 4 to 5, 1.25 ns in all.

Revision 2.1
------------

We ran the same sessions on the final 2.1 layout (routed DEF bf85cabfba73),
on the layout and parasitics of sign-off's timing run of it, with 2.1's own
constraints::

    make clock-trees SIGNOFF_DIR=build/trial_2_1/c CONSTRAINTS_DIR=constraints/grade_2_1 \
        CLOCK_TREES_DIR=build/clock_trees/rev2_1

2.1 asks the ``rsp_clk`` tap for 1.6 ns of lead instead of 2.5, and the
tables for 1.3 ns instead of 1.0. Register clock pins, func, in ns, beside
2.0's mean and skew:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - min
     - mean
     - max
     - skew
     - 2.0 mean, skew
   * - slow_1p08V_125C
     - clk
     - 6,368
     - 2.738
     - 2.861
     - 3.039
     - 0.302
     - 3.206, 0.250
   * -
     - cmd_clk
     - 585
     - 1.277
     - 1.346
     - 1.360
     - 0.083
     - 1.099, 0.051
   * -
     - spi_clk
     - 120
     - 0.960
     - 0.964
     - 0.967
     - 0.007
     - 0.827, 0.014
   * - typ_1p20V_25C
     - clk
     - 6,368
     - 1.750
     - 1.827
     - 1.956
     - 0.206
     - 2.139, 0.143
   * -
     - cmd_clk
     - 585
     - 0.803
     - 0.846
     - 0.857
     - 0.054
     - 0.715, 0.051
   * - fast_1p32V_m40C
     - clk
     - 6,368
     - 1.172
     - 1.240
     - 1.349
     - 0.177
     - 1.529, 0.155
   * -
     - cmd_clk
     - 585
     - 0.534
     - 0.560
     - 0.571
     - 0.036
     - 0.496, 0.050

The other modes give the func arrivals again, as on 2.0. ``clk`` reaches its
registers 0.35 ns sooner at the slow corner, which is what the smaller tap
lead frees. ``cmd_clk`` and ``spi_clk`` come 0.25 and 0.14 ns later than on
2.0, on a tree that the builder made again and that no port budget misses.

The memory clock pins arrive at 1.507 to 1.812 ns at the slow corner, the
tables first (1.507 to 1.521 ns, 1.34 to 1.35 ns ahead of the register
mean), the gather banks and the context memory at 1.696 to 1.812 ns. The BIST
clock pins behind the collars' clock gates arrive at 1.503 to 1.819 ns, and
each memory's BIST pins within 0.048 ns of its functional ones (tables -0.005
to +0.039 ns, context memory +0.048 ns, gather banks -0.011 to +0.008 ns). The ``rsp_clk`` tap sees 1.151 ns at the slow corner and the pin
5.610 ns, with the 30 mA pad.

Not checked
-----------

The skew here is the global spread of late arrivals, not sign-off's skew
check, which holds port registers to their mean. Early arrivals, falling
edges and pessimism removal are not tabulated.
