Final layout
============

The final GDS, ``build/final/amasya_chip.gds``, is built by ``make final``
from the routed DEF in three steps: the DEF is streamed with the layouts of
every cell, memory, pad and bond pad, the kit's seal ring is added on the
die's edge, and density fill is drawn on every layer that has a density rule.
We draw seal ring and fill as plain shapes in the design's own top cell,
``amasya_chip``, with no wrapper above it, so the GDS still holds exactly the
cells and wires of the routed database. The same target draws a picture of
the result, ``build/final/amasya_chip.png``, 1,000 pixels wide.

.. list-table::
   :header-rows: 1

   * - target
     - output
     - script
   * - ``make seal_ring``
     - ``build/gds/sealring.gds``
     - the kit's ``sealring.py``
   * - ``make gds``
     - ``build/gds/amasya_chip.gds``, streamed, with the seal ring
     - ``scripts/gds_merge.py``
   * - ``make final``
     - ``build/final/amasya_chip.gds`` and ``.png``, with fill
     - ``scripts/fill.py``, ``scripts/gds_picture.py``
   * - ``make final-density``
     - ``build/final/density/``
     - the kit's ``run_drc.py --density_only``
   * - ``make final-drc``
     - ``build/final/drc/``, ``build/final/drc_counts.txt``
     - the kit's ``run_drc.py --mp=4``
   * - ``make final-lvs``
     - ``build/final/amasya_chip.cdl``, ``build/final/lvs/``
     - ``flow/final_cdl.tcl``, the kit's ``run_lvs.py --run_mode=deep``
   * - ``make final-lvs-cells``
     - ``build/final/lvs_cells/``
     - the kit's ``run_lvs.py`` on each memory and pad master alone

The kit's DRC and LVS runs are for information. Sign-off runs its own decks
on the same GDS.

Stream
------

KLayout reads the routed DEF with the technology LEF and the LEFs of the
standard cells, pads, bond pad and memories, all by absolute path. The
memories' views come from the kit's SRAM folder, as in the layout stages.
Each master's LEF geometry is then replaced by the master's own GDS, and the
library cells that the design does not use are dropped. Two memory GDS files
share the names of some subcells, so we read those under new names rather
than merge them. The memories' bit-cell frame cells are empty in the kit's GDS;
every cell that the top instantiates has a layout, and the merge stops if one
has none.

Layers follow the platform's layer map. Wires and vias are on datatype 0,
pins on 0 and 2, and pin labels on 25, which is where the kit's DRC deck, its
LVS deck and Magic look for them. The chip's pins are on TopMetal2 (``134/2``
with labels on ``134/25``). The GDS of :doc:`../runs/final_first` has 118 of
them, of 68 nets: the 64 signal nets and the four supplies.

The DEF reader writes one label for each port on each layer. Revision 2.1
joins each bond pad to its pad cell with pin shapes, so a port there has two
TopMetal2 shapes, and the reader labels only one. The merge gives every pin
shape without a label the label of the pin shape that it touches, and stops
on a shape that touches no label or two: 84 labels are added on 2.1 and
none on the earlier revisions (commit bdde6d9).

The merge and the fill write the GDS without time stamps, so the same
routed DEF gives the same file. In the release 2.1 run, 2.1's final GDS
came out as on the working build, sha256 2c800f0f6b92
(:doc:`../runs/release_2_1`).

KLayout drops a via whose name it cannot resolve with a warning only. We
therefore have the merge count the vias it has placed against the via
references in the DEF's wiring and stop on any difference. On the layout of
:doc:`../runs/final_first` both counts are 274,491 (65 kinds of via); a copy
of the first routed DEF with one via renamed stopped the merge.

Seal ring
---------

