Hand-off views of revision 2.0
==============================

The views of 2.0 come from the rules of 1.0 in a make call of 2.0 (``make
tags128-handoff``), written into ``build/tags128/handoff`` from the routed
DEF and the final GDS of the layout at commit 50e60dd. The scan patterns of
2.0 did not exist yet, so the hand-off holds the views alone (Hand-off
views, section Revision 2.0). The checks of this record ran as one job each,
beside the kit's decks of :doc:`kit_decks_2_0`.

The layout was built twice on the way. The first ``make tags128-final`` redid
the flow from the floorplan, because the synthesized netlist had been
written again after the routed DEF. That DEF came out byte for byte as
before (sha256 42d02ac38a1f), and the GDS differed in its dates alone. Commit
50e60dd then moved the north row of 2.0, so that its command pads stay in
the west half of the die, and ``make tags128-handoff`` rebuilt the layout on
it before writing the views. The views are from that layout:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/tags128/route/amasya_routed.def``
     - 780cc0499525
   * - ``build/tags128/final/amasya_chip.gds``
     - 91a3e2de5d96
   * - ``views/rev2_0/amasya_chip.lef``
     - 79ca7c71172f
   * - ``views/rev2_0/amasya_chip_slow_1p08V_125C.lib``
     - c10c563f0fec

The four constraint files are the release's byte for byte (``amasya_chip_func.sdc``
f11f27609a89 in both). The abstract is the 2.0 die, 2,922.72 x 3,152.52 um,
with 68 pins, each signal pin on the TopMetal2 of its 70 x 73.06 um bond pad.
The timing models have the release's 70 pins and buses.

Which sign-off report
---------------------

The whole sign-off run of 2.0 (``build/signoff/amasya_tags128``) had not
been made. The probe run ``build/signoff/t128_probe`` had judged the layout
before 50e60dd (DEF 42d02ac38a1f), so against it the check fails on the
changed layout, as it should::

    FAIL  routed DEF as sign-off judged it: build/tags128/route/amasya_routed.def differs from the build/tags128/route/amasya_routed.def of build/signoff/t128_probe/report.json
    FAIL  shift slow_1p08V_125C logical: setup 3.5471 ns against 3.9209 (-373.8 ps), hold 0.2831 ns against 0.1046 (+178.5 ps)

That run gave 12 passed and 27 failed: the GDS, the DEF, all 24 timing
items (from -373.8 to +151.9 ps off) and the patterns. To read the views
against sign-off's slack on the layout that they come from, a slack run of
its own went on the current layout::

    signoff run signoff/amasya_tags128.toml --only slack,rebuilt --out build/signoff/h6_views_2_0 -j 1

It took 358 s. ``rebuilt`` passed 8 of 8, so ``views/rev2_0`` equals the
build, and ``slack`` passed 72 of 72, with +1.315 ns of setup (capture, slow)
and +0.096 ns of hold (shift, fast) at worst. The check then ran as
``make tags128-handoff-check`` runs it, with
``SIGNOFF_REPORT=build/signoff/h6_views_2_0/report.json`` and one job. The
layout cells of ``build/tags128`` had meanwhile been written again from a bond
pad script that was not committed, so make would have merged a new GDS
first. The inner make call of 2.0 therefore ran with ``-o
build/tags128/final/amasya_chip.gds``, which keeps the GDS of 50e60dd.

Timing from the views
---------------------

All 24 cases came within 1.0 ps of that run, 19 of them within 0.1 ps. The
1.0 ps and 0.6 ps come from the logical netlist, which leaves out the antenna
diodes, as at 1.0.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off (ns)
     - setup, views
     - hold, sign-off (ns)
     - hold, views
   * - func, mbist
     - slow
     - +1.9267
     - the same
     - +0.4265
     - the same
   * - func, mbist
     - typical
     - +3.0121
     - +3.0121 (physical), +3.0131 (logical)
     - +0.2545
     - the same
   * - func, mbist
     - fast
     - +3.5408
     - +3.5408 (physical), +3.5414 (logical)
     - +0.1481
     - the same
   * - capture
     - slow, typical, fast
     - +1.3151, +2.9416, +3.5408
     - the same, fast +3.5414 (logical)
     - +0.4265, +0.2545, +0.1481
     - the same
   * - shift
     - slow, typical, fast
     - +3.5471, +6.1058, +7.3931
     - the same
     - +0.2831, +0.1898, +0.0963
     - the same

Check results
-------------

.. list-table::
   :header-rows: 1

   * - report
     - passed
     - failed
   * - probe run, layout before 50e60dd
     - 12 of 39
     - GDS, DEF, 24 timing items, patterns
   * - slack run of the current layout
     - 37 of 39
     - GDS, patterns

