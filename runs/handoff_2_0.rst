Hand-off views of revision 2.0
==============================

The views of 2.0 come from the rules of 1.0 in a make call of 2.0 (``make
tags128-handoff``), written into ``build/tags128/handoff`` from the routed
DEF and the final GDS of ``build/tags128``. At first the scan patterns of
2.0 did not exist, so the hand-off held the views alone, and the checks ran
as one job each beside the kit's decks of :doc:`kit_decks_2_0`. The last
check, against the whole 2.0 sign-off run with the patterns among the views,
ran at three jobs after the decks.

The layout changed twice while the views were made, and the views were
written and checked on two layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - bond pads
     - routed DEF (sha256)
     - final GDS
     - ``views/rev2_0/amasya_chip.lef``
   * - commit 50e60dd, north command pads in the west half
     - the flow's own, 70 x 73.06 um, openings 3.06 um further out
     - 780cc0499525
     - 91a3e2de5d96
     - 79ca7c71172f
   * - commit f4be5b8, the kit's bond pads again
     - the kit's 70 x 70 um, against the pad cells as on 1.0
     - 4d7fcf577fb5
     - 3de2834b110a
     - 5931535bb940

The committed views are those of f4be5b8. On both layouts the four
constraint files are the release's byte for byte (``amasya_chip_func.sdc``
f11f27609a89), and the timing models have the release's 70 pins and buses.
The abstract is the 2.0 die, 2,922.72 x 3,152.52 um, with 68 pins on the
bond pads' TopMetal2.

How the layouts came about
--------------------------

The first ``make tags128-final`` redid the flow from the floorplan, because
the synthesized netlist had been written again after the routed DEF. That
DEF came out byte for byte as before (42d02ac38a1f), and the GDS differed in
its dates alone. Commit 50e60dd then moved the north row of 2.0, and ``make
tags128-handoff`` rebuilt the layout on it before writing the views. Commit
f4be5b8 took the flow's own bond pad out again, and the layout was rebuilt
on it. Later ``make pinout-check-bad-2.0`` rebuilt that layout once more from
the floorplan, because the 2.0 settings file had been written again with its
committed content. The routed DEF came out byte for byte the same
(4d7fcf577fb5), and the checks below ran with ``-o`` on the routed DEF and
the final GDS, so that the GDS of f4be5b8 stayed as the decks read it.

Which sign-off report
---------------------

The whole sign-off run of 2.0 came last, in ``build/signoff/t128_pre`` on the
layout of f4be5b8 (:doc:`release_2_0`). Until then it had not been made. The probe run ``build/signoff/t128_probe`` had judged the layout
before 50e60dd (DEF 42d02ac38a1f), and against it the check of the 50e60dd
views failed on the changed layout, as it should::

    FAIL  routed DEF as sign-off judged it: build/tags128/route/amasya_routed.def differs from the build/tags128/route/amasya_routed.def of build/signoff/t128_probe/report.json
    FAIL  shift slow_1p08V_125C logical: setup 3.5471 ns against 3.9209 (-373.8 ps), hold 0.2831 ns against 0.1046 (+178.5 ps)

That gave 12 passed and 27 failed: the GDS, the DEF, all 24 timing items
(from -373.8 to +151.9 ps off) and the patterns. To read the views against
sign-off's slack on the layout that they come from, a slack run went on each
layout, in an output folder of its own::

    signoff run signoff/amasya_tags128.toml --only slack,rebuilt --out build/signoff/h6_views_2_0 -j 1
    signoff run signoff/amasya_tags128.toml --only slack,rebuilt --out build/signoff/h6_slack_f4be5b8 -j 1

Each took 358 s and passed ``rebuilt`` 8 of 8, so ``views/rev2_0`` equalled
the build, and ``slack`` 72 of 72. The check then ran as ``make
tags128-handoff-check`` runs it, with ``SIGNOFF_REPORT`` naming that run's
report and ``HANDOFF_CHECK_JOBS=1``.

