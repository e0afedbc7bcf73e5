Choice of TAGS
==============

The statement of work sets ``TAGS`` between 32 and 128 once trial synthesis
gives the area, and the plan picks the value whose placed design comes nearest
32,000 placed cells. ``TAGS`` is a power of two (doc/plan.rst, Memories), so
the candidates are 32, 64 and 128. Each was synthesized with ``tools/synth.tcl``
and taken through the project's floorplan, grid and placement scripts in a
scratch folder, with the RTL of commit dae49a1. The 64-tag placement is a run
of its own: the first placement of :doc:`place_first`, on the same RTL, gave
28,952 standard cells and +0.34 ns.

.. list-table::
   :header-rows: 1

   * - TAGS
     - synthesized cells
     - flops
     - placed standard cells
     - macro area (mm2)
     - core (um)
     - placed WNS (ns)
   * - 32
     - 18,851
     - 4,396
     - not placed
     - 1.49
     - floorplan stops
     - 
   * - 64
     - 23,571
     - 5,299
     - 29,046
     - 1.49
     - 1,861 x 2,268
     - +0.40
   * - 128
     - 33,009
     - 7,072
     - 39,629
     - 1.75
     - 2,162 x 2,389
     - +0.42

At 32 tags the floorplan script stops::

    Error: floorplan.tcl, 132 east strip of 36.85000000000002 um is narrower than 100.0 um

The cell area shrinks while the macros stay the same, so at 52% the core
becomes too narrow for the gather banks and the east strip beside them. Its
cell count would also lie further from 32,000 than that of 64 tags.

At 64 tags the placed design holds 29,046 standard cells, 2,954 short of the
estimate; at 128 it holds 39,629, 7,629 over it. ``TAGS`` stays at 64. The
scoreboard grows with the tags (about 1,770 more flops from 64 to 128), and
the 128-tag gather banks would also cut the gather read margin (6.6 ns clock to
output against 5.3 ns).