The two items that fail against the current layout's run are open::

    FAIL  GDS as sign-off judged it: 0 inputs ending in .gds in build/signoff/h6_views_2_0/report.json
    FAIL  patterns: could not be read: no test part in build/tags128/handoff (STIL, fault lists and ATPG report)

The slack run reads no GDS, so the GDS item waits for the whole 2.0 run. The
patterns wait for the ATPG's report of 2.0 in ``build/atpg/rev2_0``.

Bad views
---------

``make tags128-handoff-check-bad`` (the inner call, with the same ``-o``)
saw every case fail::

    FAIL  LEF ports: cmd_ready is input, the netlist has output
    FAIL  fast_1p32V_m40C model ports: spi_miso missing
    FAIL  GDS outline: (0.000, 0.000, 2922.720, 3152.520), the LEF has (0.000, 0.000, 2922.720, 3162.520)
    FAIL  GDS port labels: clk: 1 of 1 shapes without a label; clk: label at (1451.00, 103.47) outside its shapes
    FAIL  func slow_1p08V_125C logical: setup 1.7267 ns against 1.9267 (-200.0 ps), ...
    handoff-check-bad: no test part among the views, so the STIL case was not run

The release's bad abstract named the 1.0 die and clk's 1.0 bond pad, so it
would not have fitted 2.0. It is now made from the abstract itself (10 um
taller, ``clk`` 100 um east), which gives 1.0 the same file but for one space.

The release's bad constraints, 0.2 ns more setup uncertainty on ``clk``, did
not fail on 2.0::

    pass  func slow_1p08V_125C logical: setup 1.9267 ns against 1.9267 (+0.0 ps), hold 0.4265 ns against 0.4265 (+0.0 ps)

The worst func setup path of 2.0 at the slow corner runs from
``u_core.u_rsp_if.rsp_data[3]`` to the output ``rsp_data[3]`` against
``rsp_clk`` (+1.93 ns), and the worst ``clk`` path, a read of ``u_table3``, has
+2.21 ns, so 0.2 ns more on ``clk`` moves no worst slack. The bad case of 2.0
now adds the 0.2 ns on ``rsp_clk`` and fails by 200.0 ps. This shows a limit
of the timing item, which stays: it compares the worst slack of each mode and
corner, so a changed constraint that moves no worst path is not seen.

Pinout and spare-cell map
-------------------------

``make pinout-2.0`` wrote ``doc/pinout_2_0.rst`` from the same routed DEF
and the 2.0 chain list. Its coordinates are those of the kit's 70 x 70 um
part of each bond pad, 101.94 um from the die's edge, since the flow's bond
pad adds 3.06 um of metal on the pad cell's side. ``make pinout-check-2.0``
first passed 16 of 18 checks::

    FAIL  north side in the ring plan's order: position 7 along the side: pinout cmd_data[26], floorplan VDD 1
    FAIL  north side at the ring plan's positions: cmd_data[25]: lower edge 803.0 um, plan 806 um; VDD 1: lower edge 1477.0 um, plan 910 um; ...

The ring plan of 2.0 in the floorplan document still gave the north row of
the layout before 50e60dd. With the plan of commit 2950e4b, which gives the
moved row, the same pinout passes 18 of 18. ``make pinout-check-bad-2.0``
saw a copy with ``cmd_clk`` 5 um north, ``rsp_valid`` and ``rsp_clk``
swapped and ``spi_miso`` made an input fail on those three, and the
release's pinout fail on the positions of all four sides while its order
passes.

``make spare-cells-2.0`` wrote ``doc/spare_cells_2_0.rst`` and its picture:
88 sets of 8 cells, 704 cells, 1.65% of the 42,792 logic instances, with the
farthest core point 243.0 um from a set, at (380.2, 2,316.8) um. The 2.0 trial
layout run had 86 sets and 242.3 um. The release's pinout and spare-cell
page, written again with the changed scripts, came out byte for byte as
committed.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - abstract, netlists, extraction and three SPEF files (one session)
     - 20 s: abstract 2.7 s, netlists 1.2 s, extraction 9.6 s, each SPEF
       1.3 to 1.5 s
   * - timing model, each corner
     - 14 to 15 s
   * - SDC, each mode
     - 2 to 3 s
   * - ``make tags128-handoff``, with the layout rebuilt from the floorplan
     - 331 s
   * - handoff check, 24 timing sessions at one job
     - 295 s
   * - ``make tags128-handoff-check-bad``
     - 27 s

Not checked
-----------

The patterns part did not run, since 2.0 has no patterns yet, and neither
did the STIL case of the bad views. The GDS has not been held to a sign-off
run that judged it, and the check has not run against the whole 2.0 run's
report, which is the one that ``make tags128-handoff-check`` reads by
default. As at 1.0 the models' delays are compared with nothing, and the
SPEF files are checked only through the slack that they give.
