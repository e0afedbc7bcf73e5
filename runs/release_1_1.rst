Release 1.1
===========

Revision 1.1 is commit 8398101. It was cloned into an empty folder with an
empty build folder linked, and this ran::

    make signoff THREADS=8

``make signoff`` first rebuilt release 1.0 from its frozen RTL and scripts:
synthesis, the flow to the final GDS, the hand-off views, the whole sign-off
of ``signoff/amasya.toml``, the own checks and the hand-off check. It then
ran ``make eco-signoff``: the 1.1 RTL (the 1.0 RTL with eco/amasya_regs.patch)
synthesized, the ECO on the routed 1.0 database, the 1.1 final GDS with its
mask list, the 1.1 views, the whole sign-off of ``signoff/amasya_1_1.toml``,
the own checks of 1.1, its views read back, its pinout and the timing through
the cells taken. The whole run took 72.1 minutes. It exits 1, since neither
verdict is SIGNOFF PASS, and it left every committed file as it was,
runs/signoff.csv included.

Release 1.0 came out as released: the routed DEF is byte for byte the one of
:doc:`release_1_0` (sha256 4c806e5511bb), with the same verdict and figures.
The 1.1 layout is byte for byte the one of :doc:`eco_1_1` (routed DEF sha256
7bcc899e07b7), and so is its edit list.

Verdicts
--------

::

    SIGNOFF OPEN amasya (not signed off): 28 passed; open: routing; not
    applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN amasya_1_1 (not signed off): 29 passed; open: routing; not
    applicable: lock, levels, faults, record

In both, the one open item is the routing group's ``top_layer``, on its
``tool:`` row of signoff/pending: the 64 signal ports are the bond pads'
TopMetal2, and no signal wire runs above Metal5. It was tried again with this
run's sign-off command (version 1.6d) and counts the same 64 nets. The lock
check has nothing to compare in a clone outside the project's folder; run in
the project's checkout at the same commit, it passes for both configurations
(2 of 2 and 1 of 1). 1.0 counts 28 groups against 29 in :doc:`release_1_0`
for that reason alone.

.. list-table::
   :header-rows: 1

   * - group (1.1)
     - result
     - note
   * - design, bench, coverage, mutants
     - pass
     - 12 runs at revision 1.1; 616 of 616 lines, 237 of 237 branches; 28 of
       30 mutants, 20 of 20 control
   * - gatesim
     - pass
     - 24 of 24, ``test=mbist`` and ``test=mbist_fault`` on the final 1.1
       netlist included
   * - equiv, rtl, structure, crossings
     - pass
     - the ECO layout against the 1.1 netlist (6 of 6) and the 1.1 RTL (7
       of 7)
   * - frozen
     - pass
     - 12 of 12 against the routed 1.0 DEF: no cell added, removed, resized
       or moved, 50 nets rerouted, Metal5 to TopMetal2 unchanged
   * - placement, macros, grid, antenna, power, ir
     - pass
     - 144.0 mW; 4.46 mV on VDD (0.37%)
   * - routing
     - open
     - ``top_layer`` only
   * - drc, lvs
     - pass
     - 0 markers; 26 of 26 LVS items
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - 72 of 72 slack items, 37 of 37 electrical
   * - rebuilt, goals
     - pass
     - 8 of 8 committed 1.1 views; die 7,949,478 um2

Timing of 1.1
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - func
     - +1.817
     - +3.248
     - +3.778
     - +0.349
     - +0.213
     - +0.136
   * - capture
     - +0.845
     - +2.699
     - +3.715
     - +0.350
     - +0.213
     - +0.136
   * - shift
     - +4.051
     - +6.392
     - +7.547
     - +0.225
     - +0.140
     - +0.068
   * - mbist
     - +1.817
     - +3.248
     - +3.778
     - +0.350
     - +0.213
     - +0.136

