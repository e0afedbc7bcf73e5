The kit's DRC and LVS on the 1.1 GDS
====================================

Revision 1.1 changes Via1 to Metal4 of release 1.0 and nothing else
(:doc:`eco_1_1`), and sign-off's own DRC and LVS pass on it
(:doc:`release_1_1`). This record runs the kit's decks on the 1.1 final GDS
as well, for information, with the decks and options that :doc:`kit_decks`
used on 1.0. The GDS and the routed
DEF are those of the 1.1 sign-off at commit a5fbe53 (routed DEF sha256
7bcc899e07b7), linked into an empty build folder. With its library and
structure dates set to zero, that GDS hashes the same as the 1.1 GDS of
:doc:`release_1_1`, and the 1.0 GDS of the 1.0 runs hashes the same as the
1.0 GDS from which 1.1 was made. The two runs went side by side at commit
aac0bd8, the DRC as four processes of one thread and the LVS as one::

    make -o build/eco/final/amasya_chip.gds -o build/eco/route/amasya_eco.def eco-final-drc
    make -o build/eco/final/amasya_chip.gds -o build/eco/route/amasya_eco.def eco-final-lvs

``-o`` keeps make from building the linked GDS and DEF again. The two
targets call the recipes of ``final-drc`` and ``final-lvs`` with the 1.1 GDS
and write under build/eco/final, and the 1.1 CDL comes from the 1.1 DEF
through the same script as 1.0's.

DRC markers by rule
-------------------

``make eco-final-drc`` ran 127 minutes (7,598 s, against 7,643 s for 1.0)
and exits 1 on the same ten rules as 1.0::

    Violated rules are : {'Pad.fR_TM1', 'Pad.kR', 'Pad.fR_TM2', 'Pad.d1R', 'Pad.fR_M5',
    'metal1_pin_Offgrid', 'M2.c1', 'Pad.fR_M3', 'Pad.fR_M2', 'Pad.fR_M4'}

It found 6,821 markers, and no marker is new. Compared as text (rule, cell
and geometry) with the report database of the 1.0 run, all 6,821 are the
same markers at the same coordinates, none added and none gone. The
comparison was a short Python script outside the flow, which did report a
``Pad.d1R`` marker moved by 5 nm in a copy altered for the purpose.
``scripts/rdb_where.py`` on the 1.1 GDS prints the same placement lines as
on the 1.0 GDS, line for line.

.. list-table::
   :header-rows: 1

   * - rule
     - 1.0
     - 1.1
     - where
     - whose
   * - ``metal1_pin_Offgrid``
     - 5,120
     - 5,120
     - context memory (1,024, in its own cell), four table memories (4,096,
       reported in the top over them)
     - the single-port memories' GDS
   * - ``M2.c1``
     - 4
     - 4
     - ``RM_IHPSG13_2P_ROWDEC6``, 8 placements in the gather memories, 718.6
       to 874.7 um from the die's edge
     - the dual-port memory's GDS
   * - ``Pad.kR``
     - 576
     - 576
     - the bond pad's subcell, 84 placements
     - the bond pad's GDS
   * - ``Pad.fR_M2``, ``Pad.fR_M3``, ``Pad.fR_M4``
     - 535, 84, 84
     - 535, 84, 84
     - all 84 pads, 145.0 to 145.6 um from the die's edge
     - pad cell metal at the bond pad; recommended
   * - ``Pad.fR_M5``, ``Pad.fR_TM1``, ``Pad.fR_TM2``
     - 84, 84, 114
     - 84, 84, 114
     - all 84 pads, 145.0 to 145.6 um from the die's edge
     - pad cell metal at the bond pad; recommended
   * - ``Pad.d1R``
     - 136
     - 136
     - all 84 pads, 141.9 to 142.5 um from the die's edge
     - pad cell Activ against the bond pad opening; recommended
   * - total
     - 6,821
     - 6,821
     -
     -

Of these, 707 lie on the layers that the ECO changed (Via1, Metal2, Via2,
Metal3, Via3, Metal4), all of them in cells that the flow does not draw:

* ``M2.c1``, 4 markers (Metal2 end cap over Via1) in the row decoder of the
  dual-port memory, reported in its own cell, which stands 8 times in the
  four gather memories.
* ``Pad.fR_M2``, 535 markers, ``Pad.fR_M3`` and ``Pad.fR_M4``, 84 each: the
  pad cells' own metal 145.0 to 145.6 um from the die's edge, just inside
  the cells' outer edge. The rule asks for a 7 um exit length from a pad
  opening, and :doc:`kit_decks` traces them to the pad cells.

Apart from these, no rule of Via1 to Metal4 and no density rule has a
marker, so the 50 rerouted nets and the fresh fill of the ECO's metals give
the kit's deck nothing to report.

The kit's LVS
-------------

``make eco-final-lvs`` ran 99 minutes (5,942 s, of which KLayout's run took
5,716 s), against 110 minutes for 1.0, and fails as 1.0's does::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

The 1.1 CDL has the instances of 1.0's (``final_cdl: 137932 instances,
10242 escaped names renamed``). Against the CDL of the 1.0 run it differs
only in the top, in the edits of the ECO: the pins of the 21 spare cells
taken, the D pins of ``spi_rdata[0]``, ``spi_rdata[1]`` and ``spi_rdata[5]``,
the scan input of the flop after the new one in chain 1, and the numbering
of the unconnected outputs. The pads' rewritten CDL and the bond pad's are
the same files byte for byte. ``scripts/lvsdb_summary.py``
prints the same lines for both databases:

.. list-table::
   :header-rows: 1

   * - circuit pairs
     - 1.0
     - 1.1
   * - match
     - 80
     - 80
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
     - 109

The 17 that do not match are the same circuits with the same first errors:
the memories' dummy delay cell and word line driver, and the 15 pad
circuits (fillers, corner, clamps, diodes, ``sg13g2_SecondaryProtection``,
``sg13g2_LevelUpInv`` and ``sg13g2_RCClampInverter``) that
:doc:`kit_decks` traces to the kit's views. The skipped 12 are the pads
with level shifters, the three memories and the top. So the 1.1 layout
matched wherever 1.0 matched, every standard cell master included, and the
spare cells taken add no mismatch. As in 1.0, the top is skipped, so the
kit's LVS says nothing about the 1.1 wiring itself. That rests on sign-off's
LVS and equivalence of the 1.1 layout (:doc:`release_1_1`).

Run times
---------

Both revisions ran the DRC as four processes of one thread and the LVS as
one process.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0
     - 1.1
   * - ``final-drc``, ``eco-final-drc``
     - 7,643 s
     - 7,598 s
   * - ``final-lvs``, ``eco-final-lvs``
     - 6,570 s
     - 5,942 s

What was not checked
--------------------

The top was not compared by the kit's LVS on either revision, so the
rewiring of the 21 spare cells is not checked by these decks. ``make
final-lvs-cells`` was not run for 1.1: it checks the kit's memories and pad
masters against their own views and the rewritten pad CDL, which are the
same files for both revisions, and it has no target of its own for 1.1.
``final-drc`` and ``final-lvs`` were not run again on 1.0 after their
recipes became make macros. ``make -n`` gives the same commands as before
for both, and for the 1.0 CDL, apart from where the lines break. The 1.0
figures above come from the runs of :doc:`kit_decks`.