Timing from the views
---------------------

On the layout of f4be5b8 all 24 cases came within 2.3 ps of sign-off, 15 of
them within 0.1 ps. The 1.3 to 2.3 ps are the hold slack of the logical
netlist, which leaves out the antenna diodes, as at 1.0. On the layout of
50e60dd all 24 came within 1.0 ps.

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
     - +1.4432
     - the same
     - +0.3448
     - +0.3448 (physical), +0.3425 (logical)
   * - func, mbist
     - typical
     - +2.9443
     - the same
     - +0.1687
     - +0.1687 (physical), +0.1670 (logical)
   * - func, mbist
     - fast
     - +3.6843
     - the same
     - +0.0829
     - +0.0829 (physical), +0.0816 (logical)
   * - capture
     - slow, typical, fast
     - +0.6770, +2.4963, +3.5136
     - the same
     - +0.3448, +0.1687, +0.0829
     - as func
   * - shift
     - slow, typical, fast
     - +4.3636, +6.5788, +7.6504
     - the same
     - +0.2340, +0.1719, +0.0940
     - the same

The worst setup of f4be5b8, +0.677 ns in capture at the slow corner, is
0.638 ns below that of 50e60dd (+1.315 ns). Why it fell is not looked into
here: this record only compares the views with sign-off.

Check results
-------------

.. list-table::
   :header-rows: 1

   * - views, report
     - passed
     - failed
   * - 50e60dd, probe run of the layout before it
     - 12 of 39
     - GDS, DEF, 24 timing items, patterns
   * - 50e60dd, its slack run
     - 37 of 39
     - GDS, patterns
   * - f4be5b8, its slack run
     - 37 of 39
     - GDS, patterns
   * - f4be5b8 with its patterns, the whole 2.0 sign-off run
     - 50 of 50
     -

Against a slack run the GDS item fails, since such a run reads no GDS
(``0 inputs ending in .gds``), and the patterns part failed while 2.0 had
none (``no test part in build/tags128/handoff``). Once the ATPG of 2.0 had
written ``build/atpg/rev2_0`` (:doc:`atpg_2_0`), ``make tags128-handoff``
copied its STIL files, fault lists and report beside the views, and the
check against ``build/signoff/t128_pre/report.json`` passed every item::

    pass  GDS as sign-off judged it: build/tags128/handoff/amasya_chip.gds equals the build/tags128/final/amasya_chip.gds of build/signoff/t128_pre/report.json
    pass  stuck_at STIL pattern count: 4536 patterns, the ATPG report gives 4536
    pass  transition STIL pattern count: 7866 patterns, the ATPG report gives 7866
    50 passed, 0 failed
    HANDOFF CHECK PASS

Its 24 timing cases gave the figures of the slack run of f4be5b8 above,
within 2.3 ps, and the SPEF files, written again in the meantime, differ
from the earlier ones in their date line.

Bad views
---------

``make tags128-handoff-check-bad`` (the inner call, with the same ``-o``)
saw every case fail on f4be5b8::

    FAIL  LEF ports: cmd_ready is input, the netlist has output
    FAIL  fast_1p32V_m40C model ports: spi_miso missing
    FAIL  GDS outline: (0.000, 0.000, 2922.720, 3152.520), the LEF has (0.000, 0.000, 2922.720, 3162.520)
    FAIL  GDS port labels: clk: 1 of 1 shapes without a label; clk: label at (1451.00, 105.00) outside its shapes
    FAIL  func slow_1p08V_125C logical: setup 1.2432 ns against 1.4432 (-200.0 ps), ...
    FAIL  stuck_at STIL signals against the pinout: missing ['spi_miso'], extra ['spi_miso_n'], direction []

The STIL case ran once the patterns were among the views. Before that the
target left it out with a line that said so, and that branch was taken out
with the guard that held the test part back.

The release's bad abstract named the 1.0 die and clk's 1.0 bond pad, so it
would not have fitted 2.0. It is now made from the abstract itself (10 um
taller, ``clk`` 100 um east), which gives 1.0 the same file but for one space.

