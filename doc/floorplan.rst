Amasya-SCP floorplan
====================

The die is 2,622.24 um wide and 3,031.56 um tall. Inside the pad ring lies an
L-shaped core of 1,861.92 x 2,268.00 um whose north-east corner, the notch, is
kept empty for the next revision's sensors. Data flows from west to east. The
command pads on the west and the north-west feed the command interface and the
dispatcher in a west strip. The four table memories stand in a column west of
centre, in two facing pairs, with an engine channel between each pair. The
engines send their results east, through the gap beside the column, into two
pairs of gather banks whose merge channels lie level with the engine channels.
The scoreboard, the final merge and the response interface sit between and
east of the gather pairs, next to the 19 response pads. The context memory
lies at the top of the north arm, above the parser.

The flow builds the floorplan in two stages, ``make floorplan`` and ``make
pdn``. Both take their sizes from the synthesized netlist and the layout
settings, so a new netlist gives a new floorplan. The figures below are from
those stages in the clean build of :doc:`../runs/final_first`, on the netlist
of 23,571 instances (23,478 of them core cells), unless they name another
netlist. Revision 2.0, at 128 tags, gets a floorplan of its own from the same
stages (section Floorplan of revision 2.0).

Core size
---------

Utilization is the standard-cell area after scan replacement, before
buffering, clock tree and fill, plus the macro area, over the area of the L.
The floorplan stage reads the cell area and the flops from the netlist and
counts 15 um2 for each flop that scan replacement will swap.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells in the netlist
     - 427,215 um2
   * - flops to be swapped for scan flops
     - 5,299, so 79,485 um2 more
   * - standard cells after scan replacement
     - 506,700 um2
   * - nine macros
     - 1,491,340 um2
   * - L area at 52%
     - 3,842,385 um2

The notch takes 30% of the core's width by 30% of its height, so the L is
0.91 of its bounding box. The height comes first, from the tallest of four
needs:

.. list-table::
   :header-rows: 1

   * - need
     - core height
   * - upper gather pair and its 40 um halo below the notch line
     - 2,267 um
   * - 19 response pads on the east side below the notch line
     - 2,143 um
   * - 26 pads on the west side
     - 2,070 um
   * - table column, parser band and context memory in the north arm
     - 1,992 um

The gather pair binds. Its merge channel has to lie level with engine channel
B, which sits high in the column, and the pair must end below the notch line.
Rounded up to whole rows the core is 2,268.00 um tall, and the L's area then
sets the width at 1,861.92 um. The square core of about 2.1 mm on a side that
the plan expected had too little height below the notch for the upper gather
pair, so we make the core taller and narrower at the same 52%. The notch runs
from (1,303.68, 1,587.60) um in the core to its north-east corner, which is
30.0% of the width by 30.0% of the height on the row grid. The L then holds
51.99%.

Each side of the die keeps, from its edge, 70 um for the seal ring, 70 um for
the bond pads, 180 um for the pad cells and a 60 um gap to the core for the
core ring. That margin is rounded up to the site grid in x and the row grid in
y, which gives 380.16 um and 381.78 um.

Column and channels
-------------------

The column is 784.48 um wide, starts 170.40 um east of the core's west edge
and stacks from the south edge of the core as follows (core coordinates, every
position rounded up to the row grid).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - contents
   * - 0
     - 15.12
     - spare rows, four rows
   * - 15.12
     - 56.70
     - halo of T0's pinless south edge
   * - 56.70
     - 393.16
     - T0 (``u_table0``), MX, pins north
   * - 393.16
     - 536.76
     - engine channel A: engines 0 and 1 with the read-data rows of T0 and T1
   * - 536.76
     - 873.22
     - T1 (``u_table1``), R0, pins south
   * - 873.22
     - 971.46
     - halo, four spare rows, halo
   * - 971.46
     - 1,307.92
     - T2 (``u_table2``), MX, pins north
   * - 1,307.92
     - 1,451.52
     - engine channel B: engines 2 and 3 with the read-data rows of T2 and T3
   * - 1,451.52
     - 1,787.98
     - T3 (``u_table3``), R0, pins south
   * - 1,787.98
     - 2,199.96
     - halo of T3, then the parser band
   * - 2,199.96
     - 2,264.32
     - context memory (``u_context``), R0, pins south to the parser

