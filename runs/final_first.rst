Final GDS of the routed layout
==============================

``make route THREADS=8`` and then ``make final THREADS=8`` from a clean
build folder, on the files of commit 8939dba (RTL of commit dae49a1,
``TAGS`` = 64): synthesis, floorplan, power grid with the supply pad links cut
into strips, placement, clock trees, routing, then the stream, the seal ring
and the fill of the final GDS. The layout stages' logs are
``build/route/route.log`` and the logs beside it; the finish stage's are in
``build/gds`` and ``build/final``.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 23,571 cells, 5,299 of them registers; the estimate misses 10 ns by
       0.04 ns
   * - floorplan
     - core 1,861.92 x 2,268.00 um, notch from (1,303.68, 1,587.60) um
   * - power grid
     - every shape of VDD and VSS connected; no row without a rail
   * - placement
     - utilization over the L 51.9%; overflow 0.0993; slack +0.37 ns with
       ideal clocks, TNS 0
   * - clock tree
     - clk latency 2.543 to 2.657 ns at the slow corner; scan_en tree of 991
       buffers, at most 8 loads a net; 54 spare sets of 10 cells
   * - routing
     - 0 violations in the router's check, 0 antenna violations; 3,175 decap
       cells, 5.0% of the cell area in every region
   * - extracted, slow corner
     - setup +1.952 ns (func), +3.850 ns (shift), +1.049 ns (capture)
   * - extracted, fast corner
     - hold +0.144 ns (func), +0.078 ns (shift), +0.144 ns (capture)
   * - spare map
     - 540 cells of 31,807 logic instances (1.70%); farthest core point
       243.4 um from a set

The router's check had found 82 violations on the supply wires in a first
run of this change (81 off-grid strip edges and one strip 1.51 um from a VSS
strap on TopMetal1); widths on a 0.01 um grid and the own net's straps taken
as obstacles cleared them.

Final GDS
---------

The merge placed 274,491 vias of 65 kinds, equal to the via references in the
DEF, and wrote 137,932 cell instances of 77 masters in 5 s. Fill took 90 s in
8 processes. Its estimate of the densities:

::

    layer      fill shapes  global window min window max       limits
    Activ            74254   38.6%      33.0%      49.5%   35%.. 55%
    GatPoly          74254   18.1%      12.6%      28.7%   15%..100%
    Metal1           73446   43.8%      31.6%      60.8%   35%.. 60%
    Metal2          161364   43.8%      29.5%      61.5%   35%.. 60%
    Metal3          150196   49.5%      34.4%      56.0%   35%.. 60%
    Metal4          164496   51.0%      37.2%      56.5%   35%.. 60%
    Metal5          250224   51.4%      39.5%      56.9%   35%.. 60%
    TopMetal1        25265   56.5%      49.9%      61.9%   25%.. 70%
    TopMetal2        25450   50.6%      41.1%      54.2%   25%.. 70%

The limits column is the global one; the kit's window limits are wider (25 to
65% for Activ, 25 to 75% for the metals). Sign-off's decks judged this GDS in
:doc:`signoff_full`.

The kit's LVS
-------------

``make final-lvs`` (the kit's LVS in deep mode, for information) first
stopped in 3 s while reading the CDL: an unquoted hyphen in an included
path, then 42 subcircuits that the memories' CDL files define alike, then
the pads' CDL resistors. With those fixed in the CDL writer it ran 78 minutes
and did not match::

    | Status           | FAIL                                                         |
    | Outcome          | Comparison mode: FAIL (netlists do not match).               |

Of 109 circuit pairs, 79 match. The 23 pad and pad-ring cells
(``sg13g2_IOPadIn``, ``sg13g2_Corner``, the fillers, clamps and so on) find no
counterpart in the pads' SPICE netlist, three memory subcells
(``RSC_IHPSG13_CDLYX1_DUMMY``, ``RSC_IHPSG13_DFPQD_MSAFFX2P``,
``RSC_IHPSG13_WLDRVX8``) do not match, and the memories and the top are
skipped in consequence. The script had exited 0 on that result, so the
target now passes only on a PASS with no error line. The cause in the pad
netlist was not looked into further.

The picture, ``build/final/amasya_chip.png``, is committed as
``doc/images/layout.png``.

The kit's DRC
-------------

``make final-drc`` (the kit's full deck with its extra rules, for
information, 8 processes of one thread each) ran 112 minutes and exited 1
with 6,821 markers::

    M2.c1                           4
    Pad.d1R                       136
    Pad.fR_M2                     535
    Pad.fR_M3                      84
    Pad.fR_M4                      84
    Pad.fR_M5                      84
    Pad.fR_TM1                     84
    Pad.fR_TM2                    114
    Pad.kR                        576
    metal1_pin_Offgrid           5120

None is a main rule on shapes that the flow draws. ``M2.c1`` lies in the
dual-port memory's row decoder cell and the off-grid Metal1 pins in the table
memory, both from the kit's own layouts. ``Pad.kR`` (no TopVia2 under a pad)
lies in the kit's bond pad cell. The rest are recommended rules at the bond
pads: a 7 um exit length for the metal that joins pad and bond pad
(``Pad.fR``), and 11.2 um from a pad to Activ (``Pad.d1R``), which the Activ
fill comes closer than. The sign-off deck, which has no recommended rules,
found nothing.