The kit's generator draws the ring for the die's size, read from the DEF's
``DIEAREA``. Its PCell takes its width along y, so the generator is given the
die's height as the width. The generator keeps a 25 um edge box, so the
passivation ring starts 25 um inside the die's edge and the metal ring runs
from 32.2 to 36.4 um. The whole ring lies inside the 70 um that the floorplan
keeps for it, and the bond pads start 34 um further in. The ring's boundary
(``EdgeSeal``, ``39/4``) must equal the die, or the merge stops: a ring
generated for a die 0.48 um narrower stopped it.

Fill
----

Fill is drawn on datatype 22 inside the seal ring, 5 um clear of its inner
edge. We fill no layer within 11.3 um of a pad opening, which keeps Activ
fill beyond the kit's recommended 11.2 um (Pad.d1R) and keeps bonding stress
off the metal fill. The die is cut into tiles of 400 um, which are also the
steps of the kit's 800 um density windows, and each row of tiles of each layer
is one job for a pool of as many processes as the build's threads
(``THREADS``). In each tile the fill script works out the open area and fills
it in passes. Each pass places one fill cell into every polygon of the open
area at that polygon's best origin (KLayout's ``fill_region``), and later
passes keep a gap to the fill of earlier ones. A strip along every tile edge
stays empty, just over half the largest fill-to-fill space of the layers drawn
(0.41 um for Activ and GatPoly, whose GatPoly fill keeps 0.8 um, 0.22 um for
Metal1 to Metal5, 1.51 um for the top metals), so fill of two tiles keeps the
fill space across the tile edge. Where two polygons of the open area meet at a
corner, each is filled from its own origin and their shapes can come closer
than the fill space; the script checks the space between the fill shapes of
each layer in the tile and drops both shapes of every pair that breaks it.

Activ and GatPoly fill share one cell: an Activ box of 2.6 x 4.2 um and a
GatPoly bar of 1.8 x 4.2 um beside it, 0.3 um apart, on a step of 5.0 x
4.65 um with every other row shifted by 2.5 um. We never let them cross,
because GatPoly fill over Activ fill would extract as a floating transistor in
the kit's LVS. The shift puts Activ above and below every GatPoly bar, so the
rows can close up to the Activ fill space. This fill keeps 1.5 um (AFil.i,
the largest of its spaces) from the outline of every cell, macro and pad,
since no front-end shape may lie over a cell.

Each metal is filled in three passes: large squares, then 2 um squares, then
1 x 4 um bars along the routing direction (Metal2 and Metal4 run north to
south, Metal3 and Metal5 east to west). The bars fill the channels between
wires of the routed core, where squares do not fit. The later passes keep
0.8 um from earlier fill, which lets them into channels but not into the
gaps of the first lattice, and that keeps the density of open areas at the
first lattice's. Metal1 has no bars, and its small squares keep 1 um from the
cells' Metal1 as well, so no Metal1 fill lands between the rails of a row.
Macros and pads keep fill out on every metal on which they have shapes. The
memories have none above Metal4, so Metal5 and both top metals are filled
over them. The notch holds no cell, macro or wire, so it holds fill alone.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes (um) and step
     - space to drawn shapes
     - space to macros and pads
   * - Activ, GatPoly
     - 2.6 x 4.2 and 1.8 x 4.2, step 5.0 x 4.65
     - 1.5
     - 1.5, and to every cell
   * - Metal1
     - 5 x 5 step 6.2, then 2 x 2 step 2.6
     - 1.0
     - 1.0
   * - Metal2
     - 5 x 5 step 6.2, then 2 x 2 step 2.6, then bars step 1.42 x 4.42
     - 1.0, 0.6, 0.42
     - 1.0
   * - Metal3, Metal4, Metal5
     - 4 x 4 step 6.3, then 2 x 2 step 2.6, then bars step 1.42 x 4.42
     - 1.0, 0.6, 0.42
     - 1.0
   * - TopMetal1, TopMetal2
     - 8 x 8 step 12
     - 3.0
     - 3.0

