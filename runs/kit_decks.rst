The kit's DRC and LVS on the final GDS
======================================

``make final THREADS=8`` from a clean build folder on the files of commit
6c2b8c4, whose fill keeps 11.3 um from the pad openings, then
``make final-lvs`` and ``make final-lvs-cells`` on that GDS with the changes
below, one process each. The kit's full DRC (``make final-drc``, 4 processes
of one thread) ran on the GDS of the same commit in the main build folder.
Both decks are for information; sign-off runs its own
(:doc:`signoff_full`).

DRC markers by rule family
--------------------------

``scripts/rdb_where.py`` places every marker of the DRC's report databases:
a marker in the top cell by the largest instance under its centre, its side
of the die and its distance from the die's edge, and a marker in a subcell
by the placements of that subcell. The pad ring is the outer 320.86 um,
where the pad cells end.

``make final-drc`` ran 127 minutes (7,643 s) and found the same 6,821
markers as on the previous GDS (:doc:`final_first`), at the
same coordinates for ``Pad.d1R``. The fill change moved none of them.

.. list-table::
   :header-rows: 1

   * - rule
     - previous GDS
     - this GDS
     - where
     - whose
   * - ``metal1_pin_Offgrid``
     - 5,120
     - 5,120
     - context memory (1,024, in its own cell), four table memories (4,096,
       reported in the top over them)
     - the memories' GDS
   * - ``M2.c1``
     - 4
     - 4
     - ``RM_IHPSG13_2P_ROWDEC6``, 8 placements in the gather memories
     - the dual-port memory's GDS
   * - ``Pad.kR``
     - 576
     - 576
     - the bond pad's subcell, 84 placements, all four sides
     - the bond pad's GDS
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 985
     - 985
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

The summary for ``Pad.d1R``, as ``scripts/rdb_where.py`` prints it::

    Pad.d1R    amasya_chip    136  sg13g2_IOPadIn 67, sg13g2_IOPadOut16mA 43,
               sg13g2_IOPadVss 8, sg13g2_IOPadVdd 6, sg13g2_IOPadIOVss 6,
               sg13g2_IOPadIOVdd 6
               west pad ring 48, east pad ring 45, south pad ring 23,
               north pad ring 20; 141.9 to 142.5 um from the die's edge

``metal1_pin_Offgrid`` comes from the memories' own GDS. Both single-port
memories draw 256 Metal1 pin shapes off the 5 nm grid (the dual-port memory
none), each giving four markers. The context memory's 1,024 markers are
reported in its own cell. The four table memories are placed in two
orientations, so the deck reports their 4,096 markers in the top cell,
over the memories. Every memory origin is on the 5 nm grid.

``M2.c1`` (Metal2 end cap over Via1) lies in ``RM_IHPSG13_2P_ROWDEC6``, the
row decoder of the dual-port memory, and so in each of its eight placements
in the four gather memories. ``Pad.kR`` (no TopVia2 under a pad opening) lies
in the bond pad's own subcell, 144 markers in each of its four orientations,
which covers all 84 bond pads. Neither cell holds a shape that the flow draws.

``Pad.fR`` asks for a 7 um exit length for metal that leaves a pad opening.
Its markers are 4 um strips 145.0 to 145.6 um from the die's edge, one per
bond pad on Metal3 to TopMetal1 and more on Metal2 and TopMetal2 at the
supply pads. The bond pad lies 70 to 140 um from the die's edge and abuts
the pad cell, whose own metal starts at 140 um (a 3 um TopMetal2 strip, then
wide bars from 148.5 um). The markers therefore lie in the pad cell's metal,
just inside its outer edge.

``Pad.d1R`` asks for 11.2 um from a pad opening to Activ. Its 136 markers
are edge pairs between the bond pad's opening, which ends 137.86 um from
the die's edge, and Activ at 146 um, for example::

    edge-pair: (1063.135,137.86;1128.86,137.86)/(1136.553,146;1055.442,146)

