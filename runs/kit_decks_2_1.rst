The kit's DRC and LVS on the 2.1 GDS
====================================

The kit's decks ran on the final GDS of revision 2.1, for information, with
the recipes of ``final-drc`` and ``final-lvs`` that :doc:`kit_decks_2_0`
used on 2.0. Sign-off runs its own decks, and they pass on this GDS
(:doc:`release_2_1`). The GDS is sha256 2c800f0f6b92 from the routed DEF
bf85cabfba73, the files that the release 2.1 run rebuilt byte for byte,
copied into a build folder of their own.

A first attempt, beside the release 2.1 run, was stopped after five hours
with neither deck finished. Both decks then ran again, from 14:40 UTC at
commit 70c809c, at normal priority::

    D=build/decks_2_1
    V="BUILD=$D TAGS=128 DESIGN=rev2_1/design.json LAYOUT_VARIANT=rev2_1 CONSTRAINTS_DIR=constraints/grade_2_1"
    make $V -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-drc THREADS=2
    make $V -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-lvs THREADS=2

Until 16:18 other work beside them used up to about 12 threads, so the
load average stayed at 5 to 12 on 15 cores. From 16:18 the release 2.1.1
run (:doc:`release_2_1_1`) ran its three clones at ``nice -n 19``, the
lowest priority, and the load average rose to 20 to 24. The decks' own
processes kept a full core each throughout (``ps`` read 100% for both at
17:37). The machine was not theirs alone, and the DRC's single-process
part took 18% longer than 2.0's did alone.

DRC markers by rule family
--------------------------

``final-drc`` ended at 17:47 after 11,218 s and exits 1, as on 1.0 and
2.0. ``scripts/rdb_counts.py`` counts the markers and
``scripts/rdb_where.py`` places each one, in the cell that reports it and
over the instances below it:

.. list-table::
   :header-rows: 1

   * - rule
     - 2.0, f4be5b8
     - 2.1
     - where on 2.1
     - geometry
   * - ``metal1_pin_Offgrid``
     - 5,120
     - 5,132
     - context memory (1,024, in its own cell), four table memories (4,096,
       reported in the top over them), and 12 in the clamps of the one 30 mA
       pad (4 in ``sg13g2_Clamp_N15N15D``, 8 in ``sg13g2_Clamp_P15N15D``)
     - kit cells
   * - ``M2.c1``
     - 4
     - 4
     - ``RM_IHPSG13_2P_ROWDEC7``, 8 placements in the four 512x32 gather
       memories
     - kit cell
   * - ``Pad.kR``
     - 576
     - 576
     - the kit bond pad's subcell, 84 placements
     - kit cell
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 985
     - 988 (538, 84, 84, 84, 84 and 114)
     - the top, over all 84 pad cells, 143.5 to 144.2 um from the die's
       edge; the 30 mA pad carries 9 on Metal2 where each 16 mA pad carries 6
     - the pad cells' metal where our bond pad joins meet it, reported in
       the top
   * - ``Pad.d1R``
     - 99
     - 0
     - none, with the bond pads 3.06 um out
     -
   * - total
     - 6,784
     - 6,700
     -
     -

The two families that grew come from the 30 mA pad on ``rsp_clk``, which
2.0 does not place. Its clamp subcells carry the 12 further
``metal1_pin_Offgrid`` markers, which the earlier partial run did not
trace, and it accounts for the 3 further ``Pad.fR`` markers on Metal2.
``Pad.d1R`` has no marker, as on 2.0's layout 50e60dd whose bond pads also
stood 3.06 um out, and as the kit's deck on the pad ring band found
(:doc:`pad_d1r_2_1`). Every marker of the other families lies in a kit cell,
the memories, the pads and the bond pad, at the count of 2.0.

The kit's LVS
-------------

``final-lvs`` ended at 18:59 after 15,537 s. As on 1.0 and 2.0 it does not
match, so the target fails::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

The CDL holds 178,659 instances (``final_cdl: 178659 instances, 13788
escaped names renamed``). ``scripts/lvsdb_summary.py`` on its database:

.. list-table::
   :header-rows: 1

   * - circuit pairs
     - 2.0, f4be5b8
     - 2.1
   * - match
     - 84
     - 85
   * - no match
     - 17
     - 19
   * - skipped
     - 12
     - 13
   * - total
     - 113
     - 117

The 17 circuits of 2.0 fail again, all of them kit cells: the memories'
dummy delay cell (``RSC_IHPSG13_CDLYX1_DUMMY``) and word line driver
(``RSC_IHPSG13_WLDRVX8``), and the pad circuits (fillers, corner, clamps,
diodes, ``sg13g2_SecondaryProtection``, ``sg13g2_LevelUpInv`` and
``sg13g2_RCClampInverter``). The two more that fail are the clamps of the
30 mA pad, ``sg13g2_Clamp_N15N15D`` and ``sg13g2_Clamp_P15N15D``, the cells
that also carry the 12 further ``metal1_pin_Offgrid`` markers. The pad
itself, ``sg13g2_IOPadOut30mA``, is the one more skipped circuit, since its
subcells fail. The top is skipped as on 1.0 and 2.0, so the kit's LVS says
nothing about the 2.1 wiring, which rests on sign-off's LVS (27 of 27 in
the release 2.1.1 run).

``make final-lvs-cells`` (the same make variables and ``-o`` files, with
``-o $D/final/amasya_chip.cdl``, ``THREADS=2``) checked each memory and pad
master of 2.1 alone against the kit's own netlist in 4.5 minutes from
19:21. None of the 17 matches, as on 2.0, and the 30 mA pad fails alone on
the same two clamps, beside the diodes and the level shifter that fail in
every pad (``scripts/lvsdb_summary.py`` on its database: ``5 no match, 2
skipped``). The two further failures of the whole chip are therefore the
kit's pad view, not our geometry.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - 2.0, f4be5b8 (alone)
     - 2.1 (beside other work, above)
   * - ``final-drc``
     - 10,445 s
     - 11,218 s
   * - of it, the ``sg13g2_maximal`` rules in one process
     - 9,502 s (50e60dd)
     - 11,212 s
   * - ``final-lvs``
     - 9,937 s
     - 15,537 s