Against 1.0, func and mbist setup lost 11 ps, capture setup 11 ps and shift
hold 20 ps (+0.088 to +0.068 ns, an engine scan hop), none of them on a path
through a cell that 1.1 takes. The table read into its read-data register is
+2.008 ns at the slow corner (``u_table2``, from
``scripts/table_read_path.tcl`` on this run's 1.1 sign-off folder), against
+2.042 ns in 1.0. ``make eco-paths`` on the same folder::

    eco-paths: func slow_1p08V_125C: worst 3.6629 ns through spare_17_2, 0 cells untimed
    eco-paths: func fast_1p32V_m40C: worst 0.3040 ns through spare_27_6, 1 cells untimed
    eco-paths: shift slow_1p08V_125C: worst 37.8445 ns through spare_27_4, 20 cells untimed
    eco-paths: shift fast_1p32V_m40C: worst 0.3094 ns through spare_27_4, 20 cells untimed

Capture and mbist give the figures of func.

Own checks
----------

1.0 gave the lines of :doc:`release_1_0`. 1.1::

    SCAN SHIFT PASS: 8 of 8 chains, 830 edges each way at 40 ns
    RESET XCHECK PASS: 0 unknown samples of control outputs in 400 core cycles after rst_n rose
    91 passed, 0 failed
    DECAP PASS: at least 4% of the cell area in every region of the floorplan, 5.01% over the core
    SPARES PASS: 0 faults
    IR PASS: 2 of 2 rails within 24 mV at 1.25 times the workload's power
    38 passed, 0 failed
    HANDOFF CHECK PASS
    PINOUT PASS: 19 of 19 checks passed

The scan shift used the 1.1 chain list, where chain 1 holds the new flop
(766 flops). The spare check lists the 21 cells taken and finds the 519 free
ones 1.63% of the 31,807 instances, and every core point within 245.5 um of
a free cell of each type. The 1.1 pinout, written from the 1.1 layout, equals
doc/pinout.rst row for row, so that page stands for both revisions.

Masks
-----

``make eco-masks`` compared the 1.0 and 1.1 final GDS layer by layer with a
flat XOR. The masks to order for 1.1:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - XOR area (um2)
     - polygons
   * - Metal2, drawn and fill
     - 10/0, 10/22
     - 93.9, 663.6
     - 214, 137
   * - Via1
     - 19/0
     - 1.8
     - 63
   * - Via2
     - 29/0
     - 8.3
     - 234
   * - Metal3, drawn and fill
     - 30/0, 30/22
     - 1,426.8, 8,662.5
     - 219, 1,607
   * - Via3
     - 49/0
     - 8.4
     - 233
   * - Metal4, drawn and fill
     - 50/0, 50/22
     - 1,110.6, 8,470.8
     - 104, 1,569

Every other layer shows no difference: Activ, GatPoly, Cont, the implants and
wells, Metal1 with its fill, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2, the pad openings and the seal ring. The fill of Metal1 to Metal4
was drawn again (Metal2 42.6%, Metal3 48.8%, Metal4 50.2% over the die), and
the fill of Activ, GatPoly, Metal5, TopMetal1 and TopMetal2 was taken from
the 1.0 GDS.

Edit list
---------

The edit list (build/eco/patch/edits.txt, 187 lines) takes 21 cells:

::

    # u_core.u_regs.lost_sticky$_DFFE_PN0P_: spare_27_4 sg13g2_sdfrbpq_1
    # spare_27_6 sg13g2_nand2_1 at 1425.60 1311.66 takes sg13g2_nand2_1 A=_12_ B=_15_ Y=out_3
    # spare_50_9 sg13g2_a21oi_1 at 1702.56 1304.10 takes sg13g2_a21oi_1 A1=in_13 A2=_00_ B1=in_14 Y=_02_
    # spare_50_1 sg13g2_nand2_1 at 1682.40 1300.32 takes sg13g2_nand2_1 A=in_6 B=in_8 Y=_04_
    # spare_16_9 sg13g2_a21oi_1 at 2095.20 1311.66 takes sg13g2_a21oi_1 A1=in_13 A2=_05_ B1=in_15 Y=_06_
    # spare_09_1 sg13g2_nand2_1 at 1685.28 1307.88 takes sg13g2_nand2_1 A=in_8 B=in_9 Y=_07_
    # spare_52_6 sg13g2_nand2_1 at 1366.56 1784.16 takes sg13g2_nand2_1 A=in_7 B=_08_ Y=_09_
    # spare_52_9 sg13g2_a21oi_1 at 1370.40 1784.16 takes sg13g2_a21oi_1 A1=in_6 A2=_09_ B1=_14_ Y=_15_
    # spare_17_2 sg13g2_nor2_1 at 1535.04 865.62 takes sg13g2_nor2_1 A=_01_ B=_03_ Y=out_0
    # spare_50_2 sg13g2_nor2_1 at 1681.44 1304.10 takes sg13g2_nor2_1 A=in_10 B=in_11 Y=_03_
    # spare_09_2 sg13g2_nor2_1 at 1687.20 1307.88 takes sg13g2_nor2_1 A=in_3 B=in_5 Y=_10_
    # spare_27_7 sg13g2_nor2_1 at 1427.52 1311.66 takes sg13g2_nor2_1 A=in_1 B=_11_ Y=_12_
    # spare_09_7 sg13g2_nor2_1 at 1696.80 1311.66 takes sg13g2_nor2_1 A=in_2 B=in_4 Y=_13_
    # spare_50_3 sg13g2_inv_2 at 1684.32 1300.32 takes sg13g2_inv_2 A=_02_ Y=out_1
    # spare_16_3 sg13g2_inv_2 at 2076.48 1311.66 takes sg13g2_inv_2 A=_06_ Y=out_2
    # spare_50_6 sg13g2_nand2_1 at 1695.84 1307.88 takes sg13g2_inv_2 A=in_10 Y=_00_
    # spare_17_1 sg13g2_nand2_1 at 1533.12 865.62 takes sg13g2_inv_2 A=in_12 Y=_01_
    # spare_16_7 sg13g2_nor2_1 at 2087.52 1311.66 takes sg13g2_inv_2 A=_04_ Y=_05_
    # spare_52_3 sg13g2_inv_2 at 1358.40 1784.16 takes sg13g2_inv_2 A=_07_ Y=_08_
    # spare_05_7 sg13g2_nor2_1 at 1217.76 1307.88 takes sg13g2_inv_2 A=_10_ Y=_11_
    # spare_52_7 sg13g2_nor2_1 at 1368.48 1784.16 takes sg13g2_inv_2 A=_13_ Y=_14_
    chain 1 insert spare_27_4 after u_core.u_regs.table_address[0]$_DFFE_PN0P_

The names ``in_N``, ``out_N`` and ``_N_`` are those of the mapped patch;
the connect lines that follow give the layout nets (:doc:`eco_1_1`).

Hand-off views of 1.1
---------------------

From build/eco/handoff/manifest.tsv, all written at commit 8398101 (sha256
cut to 12 digits). The LEF and the four SDC equal 1.0's.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - amasya_chip.gds
     - 146,105,702
     - c8dce2892131
   * - amasya_chip.lef
     - 24,178
     - af8fccb01e09
   * - amasya_chip.v
     - 4,430,321
     - de9c1a0a2b40
   * - amasya_chip.pg.v
     - 11,581,891
     - c4c47ae30f03
   * - amasya_chip_slow_1p08V_125C.spef
     - 34,715,045
     - b2c760eeb272
   * - amasya_chip_typ_1p20V_25C.spef
     - 34,721,874
     - a6514c41e0fd
   * - amasya_chip_fast_1p32V_m40C.spef
     - 34,734,986
     - 59f93e081432
   * - amasya_chip_slow_1p08V_125C.lib
     - 46,822
     - 0b00581f2f8b
   * - amasya_chip_typ_1p20V_25C.lib
     - 46,817
     - 021cbbbfabb7
   * - amasya_chip_fast_1p32V_m40C.lib
     - 46,823
     - 9e8db6cb4256
   * - amasya_chip_func.sdc
     - 16,885
     - f11f27609a89
   * - amasya_chip_capture.sdc
     - 16,918
     - 2306915e2f77
   * - amasya_chip_shift.sdc
     - 16,811
     - 83e5446f31c9
   * - amasya_chip_mbist.sdc
     - 16,819
     - 9c2cfa481ec3

Mutant proofs
-------------

``make mutant-proofs THREADS=4`` ran in the same checkout after the sign-off
and gave every verdict as expected::

    18 of 18 proofs as expected

CI
--

``.ci/run`` on a clean clone of commit 2ad8dd8 (this record's commit less
this paragraph), with an empty HOME, passed all ten steps in 8.3 minutes,
the bench, coverage and mutant checks of both revisions among them (169 s
for 1.0, 181 s for 1.1).

Not run in this release
-----------------------

The kit's own DRC and LVS were not run on either GDS of this run; for 1.0
they are in :doc:`kit_decks`, and for the 1.1 GDS, which hashes the same with
its date stamps zeroed, in :doc:`kit_decks_1_1`. ``make model`` was not run.