Fill shapes of one layer keep the kit's fill-to-fill spaces (AFil.b and
M1Fil.b to M5Fil.b 0.42 um, GFil.c 0.8 um, TM1Fil.b and TM2Fil.b 3.0 um),
and the spaces to ``TRANS`` (M1Fil.d to M5Fil.d 1.0 um, TM1Fil.d and TM2Fil.d
4.9 um). We keep the large squares 1 um from wires, wider than the rule, so
that their coupling to the routes stays small. Fill is not in the database,
so no timing or parasitic figure includes it. The script also fills
around the ``nofill`` layers, ``NoMetFiller`` and ``TRANS``, none of which the
design draws.

Densities
---------

The fill script prints its own estimate of every layer's density over the
die and over the kit's 800 um windows at a 400 um step, and fails when a
global density is out of its limits. On the first routed layout the kit's
density run agreed with its global figures to 0.1 point. On the final GDS of
the release 1.0 run (:doc:`../runs/release_1_0`), with the 11.3 um space
around the pad openings, the script's estimate was:

.. list-table::
   :header-rows: 1

   * - layer
     - global
     - windows, lowest and highest
     - limits, global and window
   * - Activ
     - 37.8%
     - 32.3 to 49.4%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 17.6%
     - 11.9 to 28.7%
     - at least 15%
   * - Metal1
     - 39.1%
     - 29.9 to 59.0%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 42.6%
     - 29.5 to 61.5%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 48.8%
     - 34.4 to 54.9%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 50.2%
     - 37.2 to 55.1%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 50.7%
     - 39.5 to 55.8%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 55.7%
     - 49.9 to 60.9%
     - 25 to 70%
   * - TopMetal2
     - 49.9%
     - 41.1 to 53.1%
     - 25 to 70%

The sign-off deck's density rules found no marker on that GDS
(:doc:`../runs/release_1_0`). Keeping the fill 11.3 um from the pad openings
took Metal1 from 43.8% to 39.1%, Metal2 from 43.8% to 42.6% and every
other layer down by under one point against the GDS of
:doc:`../runs/final_first`.

Checks
------

``make final-drc`` runs the kit's full deck, main and extra rules, in four
processes and writes the count of markers by rule beside the run.
``scripts/rdb_where.py`` tells where the markers lie: by the instance under
each marker of the top cell, and by the placements of the subcell that
holds the others.

``make final-lvs`` writes a CDL netlist of the routed layout in OpenROAD,
with the fill, decap and pad filler cells, and copies the cells' and
memories' subcircuits ahead of the top. The memories' CDL files define 42
subcircuits alike, which the LVS netlist reader refuses to read twice, so each
is written once, and the script stops if two copies differ beyond comments.
Escaped names lose their escapes and their brackets become underscores
first, since some netlist readers take ``data\[3\]`` and bit 3 of a bus
``data`` for one net; the script stops if a new name is already taken. The
bond pad, which is metal alone, gets an empty subcircuit with its one pin.

The pads come from the kit's CDL, the one pad netlist with their substrate
taps. The kit's SPICE netlist calls every transistor, diode and resistor as
a subcircuit, which the reader keeps as an empty black box, so every pad
would read as empty and be dropped. Two forms of the CDL are rewritten for
the reader: the poly resistor's cell name ``res_rppd`` becomes its device
name ``rppd``, and the taps, called as a subcircuit ``ptap1``, become
``ptap1`` resistors. We have the LVS join the pieces of a net labelled
``VDD!`` by name in every cell (``--implicit_nets``), because the dual-port
memory's input flop draws its supply in two pieces that only the memory
joins. The
kit's LVS script exits 0 on netlists that do not match, and its summary
reads PASS when KLayout itself has stopped, so the target passes only on a
PASS with no error line. ``make final-lvs-cells`` runs the same LVS on each
memory of the design alone, on its own GDS against its own CDL, and on each
pad master of the ring against the pads' part of the project's CDL.
``scripts/lvsdb_summary.py`` lists the circuits of an LVS database that do
not match.