The release's bad constraints, 0.2 ns more setup uncertainty on ``clk``, did
not fail on 2.0 (50e60dd)::

    pass  func slow_1p08V_125C logical: setup 1.9267 ns against 1.9267 (+0.0 ps), hold 0.4265 ns against 0.4265 (+0.0 ps)

The worst func setup path of 2.0 at the slow corner runs from a response
register to its output against ``rsp_clk`` (``rsp_data[3]``, +1.93 ns, on
50e60dd; ``rsp_data[2]``, +1.44 ns, on f4be5b8), and the worst ``clk`` path,
a read of ``u_table3``, has 0.28 and 0.53 ns more, so 0.2 ns more on ``clk``
moves no worst slack. The bad case of 2.0 adds the 0.2 ns on ``rsp_clk``
instead and fails by 200.0 ps on both layouts. This shows a limit of the
timing item, which stays: it compares the worst slack of each mode and
corner, so a changed constraint that moves no worst path is not seen.

Pinout and spare-cell map
-------------------------

``make pinout-2.0`` wrote ``doc/pinout_2_0.rst`` from the routed DEF and the
2.0 chain list. On 50e60dd its coordinates were those of the kit's 70 x 70 um
part of each bond pad, 101.94 um from the die's edge. On f4be5b8 they are the
bond pads' centres, 105 um from the edge, as on 1.0. ``make
pinout-check-2.0`` first passed 16 of 18 checks::

    FAIL  north side in the ring plan's order: position 7 along the side: pinout cmd_data[26], floorplan VDD 1
    FAIL  north side at the ring plan's positions: cmd_data[25]: lower edge 803.0 um, plan 806 um; VDD 1: lower edge 1477.0 um, plan 910 um; ...

The ring plan of 2.0 in the floorplan document still gave the north row of
the layout before 50e60dd. With the plan of commit 2950e4b, which gives the
moved row, the pinouts of both layouts pass 18 of 18.
``make pinout-check-bad-2.0`` saw a copy with ``cmd_clk`` 5 um north,
``rsp_valid`` and ``rsp_clk`` swapped and ``spi_miso`` made an input fail on
those three, and the release's pinout fail on the positions of all four
sides while its order passes.

``make spare-cells-2.0`` wrote ``doc/spare_cells_2_0.rst`` and its picture.
On f4be5b8 the core holds 86 sets of 8 cells, 688 cells, 1.60% of the 42,946
logic instances, with the farthest core point 243.7 um from a set, at
(1,085.2, 1,096.8) um. On 50e60dd it had 88 sets and 243.0 um. The release's
pinout and spare-cell page, written again with the changed scripts, came out
byte for byte as committed.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - abstract, netlists, extraction and three SPEF files (one session)
     - 20 s: abstract 2.7 s, netlists 1.2 s, extraction 9.6 s, each SPEF
       1.3 to 1.5 s (50e60dd)
   * - timing model, each corner
     - 14 to 15 s
   * - SDC, each mode
     - 2 to 3 s
   * - ``make tags128-handoff`` and ``handoff-views`` on a built layout
     - 84 s (f4be5b8)
   * - handoff check, 24 timing sessions at one job
     - 295 s (50e60dd), 359 s (f4be5b8, with two views written again)
   * - ``make tags128-handoff-check-bad``
     - 26 to 28 s

Not checked
-----------

The whole 2.0 run wrote its report into ``build/signoff/t128_pre``, not
into ``build/signoff/amasya_tags128``, which ``make tags128-handoff-check``
reads by default, so the check named that report. The checks ran through the
inner make call of 2.0 with ``-o`` on the routed DEF and the final GDS, not
through the ``tags128-`` targets themselves, to keep the GDS that the decks
and the sign-off run read. As at 1.0 the models' delays are compared with
nothing, and the SPEF files are checked only through the slack that they
give.