That Activ is the pad cells' own: in ``sg13g2_IOPadVss`` at x = 1,055 um it
is a shape of the pad cell itself from 146 to 201 um and one of its
``sg13g2_DCNDiode``, 6 um inside the pad cell. No fill lies there, which is
why the 11.3 um that the fill now keeps from the openings left the count at
136; :doc:`final_first` had taken this Activ for fill. The rule reads drawn
Activ (1/0) alone, so it never saw the fill (1/22). The fill did lie there
before the change: 4,802 Activ fill shapes, 17,775 on Metal1 and about
9,700 on each of Metal2 to Metal5 lay within 11.2 um of an opening. On the
GDS of the release 1.0 run none of any layer does (a count with the klayout
module over the openings, Passiv and dfpad, grown by 11.2 um). The space is 8.14 um
because the bond pad abuts the pad cell. Moving the bond pads 3.06 um
outwards would clear it; there is room up to the seal
ring, whose metal ends 36.4 um from the die's edge. That is a floorplan
change, and it is not made here.

The kit's LVS
-------------

On the previous GDS the kit's LVS paired 109 circuits: 79 matched, 23 pad
cells had no counterpart, three memory subcells did not match, and the three
memories and the top were skipped because of them
(``scripts/lvsdb_summary.py`` on its database).

The pads had no counterpart because of the project's netlist. The kit's SPICE
netlist of the pads, which the CDL writer copied, calls every transistor,
diode and resistor as a subcircuit (``Xclamp_g0 iovss gate pad iovss
sg13_hv_nmos l=0.6um w=4.4um``). The LVS netlist reader takes an undefined
subcircuit as an empty black box, so no pad circuit holds a device and the
reader's simplification purges them all, with their instances in the top. The
schematic side of the database has no pad circuit at all. The pads' CDL writes
real devices and their substrate taps, in two forms the reader does not take:
the poly resistor under its cell name (``$[res_rppd]``, which stopped the
first run) and the taps as calls of a subcircuit (``XR0 iovss sub! / ptap1
...``), which would again be empty. The CDL writer now copies the pads' CDL
with ``res_rppd`` renamed ``rppd`` and the tap calls written as ``ptap1``
resistors.

Of the three memory subcells, ``RSC_IHPSG13_DFPQD_MSAFFX2P`` (the input flop
of the dual-port memory) was a matter of the run's options. Its layout
labels ``VDD!`` on two pieces that only the memory joins, so the extracted
cell has pins ``VDD!`` and ``VDD!$1`` against one ``VDD``. ``make final-lvs``
now passes ``--implicit_nets=VDD!``, which joins such pieces by name in every
cell, and the flop matches.

Everything else that does not match lies in the kit's views, and is the same
when each kit cell is checked alone against its own netlist
(``make final-lvs-cells``, 16 cells in 5 minutes):

