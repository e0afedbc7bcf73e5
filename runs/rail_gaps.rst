Rows without a rail under the notch
===================================

One clean-clone CI run once showed two repair inverters near (1847, 1954) um
cut off from VDD, and the next run was clean. Two causes were looked for: a
flow that does not repeat itself at a fixed thread count, and rows where a
cell can lose a rail.

Repeatability
-------------

Synthesis, floorplan, grid and placement were each run twice at 4 threads,
and placement also at 2 and 8, all on the same sources. Every DEF and
netlist came out the same to the byte (for example ``amasya_placed.def``
sha256 258f978e... in all five placements). The flow repeats itself at any
of these thread counts, so the two runs must have differed in their
sources, not in the tools.

Rails
-----

pdngen trims the Metal1 rail that runs along the notch line, because half of
its width falls inside the notch's routing obstruction. In the current
floorplan the top row of the east strip under the notch, ``ROW_419_3`` from
x 2158.08 to 2242.08 um at y 1965.60 um, keeps its VDD rail below but has no
VSS rail on top. An inverter placed there by hand is cut off::

    [WARNING PSM-0039] Unconnected instance test_inv/VSS at location (2200.590um, 1969.132um).
    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 1 cell and 0 block pins.

Which rail goes depends on whether the row under the notch line is flipped.
A floorplan from an earlier netlist, with another core height, would put
VDD on top of that row and lose it instead. The CI run's layout was not kept,
so this is not confirmed for it; the point (1847, 1954) um lies in the gather
banks' halo in the current floorplan, where no cell can stand.

The clock-tree stage now blocks every stretch of a row that lacks a rail on
either edge, wider than one site, before its first legalization, and every
stage after it ends with check_power_grid on both nets. The one stretch
found is ``ROW_419_3``; the inverter above moves to the row below and both
nets check clean.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - inverter placed in ``ROW_419_3``
     - VSS cut off
     - moved to ``ROW_418_3``, connected
   * - row stretches blocked
     - 0
     - 1, 84 um

Open: the placement stage runs before this block, so a cell that it puts in
that row stays there until the clock-tree stage moves it. The row is better
removed where it is made, in the floorplan, or the rail kept by the grid.