On the final GDS of :doc:`../runs/kit_decks` the kit's LVS does not match. The
pads, which had found no counterpart because of the project's netlist, now
pair with theirs, and the dual-port memory's flop matches with ``VDD!``
joined. What remains lies in the kit's views, and each kit cell fails alone as
well: the pads' CDL gives every substrate tap the perimeter of a square rather
than that of the drawn tap, and has one net for supply pieces that the pad
layouts leave apart; the memories' dummy delay cell has a Metal1 resistor
where its CDL has an ``lvsres`` device; and the word line driver's NMOS are
not found inside its cell. A circuit is compared only when its subcircuits
match, so the top is never compared. The kit's full DRC finds 6,821 markers:
in the memories' own cells (off-grid Metal1 pins, a Metal2 end cap), in the
bond pad's cell (TopVia2 under the opening), and on two recommended rules
where the bond pads abut the pad cells (the exit length of the pad metal, and
the pad cells' own Activ 8.14 um from the opening). Sign-off's own DRC and LVS
on the final GDS pass (:doc:`../runs/release_1_0`).

Revision 1.1
------------

Revision 1.1 changes the routed 1.0 layout on Metal1 to Metal4 alone. Its
GDS is streamed from the routed 1.1 DEF, ``build/eco/route/amasya_eco.def``,
by the same merge as 1.0's, with the same cell views and the 1.0 seal ring
(``build/gds/sealring.gds``). ``make eco-final`` builds it, fills it, draws
its picture and writes the mask list.

.. list-table::
   :header-rows: 1

   * - target
     - output
     - script
   * - ``make eco-gds``
     - ``build/eco/gds/amasya_chip.gds``
     - ``scripts/gds_merge.py``
   * - ``make eco-final``
     - ``build/eco/final/amasya_chip.gds`` and ``.png``, and the mask list
     - ``scripts/fill.py``, ``scripts/gds_picture.py``
   * - ``make eco-masks``
     - ``build/eco/final/masks.txt``
     - ``scripts/mask_list.py``
   * - ``make eco-masks-bad``
     - ``build/eco/final/bad/``
     - ``scripts/mask_list.py`` on a copy with one Activ box added

Only Metal1 to Metal4 are filled again, with the passes and spaces given
above (``fill.py --fill``). We copy the fill of Activ, GatPoly, Metal5,
TopMetal1 and TopMetal2 shape for shape from the top cell of the 1.0 final
GDS, ``build/final/amasya_chip.gds`` (``fill.py --keep-fill``). The drawn
shapes of those layers are the same in both revisions, and copying their fill
keeps the masks those of 1.0 even if the fill script or KLayout has changed
since.
The fill log gives the density estimate of the four refilled metals and the
number of fill shapes copied on each other layer.

The mask list comes from an XOR of the 1.0 and 1.1 final GDS files, flattened,
on every layer and datatype that either file holds. The die is cut into
tiles of 250 um, which are worked on by as many threads as the build has
(``THREADS``). For each layer the table gives the kit's layer name, the GDS
layer and datatype, the area and polygon count of the XOR, whether the ECO
may change the layer, and "changed" or "unchanged". The masks to order
follow, by layer name. Metal1 to Metal4 and Via1 to Via3 may change. Every
other layer must come out unchanged: the front-end layers and Cont, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with their fill, and the
passivation and pad openings. Via4 is held because the ECO routes nothing on
Metal5. A difference on a held layer fails the target, and the table is then
found in ``build/eco/final/masks.log``. ``make eco-masks-bad`` adds a 2 um
Activ box outside the seal ring to a copy of the 1.1 GDS and passes only
when the mask list fails on it.

With the 1.0 routed DEF in place of the 1.1 one, every layer came out
unchanged. With one Metal2 wire added across the fill, Metal2 and its fill
alone changed. Each XOR took 131 to 154 s on four threads
(:doc:`../runs/eco_gds_trial`).