The notch line lies at 1,587.60 um, so T3 and the context memory stand in the
north arm, and the column's east edge is 348 um west of the notch.

An engine channel holds two engines and the read-data rows of two tables. In
the netlist of 23,506 instances, from which the channels were sized, that is
28,841 and 28,839 um2 for engines 0 and 1 and 10,690 and 9,757 um2 for the
wrappers of T0 and T1, 78,127 um2 in all (cells are counted to the unit of the
registers that they feed). The settings give each channel 140 um between the
facing pin edges, 143.60 um after rounding. Less the 5 um pin-edge halos that
is 104,000 um2 of rows across the column, so the channel would be 75% full with
all of both engines in it. The engines' hash and queue logic spreads into the
channel's west mouth, where the dispatcher is, and their result logic into the
east mouth. Each extra 10 um of both channels costs about 21 um of core height
and 18 um of width, which comes off the east strip.

We stand the gather banks 80 um east of the column, at x = 1,034.88 um, so that
the column and the banks each keep their own 40 um halo. G0 (MX) and G1 (R0)
face merge channel A, 63.37 um between their pin edges, from 431.81 to 495.18
um, around the engine channel's centre at 465 um. G2 (MX) and G3 (R0) face
merge channel B from 1,346.57 to 1,409.94 um around 1,379.7 um. A merge channel
holds two gather wrappers of about 4,800 um2 each and the merge's bank-side
logic. The top of G3 is 40.69 um below the notch line. Between G1 and G2 the
east region has 577 um of height for the scoreboard (183,399 um2 in the netlist
of 23,506 instances), and the east strip beyond the gather banks is 124.21 um
wide, 40 um of it halo, for the response interface and the final merge. The
west strip of 170.40 um, 40 um of it halo, holds the command interface (58,302
um2 in that netlist) and the dispatcher.

We give the macros a 40 um halo on every pinless edge but only 5 um on the pin
edge, so that the read-data flops can sit at the pins. The halos are instance
halos, and the rows under them are cut.

We end the rows that run along the notch line at the notch's west edge. The
Metal1 rail on that line lies half inside the notch's routing blockage, and
pdngen drops it there, so such a row would have one rail only. In this floorplan
that takes 84 um off the top row of the east strip (``ROW_419_3``). The grid
stage then checks that every row has its VSS and VDD rails along both edges,
and stops if one is missing.

Spare rows
----------

We keep two strips of four powered rows across the column for spare sets:
under T0 at the core's south edge, and between T1 and T2, outside both halos.
Away from the column every placement row can take a spare set, but these two
strips are the only rows near the middle of the tables. Soft placement
blockages keep global placement out of them, and legalization lets the spare
sets in. The Metal1 rails of both strips reach the grid through every
TopMetal1 strap that crosses the column.

