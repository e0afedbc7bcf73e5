Supply pad links without router markers
=======================================

The router's own check on :doc:`route_first` counted 476 markers, all on the
links that the grid stage draws from each core supply pad to its ring. The
whole flow (``make route``, 4 threads) ran again with the grid stage changed
and nothing else, and the check came out clean.

Cause
-----

Two faults, both in the link drawing of the grid stage.

Where a link crosses its ring on the other layer, it puts a TopVia2 array
over the whole overlap. pdngen has already put an array of its own there
wherever a strap of the same net meets the ring, on a cut grid that starts
from the strap's edge. The two arrays overlap, so their cuts touch or stand
closer than 1.06 um. This hit ``pad_vdd_0`` on the west side and the four
south VSS pads, whose links run on TopMetal1 under the VDD ring::

    Cut Short    net:VDD  (330.89, 1547.41) - (331.79, 1547.61) on Layer TopVia2
    Cut Spacing  net:VDD  (330.89, 1548.31) - (331.79, 1548.67) on Layer TopVia2

A VDD pad has a TopMetal2 rail of its own (7.5 to 72.5 um across, 141.5 to
156.5 um deep in the pad's frame), which lies inside the pad's TopMetal2
obstruction of 0 to 156.5 um. The link started at the edge of the TopMetal1
rail, 140 um deep, so 1.5 um of it lay in the obstruction outside the pin,
one short on each of the six VDD pads::

    Short  net:VDD inst:pad_vdd_0  (280.0, 1522.5) - (296.5, 1587.5) on Layer TopMetal2

The link's array over that rail also fell on the pad's own 224 TopVia2 cuts,
at another pitch. The router does not see those cuts (the pad's LEF has no
TopVia2 obstruction), but they are in the pad's GDS.

Fix
---

Each link array is now split into the parts of its box that keep the cut
spacing from every TopVia2 array already drawn, pdngen's and the links'
own. On a VDD pad the link starts on the pad's TopMetal2 rail and draws no
cuts there, since the pad joins that rail to its TopMetal1 rail itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - markers in the router's check (``build/route/drc.rpt``)
     - 476 (150 Cut Short, 320 Cut Spacing, 6 Short)
     - 0
   * - TopVia2 cuts joining a link to its ring, fewest (``pad_vss_5``)
     - 210
     - 170
   * - TopVia2 cuts joining a link to its ring, ``pad_vdd_0``
     - 380, partly overlapping
     - 310
   * - static drop, VDD / VSS (sign-off, workload power 144.3 mW)
     - 0.36358% / 0.34367%
     - 0.36375% / 0.34375%
   * - largest current in one TopVia2 element near a link
     - 1.94 mA
     - 1.94 mA

The cut counts include pdngen's cuts inside each overlap. At the kit's
limit of 10 mA a cut, the weakest link can carry 1.7 A. In the drop
analysis the TopVia2 elements within 90 um of the busiest VSS pad carry
40 mA in all. The drop moved by 2 uV,
far inside the limit of 1.6%. Both sign-off runs were on the same placement
(``--only power,ir``). Timing, decap and spares did not change.

Not checked
-----------

The KLayout decks were not run, because the flow had no GDS stage then, so
the pads' own cuts against the links are judged here from the geometry alone.
Sign-off's DRC deck has since found no marker on the final GDS
(:doc:`signoff_full`).
