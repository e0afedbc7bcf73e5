First routing
=============

The routing stage (``make route``, 8 threads) on the clock-tree layout of
:doc:`cts_first`: global route, repair in all four modes, antenna diodes on
the global routes, decap, detailed route, a check of antennas, fill, and
the spare-cell map. The stage takes about 20 s, the detailed route 5 s of
it.

Global route
------------

With the adjustments that served elsewhere on this kit (0.65 on Metal2, 0.5
on Metal3, 0.15 above) the first global route overflowed::

    [INFO GRT-9010] 480 gcell edges exceed the adjusted capacity by 1293 tracks; all have free tracks.
    Metal2          356104         58950           16.55%             0 /  6 / 1150
    [INFO GRT-9011] Tightest area (1339.2, 1598.4) (1368.0, 1627.2) um: 106% of what detailed routing can fill

Nearly all of it lies on Metal2 in the 80 um gap between the table column
and the gather banks, beside T2, where the wires between engine channel B
and the east region run north to south on Metal2 and Metal4 alone (the
macros block Metal1 to Metal4, and Metal5 runs east to west). A sweep of
the adjustments, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - gcell edges over
     - tracks over
   * - 0.65, 0.5, 0.15, 0.15
     - 480
     - 1,293
   * - 0.5, 0.4, 0.15, 0.15
     - 23
     - 23
   * - 0.3, 0.3, 0.15, 0.15
     - 1
     - 1
   * - 0.25, 0.25, 0.15, 0.15
     - 0
     - 0

The flow takes 0.25 on Metal2 and Metal3. Usage is then 8.1% over all
layers, and the tightest area, in the same gap, is at 104%. The global
routes after repair and after the antenna diodes, the last before detailed
routing, leave 4 and then 3 gcell edges one track over their adjusted
capacity, each with free tracks, so no edge is over its real capacity; 100
congestion iterations in place of the default changed nothing.

Detailed route
--------------

The router closed the signal nets in seven passes (259, 25, 17, 15, 15, 5
and 2 violations, the last cleared in its clean-up), then cured the antenna
ratios of 138 nets with 151 metal bridges and 3 diodes. Its final check
counts 476 markers, every one on the
supply links of the core supply pads that the grid stage draws: the link's
TopVia2 array over the core ring overlaps the via that pdngen puts where a
strap crosses the ring (``pad_vdd_0_link0_ring`` over
``via6_7_20000_10000_5_10_1960_1960`` at (330, 1547) um), and each link's
TopMetal2 over its pad touches the pad cell's own metal::

    150 Cut Short, 320 Cut Spacing on TopVia2; 6 Short on TopMetal2 (pad_vdd_0 to pad_vdd_5)

Sign-off's routing check, run on the same DEF, finds 0 rule violations, no
open and no short; the markers are left to the DRC deck. check_antennas finds
none after the first detailed route, so the second round of antenna repair
did not run. Repair on the global routes had put in 4 diodes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - extracted
     - sign-off, extracted afresh
   * - func setup, slow
     - +0.002 ns
     - +0.040 ns
     - +0.0067 ns
   * - func hold, slow / fast
     - +0.314 / +0.097 ns
     - +0.272 / +0.105 ns
     - +0.287 / +0.091 ns
   * - func setup, fast
     - +2.774 ns
     - +2.792 ns
     - +2.830 ns
   * - shift hold, fast
     - -0.020 ns
     - +0.044 ns
     - -0.048 ns

TNS is 0 in the functional modes. Decap is 5.0% of 584,785 um2 of cells and
5.0 to 5.2% in each of the nine regions; the spare sets are 1.60% of 31,537
instances, within 245.5 um of every core point. Sign-off passed placement,
macros, grid, antenna, parasitics, electrical and clocks (clock slew 63 ps at
the typical corner, port skew 39 ps at most).

The worst functional path is a scan input, ``cmd_data[1]`` into the head of
chain 1 (``u_core.u_engine1.slot[1]``), which the shift mode's hold repair
padded up to the functional crossing bound; :doc:`test_modes` explains it.

Open
----

* The 476 markers on the supply pad links, which belong to the grid stage.
* Sign-off's ``top_layer`` item fails on 64 nets: the pad nets reach their
  bond pads on TopMetal2, above the signal layers' Metal5.
* The test modes' misses in :doc:`test_modes`.
* DRC, LVS, power and IR were not run on this layout.
