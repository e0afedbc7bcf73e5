Own checks on the first 1.1 layouts
===================================

The own checks ran with ``make eco-own-checks`` on the revision 1.1 layout
that ``make eco-layout`` builds from the ECO patch of commit 69b7a9f: 21 spare
cells taken, 47 nets routed again, and ``spare_27_4`` in scan chain 1 of the
1.1 chain list. No sign-off run of 1.1 had a report yet, so the IR item read
release 1.0's report as a stand-in, and its figure is the release's.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift
     - pass
     - 8 of 8 chains, 830 edges each way, before and after a capture
   * - reset from X
     - pass
     - no unknown control output in 400 cycles
   * - floorplan
     - pass
     - 91 of 91; ``spare_27_4`` wired in chain 1, 107 free spare flops out
   * - decap
     - pass
     - 5.01% over the core, at least 4% in every region
   * - spare cells
     - fail
     - 519 free, 1.63% of 31,807 instances; reach 385.7 um (inv_2)
   * - IR at 1.25 times
     - not judged for 1.1
     - 5.58 mV from release 1.0's report

The spare check lists every taken cell from its connections and then misses
the specification's 250 um for four cell types::

    taken  spare_09_3 sg13g2_inv_2: A on _16407_, Y drives eco_patch_01_
    taken  spare_27_4 sg13g2_sdfrbpq_1: D on eco_u_core.u_regs.lost_sticky_next, RESET_B on net4103, SCD on u_core.u_regs.table_address\[0\], SCE on net7099, Q drives u_core.u_regs.lost_sticky
    spare cells: 519 free and 21 taken in 54 sets, the free ones 1.63% of 31807 instances (at least 1.5%)
    reach of sg13g2_inv_2: 385.7 um at (1590.2, 1166.8) um from the 50 sets that hold a free one
    FAIL  a core point lies 366.3 um from the nearest set with a free sg13g2_a21oi_1
    FAIL  a core point lies 385.7 um from the nearest set with a free sg13g2_inv_2
    FAIL  a core point lies 366.3 um from the nearest set with a free sg13g2_nand2_1
    FAIL  a core point lies 366.3 um from the nearest set with a free sg13g2_nor2_1

The patch draws its 20 gates and one flop from four sets, and three of them
(``spare_09``, ``spare_27`` and ``spare_50``, around x = 1,430 to 1,700 um,
y = 1,300 um) give up every nand2, nor2, inv_2 and a21oi they hold. The next
free cells of those types then lie more than 250 um from the core between the
two pairs of gather banks. The share is not at risk. The patch before commit
69b7a9f took the same number of cells from six sets and missed by less, so
choosing each cell for the least wire gathers the patch into fewer sets and
costs reach. The miss
stands in the pending list as ``eco-spare-check`` until the patch keeps a free
cell of each type within reach, for example by drawing on more sets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first patch (3b9f5fd)
     - patch of 69b7a9f
   * - free spare cells
     - 540 (1.70%)
     - 519 (1.63%)
     - 519 (1.63%)
   * - sets with a cell taken
     - 0
     - 6
     - 4
   * - reach of inv_2 (um)
     - 245.5
     - 366.3
     - 385.7
   * - reach of a21oi (um)
     - 245.5
     - 370.5
     - 366.3
   * - reach of nand2 and nor2 (um)
     - 245.5
     - 288.4
     - 366.3
   * - reach of buf_4, mux2 and the flops (um)
     - 245.5
     - 245.5
     - 245.5

The bad inputs of ``make eco-own-checks-bad`` failed as they must on the same
files. ``make eco-pinout-check`` passed 19 of 19, the 1.1 pinout equal to
``doc/pinout.rst`` row for row. ``make eco-handoff`` wrote the views, with the
release's final GDS standing in for 1.1's, which had not been built.
``make eco-handoff-check`` against release 1.0's report passed 37 of 38: it
refused only the routed DEF, which is not the one that report judged, and
every mode and corner came within 10 ps of the release's slack. Neither
figure is 1.1's own until a 1.1 sign-off run gives its report.
