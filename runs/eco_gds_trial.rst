Revision 1.1 GDS on stand-in layouts
====================================

The revision 1.1 GDS targets of commit 4e7ab28 ran with ``THREADS=4`` on the
routed DEF, merged GDS, seal ring and final GDS of :doc:`release_1_0`, copied
into the build folder. The routed 1.1 DEF did not exist yet, so three
stand-ins took its place:

* the 1.0 routed DEF itself, as ``build/eco/route/amasya_eco.def``;
* a copy with one Metal2 segment added to net ``_00001_``, from (561.12,
  918.64) to (561.12, 930.00) um, among the wires at the pin edge of
  ``u_table1``;
* a copy with one Metal2 segment added to the same net from (1,420.56,
  1,460.00) to (1,420.56, 1,478.00) um, across two Metal2 fill squares.

The two copies were built with ``ECO_DIR`` set to a folder of their own.
Each ran ``make eco-final``, then ``make eco-masks-bad`` ran on the first.
The first stand-in's whole run allowed Via4 to change as well; its mask list
was made again with the committed layers (2.3 min) and is the one below.

Release 1.0
-----------

``make final`` ran first, with the changed fill script and the merge and fill
rules in their new form. The merged and the final GDS came out equal, record
for record, to those of :doc:`release_1_0` but for the 585 time stamps of the
library and its cells (7,833,066 and 12,537,091 records). The 1.0 fill
script of the commit before, run on the same merged GDS, also gave the same
records.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - changed layers (XOR area)
     - masks to order
     - verdict
     - ``make eco-final``
   * - 1.0 routed DEF
     - none of 57
     - none
     - pass
     - 5.2 min
   * - Metal2 segment at the memory's pins
     - Metal2 ``10/0`` (1.818 um2, 1 polygon)
     - Metal2
     - pass
     - 4.8 min
   * - Metal2 segment across fill
     - Metal2 ``10/0`` (3.640 um2, 1 polygon), Metal2 fill ``10/22``
       (115.609 um2, 10 polygons)
     - Metal2
     - pass
     - 5.0 min
   * - 1.0 routed DEF, one Activ box added
     - Activ ``1/0`` (4.000 um2, 1 polygon)
     - Activ
     - fail, as expected
     - (``make eco-masks-bad`` 2.3 min)

The first segment overlaps drawn Metal2 at the pin edge along part of its
length, and no Metal2 fill lies within reach there, so the fill stayed as it
was. The second took the place of two 5 um squares, and the Metal2 fill
around it was drawn anew (153,896 fill shapes before, 153,904 after).
The copied fill of Activ, GatPoly, Metal5 and both top metals was 69,014,
69,014, 243,645, 24,373 and 24,558 shapes in every run, the counts of the
1.0 fill. The failing run reported::

    mask_list: FAIL, fixed layers changed: Activ.drawing 1/0 at (10,10;12,12)

Run on the same input through ``make eco-masks``, the failure stopped make
with exit 2 and removed an older ``masks.txt``, which left the table in
``masks.log``.

Time
----

Fill of the four metals took 135 to 144 s, against 158 s for all layers of
1.0. The XOR of two final GDS files took 131 to 154 s on four threads with
250 um tiles, and reading both files 2 to 3 s. On the 1.0 GDS against
itself, tiles of 120, 250 and 500 um took 140, 148 and 144 s, so the tile
size was left at 250 um.

Not covered
-----------

No DRC or LVS ran on any 1.1 GDS, and no real 1.1 layout has been through
these targets yet. The added segments connect nothing and may short other
wires, which the XOR does not see. The 1.1 final GDS of the first stand-in
has the 1.0 geometry on every layer but not the same record order, since the
copied fill layers are written in another order.