With sets no more than 350 um apart along each strip and along each engine
channel, staggered by half a pitch between a strip and the channel beside it,
the farthest point inside a table is about 247 um from a set (217 um from the
table's centre line to the strip's, and 240 um to the channel's). The
spare-cell target asks for 250 um.

Pad ring
--------

Pads are sg13g2_IOPad cells, 80 x 180 um, with corner cells, I/O fillers in
every gap and a 70 um bond pad outside each pad. We give every supply pad at
least 10 um of filler on each side, because some of the kit's supply pads break
its rules where they abut another pad. Positions are the pad's lower edge along
its side, in die coordinates.

.. list-table::
   :header-rows: 1

   * - side
     - pads, in order
   * - west, south to north
     - ``cmd_data[9:0]`` (330 to 1,144 um), ``cmd_valid``, ``cmd_first``,
       ``cmd_clk`` (1,415), VDD 0 and VSS 0 (1,515 and 1,616), ``cmd_ready``,
       ``cmd_data[19:10]`` (1,807 to 2,621)
   * - north, facing the north arm, west to east
     - ``cmd_data[25:20]`` (321 to 731), VDD 1 and VSS 1 (823 and 915),
       ``cmd_data[31:26]`` (1,007 to 1,417), IOVDD 0 and IOVSS 0 (1,509 and
       1,601)
   * - north, facing the notch
     - IOVDD 1 and IOVSS 1 (1,833 and 2,072), filler
   * - east, facing the core below the notch line, south to north
     - exactly the 19 response pads: ``rsp_data[7:0]`` (326 to 931),
       ``rsp_valid``, ``rsp_clk`` (1,104), ``rsp_first``, ``rsp_data[15:8]``
       (1,277 to 1,882)
   * - east, facing the notch
     - IOVDD 2 and IOVSS 2 (1,996 and 2,112) at the top of the response
       group, filler
   * - south, west to east
     - VDD 2, VSS 2, ``test_mode``, ``scan_en``, ``mbist_en``, ``rst_n``,
       VDD 3, VSS 3, ``spi_sclk``, ``clk`` (1,261), ``spi_cs_n``, VDD 4,
       VSS 4, ``spi_mosi``, ``spi_miso``, VDD 5, VSS 5, IOVDD 3 and IOVSS 3
       next to the south-east corner

The notch line on the east side is at 1,969.38 um, so the response group ends
7 um below it and has its I/O supply pairs at both ends: IOVDD 2 and IOVSS 2
above it and IOVDD 3 and IOVSS 3 round the south-east corner. No core supply
pad faces the notch, since the grid cannot reach into the core from there. The
clock pad's centre is 10 um west of the die's centre, so the clock tree's root
is south of the middle of the core. The fourth I/O supply pair stands beside
the command pads on the north, where the ring table leaves room.

Macros
------

We lay all nine macros flat, because their Metal4 supply pins run north to
south and only horizontal Metal5 straps can cross them. The floorplan stage
finds each memory by its master and tells the four of a kind apart by the
wrapper in its instance name. Positions are the lower-left corner in die
coordinates, on the site grid in x and the row grid in y.

.. list-table::
   :header-rows: 1

   * - wrapper
     - master
     - orientation
     - position (um)
     - pin edge faces
   * - ``u_table0``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 550.56, 438.48
     - engine channel A
   * - ``u_table1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 550.56, 918.54
     - engine channel A
   * - ``u_table2``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 550.56, 1,353.24
     - engine channel B
   * - ``u_table3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 550.56, 1,833.30
     - engine channel B
   * - ``u_gather0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 1,415.04, 676.62
     - merge channel A
   * - ``u_gather1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - 1,415.04, 876.96
     - merge channel A
   * - ``u_gather2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
     - 1,415.04, 1,591.38
     - merge channel B
   * - ``u_gather3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
     - 1,415.04, 1,791.72
     - merge channel B
   * - ``u_context``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - R0
     - 550.56, 2,581.74
     - the parser, south

At 128 tags the stage picks up the larger gather and context masters by their
names and sizes (section Floorplan of revision 2.0).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - TopMetal1
     - vertical straps, VDD and VSS 50 um apart
     - 10
     - 100 for each net
   * - TopMetal2
     - horizontal straps, VDD and VSS 50 um apart
     - 10
     - 100 for each net
   * - TopMetal2, TopMetal1
     - core ring, horizontal and vertical sides, VDD outside
     - 20, 5 apart
     - 5 from the core
   * - Metal5
     - horizontal straps over each macro, VDD and VSS 20 um apart
     - 1.6
     - 40 for each net

The Metal1 rails reach TopMetal1 through via stacks of four cuts across the
strap. A rail carries only a few microamperes into each stack, so we keep the
stacks narrow and leave Metal2 to Metal5 almost all their tracks under the
straps.

The Metal5 straps start 12 um (strap centre) above a macro's south edge in
either orientation. That puts a VDD strap 12 um from the pin edge of an R0
macro, inside the 39 um band of short VDD! pins there, and for all three
masters it also puts one in the band of an MX macro, 4.5 um (table), 12.4 um
(context) or 5 um (gather) below its pin edge. The straps and their spacing
take about a tenth of the Metal5 tracks over the macros, the only signal layer
that crosses them.

pdngen draws its ring around the core's bounding box. The routing blockage of
the notch reaches out to the pad rows, so pdngen cuts the ring where it would
pass the notch, and cuts every strap at the notch. We close the ring into an L
with a pair of ring-wide straps just inside the notch's west and south edges, 5
um from it. Each of these runs on across the whole core as a strap, so the
ring's inner corner is fed from two sides. No grid shape lies in the notch.

pdngen joins a ring only to the pad rails on the west and east sides, and there
to the rails of every pad, so we link each core supply pad to the ring in the
flow instead. A link spans 65 um of the pad, cut into strips of at most 24 um
with 5 um between them, because the kit allows no wider metal without slits (30
um). It runs from the pad's own rail to its net's ring. It stays on TopMetal2
where it can cross the other ring on TopMetal1, and drops to TopMetal1 where
the other ring is on TopMetal2, cut back 5 um from any strap of the other net.
Its TopMetal2 over the pad is the net's pin, so the supply enters at the twelve
core supply pads alone.

A link's TopVia2 arrays keep the cut spacing from every array already in the
grid. Where a strap meets the ring, pdngen has put its own array on its own
cut grid, so the link's array over the ring is split around it. A VDD pad
has a TopMetal2 rail of its own inside its TopMetal2 obstruction, joined to
its TopMetal1 rail by the pad's own cuts. The link starts on that rail and
draws no cuts over it. Before the links were cut into strips, the weakest
had 170 cuts to its ring, 1.7 A at the kit's 10 mA a cut
(:doc:`../runs/pad_links`). The strips have not been counted since.

The static drop limit is 1.6% of 1.2 V, 19.2 mV, at the workload's power. The
Liberty energies at the workload's access rates give about 58 mW for the
memories (a table read every cycle on each engine, a bank write every cycle
and a read every other one, a context write every other cycle), and the logic
is taken as 40 mW. A resistive-sheet model of the mesh and ring over the L,
fed at the six VDD pads, with the memories' current on their outlines, gives
3.2 mV worst, in the east region under the notch, where the nearest pad is
1.5 mm away. With 6 um straps it gives 4.6 mV. Rails, via stacks, macro straps
and pad links each add well under 1 mV by hand calculation. These figures are
estimates for sizing; the drop is measured by sign-off on the routed layout
with the workload's own activity. On the routed design of
:doc:`../runs/notch_row` it came to 3.87 mV on VDD and 4.24 mV on VSS at
145 mW.

Checks
------

``make floorplan-check`` runs the floorplan check on the gridded floorplan,
and ``make check_floorplan`` on the placed design, which is what CI runs. The
check reads the layout and the flow's settings and fails on any of these:

* utilization over the L, counted on the netlist's own cells, more than one
  point from 52%
* a notch other than 30% by 30% of the core, or a row, cell, macro, grid
  shape or wire in it, or a notch without a hard placement blockage that the
  rows meet and a routing blockage on every layer
* a pad on the wrong side, other than the 19 response pads facing the core on
  the east, a core supply pad facing the notch, a missing I/O supply pair at
  either end of the response group, a wrong count of supply pads, or a clock
  pad away from the middle of the south side
* a macro turned other than R0 or MX, unfixed, off the manufacturing grid or
  outside the L, tables out of their column or not facing their channels, a
  merge channel not level with its engine channel, or a cell within 40 um of
  a pinless edge
* fewer than four rows across the column in either spare strip
* grid shapes off Metal1, Metal5, TopMetal1 and TopMetal2, Metal5 straps
  outside the macros and their side halos, or a macro supply pin that no
  Metal5 strap of its net crosses
* a row stretch wider than a site without a VSS or a VDD rail along the
  edge where its cells take that supply
* signal layers of the flow, or signal wires, outside Metal1 to Metal5
* scan chains that differ from the stitching's list: count, ports, clocks,
  wiring traced through buffers, inverters and delay cells, balance, a
  synchronizer's first stage at either end, or a flop in no chain or in
  several. The spare sets' flops (``spare_NN_M``) stand in no chain, and a
  chain that lists one fails.

A check that cannot run fails. On the gridded floorplan all 37 checks pass. On
a copy of it with T1 turned to R180, ``cmd_data[3]`` and ``rsp_data[3]``
swapped and one flop placed in the notch, five fail and the script exits 1.
The placement stage on this floorplan gave a legal placement at 51.9%
after scan replacement, with +0.37 ns of worst setup slack at its estimate
(:doc:`../runs/final_first`). On the placed and the
routed design of :doc:`../runs/notch_row` all 91 checks pass, and ``make
floorplan-final-bad`` shows the rail and chain items failing
(:doc:`../runs/chain_trace`).

``make floorplan-early`` runs sign-off's early check on the gridded floorplan.
It gave SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed and
no tap rule for this kit.

Floorplan of revision 2.0
-------------------------

Revision 2.0 runs the same floorplan and grid stages on its 128-tag netlist,
with the settings of 2.0 over the common ones (the plan, section Revision 2.0
(128 tags)). The figures below are from the 2.0 trial layout run: sizes from
its floorplan log, positions from its routed DEF (``make tags128-final``,
under ``build/tags128``). The north row was moved after that run, and its
positions come from the routed DEF of a later run of the same flow with the
moved row.

Core size of 2.0
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells in the netlist
     - 586,523 um2
   * - flops to be swapped for scan flops
     - 7,073, so 106,095 um2 more
   * - standard cells after scan replacement
     - 692,618 um2
   * - nine macros
     - 1,751,566 um2
   * - L area at 52%
     - 4,700,353 um2

The height comes from the same four needs as at 64 tags. The table column is
the 64-tag one, since the tables have not changed, and the merge channels lie
at the same heights. Only the gather banks, 219.77 um tall against 136.97 um,
and the context memory, 118.78 um against 64.36 um, grow.

.. list-table::
   :header-rows: 1

   * - need
     - core height
   * - upper gather pair and its 40 um halo below the notch line, (1,409.94 +
       219.77 + 40) / 0.7
     - 2,385 um
   * - 19 response pads on the east side below the notch line
     - 2,143 um
   * - 26 pads on the west side
     - 2,070 um
   * - table column, parser band and context memory in the north arm,
       1,787.98 + 40 + 100 + 118.78
     - 2,047 um

The gather pair binds again. Rounded up to whole rows the core is 2,388.96 um
tall, and the L's area sets the width at 2,162.40 um on the site grid. The
notch runs from (1,513.92, 1,674.54) um in the core to its north-east corner,
29.99% of the width by 29.90% of the height once both edges are rounded up to
the grids, and the L then holds 4,702,600 um2, or 51.98% with the estimated
scan cells. As in 1.0, the notch's edges lie on the site and row grids and are
rounded into the notch, so it is 0.24 um narrower and 2.27 um shorter than 30%
by 30%, well within the floorplan check's 0.5 points. The strips of 0.24 and
2.27 um beside the notch hold no cells anyway, since the rows stop 14.4 um
short of the notch (section Grid and rows of 2.0). The margin from each die
edge to the core is the 64-tag one, 380.16 um in x and 381.78 um in y, so the
die is 2,922.72 x 3,152.52 um (the routed DEF's ``DIEAREA``), and the notch
runs from (1,894.08, 2,056.32) um to (2,542.56, 2,770.74) um in die
coordinates, 648.48 x 714.42 um.

Column, banks and east region of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column stacks as in the table of the section Column and channels up to
T3's top at 1,787.98 um. Above it the halo and the parser band run to
2,268.00 um, 480 um against 412 um at 64 tags, and the context memory stands
from 2,268.00 to 2,386.78 um.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - contents, east of the column (core coordinates)
   * - 0
     - 211.68
     - east region below G0, 40 um of it halo
   * - 211.68
     - 431.45
     - G0 (``u_gather0``), MX, pins north
   * - 431.45
     - 495.18
     - merge channel A, 63.73 um between the pin edges, centred at
       463.32 um (engine channel A at 464.96 um)
   * - 495.18
     - 714.95
     - G1 (``u_gather1``), R0, pins south
   * - 714.95
     - 1,126.44
     - east region between the pairs, 331.49 um of it outside the halos
   * - 1,126.44
     - 1,346.21
     - G2 (``u_gather2``), MX, pins north
   * - 1,346.21
     - 1,409.94
     - merge channel B, 63.73 um, centred at 1,378.08 um (engine channel B
       at 1,379.72 um)
   * - 1,409.94
     - 1,629.71
     - G3 (``u_gather3``), R0, pins south
   * - 1,629.71
     - 1,674.54
     - G3's halo, then 4.83 um up to the notch line

The banks keep the 64-tag halos, 40 um on the pinless edges and 5 um on the
pin edges, so each merge channel has 53.73 um of rows between its two banks.
The east strip beyond the banks is 2,162.40 - 1,034.88 - 685.49 = 442.03 um
wide, 40 um of it halo, against 124.21 um at 64 tags. The width that the L's
area gives beyond the 64-tag core goes there, and we let the scoreboard, at
twice its 64-tag size, take it. In the 2.0 trial layout run 87% of its flops
stand in the east strip and 11% between the two pairs, beside the banks that
the merge reads and the response pads.

.. list-table::
   :header-rows: 1

   * - wrapper
     - master
     - orientation
     - position (um)
     - pin edge faces
   * - ``u_table0``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 550.56, 438.48
     - engine channel A
   * - ``u_table1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 550.56, 918.54
     - engine channel A
   * - ``u_table2``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 550.56, 1,353.24
     - engine channel B
   * - ``u_table3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 550.56, 1,833.30
     - engine channel B
   * - ``u_gather0``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - MX
     - 1,415.04, 593.46
     - merge channel A
   * - ``u_gather1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - 1,415.04, 876.96
     - merge channel A
   * - ``u_gather2``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - MX
     - 1,415.04, 1,508.22
     - merge channel B
   * - ``u_gather3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - 1,415.04, 1,791.72
     - merge channel B
   * - ``u_context``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - 550.56, 2,649.78
     - the parser, south

Positions are the lower-left corner in die coordinates, as in the section
Macros. The tables stand where they stood at 64 tags, because the die margin
and the column have not changed.

Pad ring of 2.0
~~~~~~~~~~~~~~~

The ring holds the same 84 pads on the same sides as at 64 tags: 64 signal
pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. The west, east and south sides keep
the 64-tag order. On the north side the 12 command pads keep to the west half
of the die, as the specification asks. Spread up to the notch as at 64 tags,
the 16 pads of that row had put ``cmd_data[29]`` across the die's middle
(1,461.36 um) and ``cmd_data[31:30]`` east of it. The row's VDD, VSS and I/O
supply pairs now stand between the middle and the notch (``pads_north_middle``
in the settings of 2.0).

The floorplan stage places the pads of each segment in order between its
ends, with equal gaps and 10 um more between a supply pad and its neighbour
in the segment. The gap is the segment's length, less the pads and those
extra gaps, over the number of pads plus one, and the stage stops if a
segment's pads do not fit. In this ring every supply pad has at least 10 um
of filler on each side, and the smallest gap of the ring is the east side's
10.82 um, between response pads. The positions below were read from the
routed DEF of the 2.0 trial layout run, and those of the north row from the
routed DEF of the run with the moved row, each the pad's lower edge along its
side, rounded down to the micron as the stage places it.

.. list-table::
   :header-rows: 1

   * - segment
     - from, to (um)
     - pads
     - gap (um)
     - pitch (um)
   * - west
     - 320.00, 2,832.52
     - 26
     - 14.91
     - 94.91, and 104.91 beside a supply pad
   * - north, west half
     - 320.00, 1,461.36
     - 12
     - 13.95
     - 93.95
   * - north, middle to the notch
     - 1,461.36, 1,894.08
     - 4
     - 16.54
     - 106.54, all supply pads
   * - north, facing the notch
     - 1,894.08, 2,602.72
     - 2
     - 179.55
     - 269.55
   * - east, below the notch line
     - 320.00, 2,056.32
     - 19
     - 10.82
     - 90.82
   * - east, facing the notch
     - 2,056.32, 2,306.32
     - 2
     - 26.67
     - 116.67
   * - east, above the I/O supply pair
     - 2,306.32, 2,832.52
     - 0, filler only
     - none
     - none
   * - south
     - 320.00, 2,602.72
     - 19
     - 32.14
     - 112.14, and 122.14 beside a supply pad

.. list-table::
   :header-rows: 1

   * - side
     - pads, in order, revision 2.0
   * - west, south to north
     - ``cmd_data[9:0]`` (334 to 1,189 um), ``cmd_valid`` (1,283),
       ``cmd_first`` (1,378), ``cmd_clk`` (1,473), VDD 0 and VSS 0 (1,578
       and 1,683), ``cmd_ready`` (1,788), ``cmd_data[19:10]`` (1,883 to
       2,737)
   * - north, west half of the die, west to east
     - ``cmd_data[31:20]`` (333 to 1,367)
   * - north, from the die's middle to the notch
     - VDD 1 and VSS 1 (1,477 and 1,584), IOVDD 0 and IOVSS 0 (1,690 and
       1,797)
   * - north, facing the notch
     - IOVDD 1 and IOVSS 1 (2,073 and 2,343), filler
   * - east, facing the core below the notch line, south to north
     - exactly the 19 response pads: ``rsp_data[7:0]`` (330 to 966),
       ``rsp_valid`` (1,057), ``rsp_clk`` (1,148), ``rsp_first`` (1,238),
       ``rsp_data[15:8]`` (1,329 to 1,965)
   * - east, facing the notch
     - IOVDD 2 and IOVSS 2 (2,082 and 2,199) at the top of the response
       group, filler
   * - south, west to east
     - VDD 2 (352), VSS 2 (474), ``test_mode`` (596), ``scan_en`` (708),
       ``mbist_en`` (820), ``rst_n`` (932), VDD 3 (1,054), VSS 3 (1,177),
       ``spi_sclk`` (1,299), ``clk`` (1,411), ``spi_cs_n`` (1,523), VDD 4
       (1,645), VSS 4 (1,767), ``spi_mosi`` (1,889), ``spi_miso`` (2,002),
       VDD 5 (2,124), VSS 5 (2,246), IOVDD 3 (2,368), IOVSS 3 (2,490)

The east side runs from 320.00 to 2,832.52 um. The response group ends
11.32 um below the notch line, at 2,045.00 um, and has an I/O supply pair at
each end: IOVDD 2 and IOVSS 2 just above the notch line, and IOVDD 3 and
IOVSS 3, the last two pads of the south side, round the south-east corner.
Above IOVSS 2 the east side holds filler only, up to the north-east
corner.
The clock pad's centre is 10.36 um west of the die's centre, so the tree's
root stays south of the middle of the core.

Releases 1.0 and 1.1 keep their ring. There the die's middle is at
1,311.12 um, ``cmd_data[29]`` (1,253 um) reaches across it and
``cmd_data[31:30]`` lie east of it. This difference from the specification's
pad sides stays in the released parts.

The bond pads are the kit's 70 x 70 um cell against their pad cells, from 70
to 140 um from the die's edge, as at 64 tags. We tried a bond pad of our own,
3.06 um longer on the pad cell's side, so that the opening would keep the
kit's recommended 11.2 um from the pad cells' Activ (``Pad.d1R``). Sign-off's
DRC then counted the kit bond pad's own geometry inside our cell (TopVia2
under its opening and the metal exits where it meets the pad cell), which it
leaves out for the kit's cell alone, so we went back to the kit's cell and
the move stays open.

Grid and rows of 2.0
~~~~~~~~~~~~~~~~~~~~

The grid has the straps, rings and pad links of the section Power grid. One
rule is new. The Metal5 straps start 12 um above a macro's south edge in
either orientation, which puts a VDD strap into the band of short VDD! pins
of every 64-tag memory. A memory facing north whose band falls between two
VDD straps of that offset gets a grid of its own, whose first VDD strap is
centred in the band. Of the masters of 2.0 the grid stage finds this for the
512x32 bank alone. Its band is 47.05 um deep, and in a bank facing north (MX)
it runs from 172.73 to 219.77 um above the south edge. For ``u_gather0`` and
``u_gather2`` the offset is 35.45 um, which puts a VDD strap at 195.45 um. The
banks facing south (R0) and the other masters keep the 12 um offset.

In the north arm the rows stop 14.4 um west of the notch, and rows that end
within 14.4 um below the notch line stop at its west edge. Global routing
gave the routing cells along the notch's edges no tracks, because the notch's
routing blockage covers them, and a spare set placed beside the notch's west
edge overflowed. In the 2.0 trial layout run this cut 69 rows short beside
the notch, removed three rows east of G3's halo below the notch line, and
cut the row along the notch line at the notch's west edge as at 64 tags.

Open items
----------

* The inner edges of the core ring are straps in pdngen's terms. They close
  the L and carry ring current, but a check of the ring as a ring, rather than
  of the grid's connectivity, would not see them.
* Every supply pad's bond pad also carries a pin of its net, written by the
  pad placement. The grid does not reach those pins except through the pad
  cell.
* A bond pad is joined to its pad by abutment, with no wire, but each signal
  pad net has its port over the bond pad on TopMetal2, where the bond wire
  lands. Sign-off's ``top_layer`` item counts those ports as nets above
  Metal5 (:doc:`../runs/pad_ports`).
* Engine channel A would be 75% full with both engines in it. If placement
  crowds the channel, wider channels make the core taller and the east strip
  narrower.
* The figures of revision 2.0 are those of its trial layout run. The
  floorplan check, the static drop and the kit's DRC on the bond pads have
  not been run on a 2.0 layout in a recorded run, so the 11.2 um from the
  openings to Activ is derived from the cells, not measured.
