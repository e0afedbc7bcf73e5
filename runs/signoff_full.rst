Whole sign-off of the final GDS
===============================

``make signoff THREADS=8`` at commit 7b50c48, on the layout and final GDS of
:doc:`final_first` (RTL of commit dae49a1, ``TAGS`` = 64): the sign-off
command with every check, all four modes (func, shift, capture, mbist) at
the slow, typical and fast corners, in ``build/signoff/amasya`` with
``--record``, then the own checks on the routed design. The command wrote
``runs/signoff.csv``; that file is its output and is committed as written.

Verdict
-------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: frozen, rebuilt, levels, faults, record

The design is **not signed off**. One item fails, and it is on the pending
list with a reason that starts with ``tool:``::

    OPEN  routing      5 of 6 items passed, 445 s
       top_layer fail 64 nets above Metal5: clk on TopMetal2 at 1301.000 105.000 um,
       cmd_clk on TopMetal2 at 105.000 1455.000 um, cmd_data[0] on TopMetal2 at
       105.000 370.000 um, ... and 59 more

These are the ports of the signal pads, on the TopMetal2 of their bond pads
(:doc:`pad_ports`); no signal wire runs above Metal5 (0 um on TopMetal1 and
TopMetal2 in the routing figures).

The run before it
-----------------

A whole run on the same GDS a few minutes earlier (``signoff run
signoff/amasya.toml --record -j 8``, the same layout) ended ``SIGNOFF FAIL``
on three groups: ``drc`` and ``slack`` failed only because rows of the pending
list had nothing left under them (fill, Metal5 density, Slt.c and TV2 markers;
five test-mode slack rows), and ``ir`` stopped because two of the twelve
supply points had fallen into the gaps between the strips of the supply pad
links::

    drop/VDD error power.sources: ['TopMetal2', 300.0, 1555.0] lies on no wire of VDD
    drop/VSS error power.sources: ['TopMetal2', 310.0, 1675.14] lies on no wire of VSS

The rows were removed, the points moved onto strips, and ``--only ir`` in its
own folder passed before the run above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - group
     - figures
   * - slack, slow corner
     - setup +1.828 ns func and mbist (output paths included), +0.856 ns
       capture, +4.051 ns shift
   * - slack, fast corner
     - hold +0.136 ns func, capture and mbist, +0.088 ns shift
   * - clocks
     - clock slew 58.7 ps; port skew at most 0.090 ns; mean clk arrival
       2.479 ns slow
   * - size and placement
     - 23,542 synthesized cells; 31,816 placed cells, 585,483 um2; die
       2,622.24 x 3,031.56 um, core 1,861.92 x 2,268.00 um
   * - routing
     - 2,306,320 um of signal wire on Metal2 to Metal5, 235,935 vias,
       0 router violations, 0 opens, 0 shorts
   * - antenna
     - 0 nets
   * - power
     - 144.0 mW on ``test=workload``, typical corner (57.1 mW macros,
       53.2 mW pads, 8.7 mW clock)
   * - ir
     - 4.46 mV on VDD (0.37%), 4.40 mV on VSS (0.37%)
   * - drc
     - 863 rules and density, 0 markers
   * - lvs
     - 137,932 instances, 32,494 nets and 68 ports compared; 0 opens,
       0 shorts
   * - equiv, rtl
     - all registers, outputs, clocks, resets and macro inputs of the final
       netlist proved equal to the synthesized one; against the RTL, 5,307 of
       5,308 registers proved and 64 random runs of 20,000 cycles with no
       difference
   * - bench, gatesim, goals
     - 12 runs pass on the RTL, the synthesized and the final netlist;
       retire 2.00 cycles, latency 15 cycles
   * - coverage
     - lines 612 of 612, branches 235 of 236 (not the ``then`` branch at
       rtl/amasya_spi_if.sv line 39)
   * - mutants
     - 27 of 30 caught, control 20 of 20

Own checks
----------

::

    SCAN SHIFT PASS: 8 of 8 chains, 830 edges at 40 ns
    RESET XCHECK PASS: 0 unknown samples of control outputs in 400 core cycles after rst_n rose
    floorplan check: 91 passed, 0 failed (utilization over the L 51.53%)
    DECAP PASS: at least 4% of the cell area in every region of the floorplan, 5.01% over the core
    spare cells: 540 in 54 sets, 1.70% of 31807 instances (at least 1.5%)
    farthest core point from a spare cell: 245.5 um at (380.2, 1516.8) um (at most 250 um)
    IR PASS: 2 of 2 rails within 24 mV at 1.25 times the workload's power (5.58 mV VDD, 5.50 mV VSS)

``make signoff`` exits 1, since the verdict is not SIGNOFF PASS.

Run again with the new MBIST case
---------------------------------

``make signoff THREADS=8`` was run again at commit 70e194d, after
``test=mbist`` gained its table-port check (:doc:`mutant_survivors`), on the
same layout and GDS. The verdict and every figure above are unchanged but
the mutants, 28 of 30 caught, and 20 of 20 control::

    mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: frozen, rebuilt, levels, faults, record

Every own check passed again, and ``runs/signoff.csv`` came out the same.

The layout
----------

.. image:: ../doc/images/layout.png
   :width: 500
   :alt: Final GDS with fill and seal ring
