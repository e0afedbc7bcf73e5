Hand-off views
==============

The chip goes to package and board integration as its final GDS with a set
of views written from the same routed layout: an abstract, timing models,
logical and physical netlists, parasitics, the constraints of each mode, and
the scan test patterns with their fault lists.
``make handoff`` writes them into ``build/handoff/`` in about a minute on
three threads, with ``manifest.tsv`` beside them. The manifest gives each
file's size and SHA-256 checksum, the step and command that wrote it, the
step's time and the commit it was built from (marked ``+changes`` when the
checkout had uncommitted changes). We commit the small text views under
``views/`` as well, so that sign-off's ``rebuilt`` check can hold them equal
to a fresh build. After a change that moves them, ``make handoff-views`` copies the
new ones into ``views/`` for the commit.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - written by
     - committed
   * - GDS with pad ring, seal ring and fill
     - ``amasya_chip.gds``
     - a copy of ``build/final/amasya_chip.gds``
     - no
   * - abstract
     - ``amasya_chip.lef``
     - ``flow/handoff_views.tcl``
     - ``views/amasya_chip.lef``
   * - logical netlist
     - ``amasya_chip.v``
     - ``flow/handoff_views.tcl``
     - no
   * - physical netlist
     - ``amasya_chip.pg.v``
     - ``flow/handoff_views.tcl``
     - no
   * - parasitics of each corner
     - ``amasya_chip_CORNER.spef``
     - ``flow/handoff_views.tcl``
     - no
   * - timing model of each corner, functional mode
     - ``amasya_chip_CORNER.lib``
     - ``flow/handoff_model.tcl``
     - ``views/``
   * - constraints of each mode
     - ``amasya_chip_MODE.sdc``
     - ``flow/handoff_sdc.tcl``
     - ``views/``
   * - scan test patterns, stuck-at and transition (STIL)
     - ``amasya_chip_stuck_at.stil``, ``amasya_chip_transition.stil``
     - the ATPG (``atpg/``) and ``scripts/stil.py`` from the routed netlist
     - no
   * - fault lists with their classes, and the ATPG's report
     - ``amasya_chip_faults_stuck_at.txt``, ``amasya_chip_faults_transition.txt``,
       ``amasya_chip_atpg_report.txt``
     - the ATPG
     - no

The corners are sign-off's (``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``), and the modes are ``func``, ``capture``, ``shift`` and
``mbist``. Each committed view names its generator on its first line.

How each view is made
---------------------

Every view but the GDS is written by OpenROAD from the routed DEF,
``build/route/amasya_routed.def``, which is also the layout that sign-off
reads.

The abstract is the die, 2,622.24 x 3,031.56 um, with 68 pins on the bond
pads' TopMetal2: the 64 signal ports, and IOVDD, IOVSS, VDD and VSS with
several pads each. We block Metal1 to TopMetal2 over the whole die, because
the seal ring, which the DEF does not hold, runs in every metal between the
die's edge and the bond pads. On TopMetal2 the pins are left open.

The logical netlist has the cells that carry logic, the signal pads among
them. It leaves out fill, decap, the antenna diodes, the pad fillers and
corners, the supply pads and the bond pads, so a signal port connects straight
to its pad cell. The physical netlist has every instance, with its supply pins
connected.

The parasitics come from one extraction with the kit's rules
(``rcx_patterns.rules`` of the platform). Ground and coupling capacitance are
scaled by 1.12 at the slow corner and by 0.88 at the fast one, the spread
that sign-off times at, and resistance stays nominal. We do not hand off the
router's own SPEF in ``build/route/``, because with it func setup at the slow
corner reads 1.741 ns, where OpenROAD's extraction and sign-off read
1.828 ns.

The timing models describe the chip in functional mode, with propagated
clocks and the parasitics of their corner. We write each corner in a session
of its own, because with several corners loaded the fast model takes the slow
corner's delays and hides hold misses. The functional constraints set no
driving cell, and the script stops if one is added, since the model would
count it into every arc from an input. Note these points about the models:

- The forwarded clock ``rsp_clk`` is a generated clock on its own output
  port. Left in, it would give that port arcs from itself, which Liberty
  readers drop, so the script removes it before writing and the port's arcs
  run from ``clk``.
- The writer orders a pin's timing groups differently from run to run, so the
  script sorts them by their text to keep the committed file stable.
- A model holds no timing exceptions as such. The one-period bounds on
  ``rst_n``, ``scan_en`` and ``mbist_en`` appear as setup arcs, and a pin
  whose hold check is a false path has no hold arc.

The scan test patterns follow the test program of the scan document
(section Test program). Each STIL file holds one pattern set with its
signals, the tester cycles, the load, capture and reset procedures and every
pattern, and it names the digest of the netlist that it was generated from.
A fault list gives every collapsed fault with its class, the pattern that
detects it and the faults equivalent to it.

The constraints of each mode are the mode's SDC as OpenROAD reads it, with
``set_propagated_clock`` on every clock, as written by ``write_sdc``.
``write_sdc`` names the library of the session's corner in the
``set_disable_timing`` lines of the scan flops. The script puts a wildcard in
its place, as the source constraints have, so that one file serves every
corner.

