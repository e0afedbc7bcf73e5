The kit's DRC and LVS on the 2.0 GDS
====================================

The kit's decks ran on the final GDS of revision 2.0, for information, with
the recipes of ``final-drc`` and ``final-lvs`` that :doc:`kit_decks` and
:doc:`kit_decks_1_1` used on 1.0 and 1.1. Sign-off runs its own decks. 2.0
changed its bond pads while the decks ran, so the DRC ran on two GDS files:

.. list-table::
   :header-rows: 1

   * - layout
     - bond pads
     - final GDS (sha256)
     - routed DEF
     - decks
   * - commit 50e60dd
     - the flow's own, 70 x 73.06 um, each opening 3.06 um further from its
       pad cell
     - 91a3e2de5d96
     - 780cc0499525
     - DRC
   * - commit f4be5b8
     - the kit's 70 x 70 um, against the pad cells as on 1.0
     - 3de2834b110a
     - 4d7fcf577fb5
     - DRC and LVS

Each GDS and DEF was copied out of ``build/tags128`` into a build folder of
its own, because the 2.0 layout was being rebuilt in ``build/tags128``
meanwhile. A first run on ``build/tags128`` itself was stopped after 15
minutes, when the layout's bond pad cells there had been written again. The
runs went as follows, with ``-o`` so that make builds neither file again::

    D=build/decks_2_0
    make BUILD=$D TAGS=128 DESIGN=tags128/design.json LAYOUT_VARIANT=tags128 \
        -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def \
        -o $D/cells/amasya_bondpad.lef -o $D/cells/amasya_bondpad.gds final-drc THREADS=2
    D=build/decks_2_0_f4be5b8
    make BUILD=$D TAGS=128 DESIGN=tags128/design.json LAYOUT_VARIANT=tags128 \
        -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-drc THREADS=2
    make BUILD=$D TAGS=128 DESIGN=tags128/design.json LAYOUT_VARIANT=tags128 \
        -o $D/final/amasya_chip.gds -o $D/route/amasya_routed.def final-lvs

The bond pad cells of the 50e60dd copy were written by that commit's
``scripts/bondpad.py``. The DRC ran as two processes of one thread, not the
four of 1.0, so that a DRC and the LVS together kept to four threads.

DRC markers by rule family
--------------------------

Both 2.0 runs exit 1, as 1.0's does. ``scripts/rdb_where.py`` placed every
marker.

.. list-table::
   :header-rows: 1

   * - rule
     - 1.0
     - 2.0, 50e60dd
     - 2.0, f4be5b8
     - where on 2.0
   * - ``metal1_pin_Offgrid``
     - 5,120
     - 5,120
     - 5,120
     - context memory (1,024, in its own cell), four table memories (4,096,
       reported in the top over them)
   * - ``M2.c1``
     - 4
     - 4
     - 4
     - ``RM_IHPSG13_2P_ROWDEC7``, 8 placements in the four 512x32 gather
       memories (``RM_IHPSG13_2P_ROWDEC6`` of the 256x32 memory on 1.0)
   * - ``Pad.kR``
     - 576
     - 576
     - 576
     - the kit bond pad's subcell, 84 placements
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 985
     - 985
     - 985
     - all 84 pads, 145.0 to 145.7 um from the die's edge (f4be5b8), 143.5
       to 144.2 um (50e60dd)
   * - ``Pad.d1R``
     - 136
     - 0
     - 99
     - f4be5b8: 98 in the top, on the east (51), north (24) and south (23)
       sides, 141.9 to 142.7 um from the die's edge, and 1 in the kit's bond
       pad cell
   * - total
     - 6,821
     - 6,685
     - 6,784
     -

With the bond pads of 50e60dd, whose openings lie 3.06 um further from the
pad cells, ``Pad.d1R`` has no marker, as the floorplan document derived from
the cells: the 11.2 um that the rule asks from an opening to the pad cells'
Activ is kept. Every other family keeps its count of 1.0. The ``Pad.fR``
markers lie 1.5 um further out than with the kit's bond pads, but keep their
count of 985, so the extension does nothing for that recommended rule.

With the kit's bond pads of f4be5b8, ``Pad.d1R`` is back. Its markers are the
edge pairs of 1.0, from an opening's edge to the pad cell's Activ 8.14 um
away, for example::

    edge-pair: (405.86,3014.14;340.135,3014.14)/(333,3006;413.553,3006)