.. list-table::
   :header-rows: 1

   * - cell
     - layout (extracted)
     - netlist (pads: the project's rewritten CDL)
   * - ``RSC_IHPSG13_CDLYX1_DUMMY`` in all three memories
     - ``6$6 A Z res_metal1 R=0.2538 L=0.6u W=0.26u``
     - ``R0 Z A lvsres w=2.6e-07 l=6e-07``: another device class
   * - ``RSC_IHPSG13_WLDRVX8`` in all three memories
     - two PMOS; no NMOS and no ``VSS`` pin in the cell
     - two NMOS and two PMOS
   * - pad fillers and ``sg13g2_Corner``
     - ``iovss`` in three pieces, each with a tap, ``R$4 iovss \$1 ptap1
       A=13.7536p P=50.24u`` (Filler200)
     - one tap, ``RR0 iovss sub! ptap1 ... A=40.96p Perim=25.6u w=6.4u
       l=6.4u``
   * - ``sg13g2_DCNDiode``, ``sg13g2_DCPDiode``
     - taps as measured, ``R$3 anode \$2 ptap1 A=141.2964p P=221.76u``
     - ``RR0 anode sub! ptap1 ... A=141.253p Perim=47.54u``
   * - ``sg13g2_SecondaryProtection``
     - no resistor; ``pad`` and ``core`` one net (``core|pad``)
     - ``RR0 pad core 586.899 $SUB=sub! $[rppd] l=2u w=1u``
   * - ``sg13g2_Clamp_N43N43D4R`` (supply pads)
     - ``pad`` in 22 pieces; tap ``A=65.6472p P=386.16u``
     - ``RR0 tie sub! ptap1 ... A=65.61p Perim=32.4u``

The pads' CDL gives every tap the area of the drawn tap but the perimeter of
a square of that area (``Perim=25.6u`` for ``w=6.4u``), while the deck
measures the drawn shape. Copying the extracted area and perimeter into the
Filler200 netlist, with ``iovss`` joined by name, made that cell match in a
trial outside the flow; so the taps' parameters and the split ``iovss``
account for the fillers and the corner. The memories' CDL writes the short
in the dummy delay cell as ``lvsres`` where the GDS marks a Metal1 resistor,
and the word line driver's NMOS are not found inside its cell. The kit's
parameters and device names are not rewritten to force a match, because that
would hide the difference rather than check it.

The kit's cells before the changes and after them (``make
final-lvs-cells``), counted by ``scripts/lvsdb_summary.py``. Before, the
memories were checked alone without ``--implicit_nets``, ``sg13g2_IOPadIn``
alone against the pads' SPICE netlist, and the other pads are those of the
previous full run:

.. list-table::
   :header-rows: 1

   * - cell
     - before
     - after
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 23 match, 2 no match, top skipped
     - 23 match, 2 no match, top skipped
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 23 match, 2 no match, top skipped
     - 23 match, 2 no match, top skipped
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 24 match, 3 no match, top skipped
     - 25 match, 2 no match, top skipped
   * - ``sg13g2_IOPadIn``
     - 5 circuits, none with a counterpart
     - 3 no match, 2 skipped
   * - fillers and corner (7 cells)
     - no counterpart
     - 1 no match each
   * - other pads (5 cells)
     - no counterpart
     - 2 to 5 no match, 1 to 2 skipped each

The full ``make final-lvs`` with both changes ran 110 minutes (6,570 s; the
previous run took 78) and does not match, so the target fails::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

.. list-table::
   :header-rows: 1

   * - circuit pairs
     - previous GDS, pads' SPICE netlist
     - this GDS, pads' CDL, ``VDD!`` joined
   * - match
     - 79
     - 80
   * - no counterpart
     - 23
     - 0
   * - no match
     - 3
     - 17
   * - skipped
     - 4
     - 12
   * - total
     - 109
     - 109

Every pad circuit now pairs with its netlist. The 17 that do not match are
the two memory subcells and 15 pad circuits (the fillers, the corner, the
clamps, the diodes, ``sg13g2_SecondaryProtection``, ``sg13g2_LevelUpInv``
and ``sg13g2_RCClampInverter``), as in the cells alone; the pads with
their level shifters, the three memories and the top are skipped because of
them.

What was not checked
--------------------

The top was never compared: a circuit is compared only when all its
subcircuits match, so the routed netlist against the layout rests on
sign-off's own LVS. The clamps, ``sg13g2_LevelUpInv`` and
``sg13g2_RCClampInverter`` were not looked into one by one beyond the taps
and split pins above. ``--implicit_nets`` for ``iovss`` and the other pad
supplies would also be needed once the taps agree; it is not set. The kit's
LVS in flat mode, which would not depend on where the memories' subcells end,
was tried on the 64 x 64 memory and had not finished after 33 minutes,
when it was stopped; the deep run of that memory takes 25 s.