Revision 1.1
------------

The views of revision 1.1 come from the same rules, with the 1.1 layout in
place of the release's. ``make eco-handoff`` writes them into
``build/eco/handoff/`` from ``build/eco/route/amasya_eco.def`` and
``build/eco/final/amasya_chip.gds``, with a manifest of their own.
``make eco-handoff-check`` reads them back against
``build/signoff/amasya_1_1/report.json``, the report of the 1.1 sign-off run,
and ``make eco-handoff-check-bad`` runs the bad views of the release's check
on them. ``make eco-handoff-views`` copies the small text views into
``views/rev1_1/``, for the ``rebuilt`` check of the 1.1 sign-off
configuration. From the first 1.1 layout the abstract and the four constraint
files come out equal to the release's, and the timing models move by at most
4.3 ps (slow corner), since the rewired nets change a few delays.

Revision 2.0
------------

Revision 2.0 is a layout of its own, and ``make tags128-handoff`` writes its
views with the same rules into ``build/tags128/handoff/``, from
``build/tags128/route/amasya_routed.def`` and
``build/tags128/final/amasya_chip.gds``, and its scan patterns from
``build/atpg/rev2_0``. ``make tags128-handoff-views`` copies the small text
views into ``views/rev2_0/``, which the ``rebuilt`` entries of the 2.0
sign-off configuration hold equal to a fresh build. The abstract is the 2.0
die, 2,922.72 x 3,152.52 um, with its pins on the bond pads' TopMetal2 as for
1.0. The four constraint files come out byte for byte as the release's,
because the modes, ports and clocks have not changed. The check reads the
pad names of the STIL files from the pinout of 2.0 (``doc/pinout_2_0.rst``).

``make tags128-handoff-check`` compares the views with
``build/signoff/amasya_tags128/report.json``, the report of the whole 2.0
sign-off run. ``HANDOFF_CHECK_PARTS`` names the parts to run (``ports``,
``gds``, ``timing`` and ``patterns``, all by default), and each part left
out is printed as a note. ``make tags128-handoff-check-bad`` runs the bad
views of the release on the 2.0 views. The abstract case moves ``clk`` 100
um east, read from the abstract itself, so it holds for any die. The
constraints case adds its 0.2 ns of setup uncertainty to ``rsp_clk`` on 2.0.
The worst func setup path of 2.0 at the slow corner ends at a response
output, with about 0.5 ns less slack than the worst ``clk`` path, so 0.2 ns
more on ``clk`` leaves every worst slack as it is and the check passes. That
is a limit of the timing item, which compares worst slack alone: a changed
constraint that moves no worst path of any mode and corner goes unseen.

Checks
------

``make handoff-check`` reads the views back with ``scripts/handoff_check.py``,
and ``make signoff`` runs it on the report of its own sign-off run. Another
report is given as ``SIGNOFF_REPORT=PATH/report.json``.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - netlist ports
     - both netlists have exactly the ports of ``build/route/amasya_routed.v``
       with their directions, and the physical one adds the four supplies
   * - LEF and model ports
     - the abstract and each model have exactly the same signal ports with
       their directions, and the four supplies (LEF ``USE POWER`` or
       ``GROUND``); supply directions are not compared
   * - read by OpenROAD
     - OpenROAD reads the abstract and the models with no warning, and finds
       the same size and the same number of pins
   * - GDS
     - the GDS is the file that the report's sign-off run judged (by
       checksum), its one top cell is the abstract's macro, its box is the
       abstract's outline, and every pin shape of the abstract holds a label
       of its pin on the layer's label datatype (``134/25`` for TopMetal2),
       with no label elsewhere
   * - timing
     - the routed DEF is the one that the report judged, and in every mode at
       every corner, with both netlists, a fresh OpenROAD session that reads
       only the kit's Liberty of the corner, a netlist, the corner's SPEF and
       the mode's SDC gives the report's worst setup and hold slack within
       10 ps
   * - scan patterns
     - each STIL file parses, its signals are the pinout's pads with their
       directions, it names the routed netlist's digest, its pattern count is
       the ATPG report's, and its digest is the manifest's; each fault list
       has the report's count of every class

``make handoff-check-bad`` corrupts a copy of a view for each part and must
see the check fail: ``cmd_ready`` as an input in the abstract, ``spi_miso``
taken out of the fast model, an abstract 10 um taller with ``clk`` on the
next bond pad, 0.2 ns more setup uncertainty on ``clk`` in the func SDC,
and ``spi_miso`` renamed throughout the stuck-at STIL file.

Results
-------

The first run is :doc:`../runs/handoff_first`. In the release 1.0 run
(:doc:`../runs/release_1_0`), ``make signoff`` built the views from a clean
checkout, sign-off found the committed LEF, Liberty and SDC equal to them,
and ``make handoff-check`` passed 38 of 38 items against that run's report:
the GDS is the one that sign-off judged, and every mode, corner and netlist
gave sign-off's worst setup and hold slack within 1.0 ps.