The count, 99 against 136, is not a count of pads. The deck reports one
marker in the kit's bond pad cell (``bondpad_70x70``, an edge pair from
y = 67.86 to 76 um in the cell's own coordinates), which stands for the
placements whose surroundings it found alike, and the west side has no
marker of its own in the top on 2.0 while it had 48 on 1.0. So on f4be5b8
the openings are as close to Activ as on 1.0, and the recommended rule is
missed as it is there.

The kit's LVS
-------------

``final-lvs`` on the f4be5b8 GDS ran 166 minutes (9,937 s) and does not
match, as on 1.0, so the target fails::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

The CDL holds 177,764 instances (``final_cdl: 177764 instances, 13788
escaped names renamed``). ``scripts/lvsdb_summary.py`` on its database:

.. list-table::
   :header-rows: 1

   * - circuit pairs
     - 1.0
     - 2.0, f4be5b8
   * - match
     - 80
     - 84
   * - no counterpart
     - 0
     - 0
   * - no match
     - 17
     - 17
   * - skipped
     - 12
     - 12
   * - total
     - 109
     - 113

The 17 that do not match are the circuits of 1.0: the memories' dummy delay
cell (``RSC_IHPSG13_CDLYX1_DUMMY``) and word line driver
(``RSC_IHPSG13_WLDRVX8``), and the 15 pad circuits (fillers, corner, clamps,
diodes, ``sg13g2_SecondaryProtection``, ``sg13g2_LevelUpInv`` and
``sg13g2_RCClampInverter``) that :doc:`kit_decks` traces to the kit's views.
The 12 skipped are the pads with level shifters, the three memories of 2.0
and the top. The total is four higher because 2.0 places other memories
and cell masters; the matched circuits were not listed against 1.0's, whose
database is not in this build folder. As on 1.0, the top is
skipped, so the kit's LVS says nothing about the 2.0 wiring; that rests on
sign-off's LVS of 2.0.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 (four processes)
     - 2.0, 50e60dd (two)
     - 2.0, f4be5b8 (two)
   * - ``final-drc``
     - 7,643 s
     - 9,507 s
     - 10,445 s
   * - ``final-lvs``
     - 6,570 s
     - stopped
     - 9,937 s

The extra rules of ``sg13g2_maximal`` run as one process and take most of
the time (9,502 s of the 50e60dd run).

Kit cells alone
---------------

``make final-lvs-cells`` checks each memory and pad master of a final layout
alone against the kit's own netlist. It ran on the routed DEF and GDS of the
2.0 release run of commit 160f884 (routed DEF sha256 4d7fcf577fb5, the same
as f4be5b8's), copied into a folder of their own::

    make BUILD=build/decks_2_0_rel TAGS=128 DESIGN=tags128/design.json LAYOUT_VARIANT=tags128 \
        -o build/decks_2_0_rel/final/amasya_chip.gds -o build/decks_2_0_rel/route/amasya_routed.def \
        final-lvs-cells THREADS=2

It took 7.5 minutes (210 s of it the 1024x64 memory) and fails, as on 1.0:
none of the 16 masters matches. ``scripts/lvsdb_summary.py`` on the three
memories' databases:

.. list-table::
   :header-rows: 1

   * - memory
     - circuit pairs
     - no match
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (tables, as on 1.0)
     - 23 match, 2 no match, top skipped
     - ``RSC_IHPSG13_CDLYX1_DUMMY``, ``RSC_IHPSG13_WLDRVX8``
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (context)
     - 23 match, 2 no match, top skipped
     - ``RSC_IHPSG13_CDLYX1_DUMMY``, ``RSC_IHPSG13_WLDRVX8``
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (gather banks)
     - 27 match, 1 no match, top skipped
     - ``RSC_IHPSG13_CDLYX1_DUMMY``

The new memories fail on the subcells that :doc:`kit_decks` traced on 1.0:
the dummy delay cell's Metal1 resistor against ``lvsres`` in the CDL, and
the word line driver whose NMOS are not found inside the cell. The 512x32
memory drives its word lines with ``RSC_IHPSG13_WLDRVX4`` (514 in its
extracted netlist), which matches, so only the dummy delay cell keeps it
from being compared. The pad masters and fillers fail alone as on 1.0, on
the taps' parameters and split supplies.

What was not checked
--------------------

The LVS of the 50e60dd GDS was stopped after 25 minutes, when f4be5b8 had
replaced its bond pads, so only the f4be5b8 GDS has an LVS result. The top
was not compared on either revision, and no memory top was compared alone,
since each holds a subcell that does not match. The kit's DRC and full LVS
ran on the GDS of the working build of f4be5b8, not on the release run's;
the two come from the same routed DEF.
