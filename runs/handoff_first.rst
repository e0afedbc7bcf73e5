First hand-off views
====================

``make final THREADS=8`` in an empty build folder at commit 6c2b8c4 (5 min 3 s
from synthesis to the final GDS), then ``make handoff``, ``make
handoff-check`` and ``make handoff-check-bad`` with three threads, against
the ``report.json`` of the whole sign-off run of :doc:`signoff_full`. The
routed DEF of this build equals that run's byte for byte (the check compares
their checksums); the final GDS does not, because the fill has changed since.

Timing from the views
---------------------

Each case is a fresh OpenROAD session with the corner's Liberty, a netlist,
the corner's SPEF and the mode's SDC. All 24 came within 1.0 ps of sign-off,
and 22 of them within 0.1 ps.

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
     - +1.8280
     - +1.8280
     - +0.3495
     - +0.3495
   * - func, mbist
     - typical
     - +3.2546
     - +3.2546
     - +0.2127 (func), +0.2128 (mbist)
     - the same
   * - func, mbist
     - fast
     - +3.7781
     - +3.7781 (physical), +3.7791 (logical)
     - +0.1364
     - +0.1364
   * - capture
     - slow, typical, fast
     - +0.8563, +2.7060, +3.7198
     - the same
     - +0.3495, +0.2128, +0.1364
     - the same
   * - shift
     - slow, typical, fast
     - +4.0513, +6.3920, +7.5467
     - the same
     - +0.2514, +0.1640, +0.0882
     - the same

The 1.0 ps at the fast corner comes from the logical netlist, which leaves out
the nine antenna diodes and with them their pin capacitance.

What went wrong on the way
--------------------------

The router's SPEF (``build/route/amasya_routed.spef``), its capacitance
scaled by 1.12, gave 1.741 ns of func setup slack at the slow corner, 87 ps
below sign-off. OpenROAD's extraction of the routed DEF with the same kit rules
gives sign-off's 1.828 ns, so the hand-off SPEF comes from OpenROAD.

The first build scaled each corner from the one before with ``adjust_rc``
(1.12, then 1/1.12, then 0.88). ``adjust_rc`` scales the extracted values
afresh each time, so the typical SPEF had 0.89 times the capacitance, and its
model read func setup as 3.308 ns against sign-off's 3.255 ns. Each corner now
gives its own factor.

Two builds of the same models differed: ``scan_en``'s setup arcs to
``cmd_clk`` and ``spi_sclk`` came out in the other order, and sign-off's
``rebuilt`` check failed the three models::

    fail views/amasya_chip_slow_1p08V_125C.lib: 6 entries differ from build/handoff/amasya_chip_slow_1p08V_125C.lib:
      amasya_chip/scan_en/timing/related_pin (spi_sclk against cmd_clk), ...

With each pin's timing groups sorted, three further builds gave the same
files, and ``signoff run signoff/amasya.toml --only rebuilt`` passed 8 of 8.

The models first gave ``rsp_clk`` arcs related to ``rsp_clk`` itself, and
OpenROAD dropped them on reading (``STA-1212 timing group from output
port``). With the generated clock removed before writing, the same delays
relate to ``clk`` and read without warning.

In the check's sessions, ``get_property`` on the startpoint of a path from
``find_timing_paths`` crashed OpenROAD (signal 11 in
``sta::PathExpanded::expand``) in all 24 cases. The check takes the slack from
``worst_slack`` and writes the paths with ``report_checks`` instead.

Check results
-------------

``make handoff-check``: 37 of 38 items passed. The failing item is the GDS,
which is not the file that the report's run judged::

    FAIL  GDS as sign-off judged it: build/handoff/amasya_chip.gds differs from the build/final/amasya_chip.gds of .../report.json

The GDS of that run itself passes the same item. ``make handoff-check-bad``
saw every corrupted copy fail::

    FAIL  LEF ports: cmd_ready is input, the netlist has output
    FAIL  fast_1p32V_m40C model ports: spi_miso missing
    FAIL  GDS outline: (0.000, 0.000, 2622.240, 3031.560), the LEF has (0.000, 0.000, 2622.240, 3041.560)
    FAIL  GDS port labels: clk: 1 of 1 shapes without a label; clk: label at (1301.00, 105.00) outside its shapes
    FAIL  func slow_1p08V_125C logical: setup 1.6563 ns against 1.8280 (-171.7 ps), ...

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - GDS copy
     - under 1 s
   * - abstract, netlists, extraction and three SPEF files (one session)
     - 16 s: abstract 2.0 s, netlists 1.1 s, extraction 7.4 s, each SPEF
       1.0 to 1.3 s
   * - timing model, each corner
     - 11 to 13 s
   * - SDC, each mode
     - 2 s
   * - ``make handoff`` from an empty folder
     - 60 s
   * - ``make handoff-check`` (24 timing sessions, three at a time)
     - 90 s
   * - ``make handoff-check-bad``
     - 13 s

Not checked
-----------

The models' delays and constraints are not compared with anything: the check
reads their ports, and OpenROAD reads them without warning. The SPEF files are
checked only through the slack that they give. The physical netlist links
with over a thousand warnings, because the Liberty of the fill cells and the
antenna diode has no supply pins, and with the logical netlist the SPEF's 33
references to the nine antenna diodes are left unread. Each session finds 733
drivers without parasitics (737 with the physical netlist), among them the
input ports, which reach their pads by abutment, and the unused read data of
the two-port memories; sign-off reads the same extraction.
