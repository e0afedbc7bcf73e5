Bond pads set out from their pad cells on revision 2.1
=======================================================

Releases 1.0 to 2.0 place the kit's bond pad (``bondpad_70x70``) against
each pad cell. Its opening then lies 8.14 um from the pad cell's Activ, and
the kit's deck reports the recommended rule ``Pad.d1R`` (11.2 um from a pad
opening to Activ): 99 markers on 2.0 (:doc:`kit_decks_2_0`). The first try
on 2.0, a bond pad cell of our own with longer metal, lost the kit's cell as
a black box in sign-off's DRC (:doc:`layout_2_0_first`). This second try is
for revision 2.1 only. The kit's bond pad stays an instance of its own
cell, unchanged, and sits 3.06 um further out towards the die's edge. The
join across the gap is drawn in the top.

What changed
------------

The layout settings of 2.1 set ``bond_pad_gap_um`` to 3.06; without it the
gap is 0 and the floorplan runs as before. ``place_bondpad`` connects a bond
pad and makes its net's terminal only where the bond pad overlaps its pad
cell's pin, so with a gap the floorplan does both itself: it connects the
bond pad to the net of the pad cell's pin that meets the gap, makes the
TopMetal2 terminal over the bond pad as ``place_bondpad`` does, and adds to
that terminal's pin a 70 x 3.06 um box on each metal of the bond pad's pin
(Metal2 to TopMetal2). The pin shapes reach the GDS through the normal
merge, on the drawing layers. A gap that the placed bond pads do not show
stops the floorplan; with 80 um, more than the bond pad is long, it stopped
with ``the bond pad of pad_clk is not 80 um out from its pad cell``.

The join took three builds:

.. list-table::
   :header-rows: 1

   * - join
     - result
   * - special wire of the pad's net, Metal2 to TopMetal2
     - the router's own check at the end of routing: ``route: 84 violations
       in the router's check``, each a ``Max Width`` on Metal2 over the
       bond pad, the join and the pad cell's pin, for example
       ``(66.9400, 339.0000) - (143.0000, 409.0000) on Layer Metal2``
   * - special wire, Metal3 to TopMetal2
     - extraction stops the route stage: ``Net clk has metal that reaches
       no pin`` on all 64 signal pad nets, then ``64 faults of the layout;
       no parasitics are kept``
   * - pin shapes of the terminal, Metal2 to TopMetal2 (kept)
     - extraction passes; the router's own check still reports the same 84
       ``Max Width`` markers on Metal2 (12 on supply pads)

The technology LEF gives Metal2 a 30 um maximum width. The router's check
merges the join with the 70 um pins on both sides, which are as wide in the
2.0 arrangement, where it does not see them. Sign-off's routing check and
the kit's deck find nothing there (below).

Runs
----

The whole 2.1 flow ran into a build folder of its own, from synthesis to
the final GDS, 4 threads::

    make rev2_1-final REV2_1_BUILD=build/pad_trial THREADS=4

It read 2.1's RTL from ``build/rev2_1/rtl`` and wrote only under
``build/pad_trial`` (checked with ``make -n``). The routed DEF is sha256
bf85cabfba73 and the final GDS a9f01aa53e88. Then sign-off's DRC and,
because the join changes the pad nets, its routing and LVS checks::

    signoff run signoff/amasya_2_1.toml --only drc -D layout=build/pad_trial/route/amasya_routed.def \
        -D final_gds=build/pad_trial/final/amasya_chip.gds --out build/pad_trial/signoff_drc -j 4
    signoff run signoff/amasya_2_1.toml --only routing ... --out build/pad_trial/signoff_routing -j 4
    signoff run signoff/amasya_2_1.toml --only lvs ... --out build/pad_trial/signoff_lvs -j 4

The 2.0 arrangement was measured on the 2.1 layout of the working build of
2.1 before this change (routed DEF sha256 85b55b1ccd71, final GDS
dcbc8216fb14), copied into a folder of its own.

The kit's deck ran for information on the pad ring of both final GDS files.
A scratch script in the build folder, not part of the project, made a copy
of each that keeps the top's instances that reach within 340 um of the
die's edge, whole, and the top's own shapes cut at 340 um (the pad ring is
321 um deep). The kit's DRC script then ran on each copy with the options
of ``final-drc`` and ``--no_density``, as two processes each, both at once::

    run_drc.py --path=ring.gds --topcell=amasya_chip --run_dir=ring_drc --mp=2 --density_thr=1 --no_density

Each took about 920 s (919 and 924 s), most of it the extra rules of
``sg13g2_maximal``, where ``Pad.d1R`` lies. ``scripts/rdb_counts.py`` and
``scripts/rdb_where.py`` counted and placed the markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 arrangement
     - bond pads 3.06 um out
   * - nearest bond pad to the die's edge
     - 70.00 um
     - 66.94 um
   * - nearest opening to the seal ring's Activ (``Pad.d`` 7.5 um,
       ``Pad.dR`` 25 um)
     - 35.73 um
     - 32.67 um
   * - nearest opening to the pad cells' Activ (``Pad.d1R`` 11.2 um)
     - 8.14 um
     - 11.20 um
   * - kit's deck, pad ring: ``Pad.d1R``
     - 99 (98 in the top on the east, north and south, 1 in the bond pad
       cell)
     - 0
   * - kit's deck, pad ring: ``Pad.d``, ``Pad.dR``, ``Seal.a`` to
       ``Seal.f``
     - 0
     - 0
   * - kit's deck, pad ring: ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 988, 145.0 to 145.7 um from the die's edge
     - 988, 143.5 to 144.2 um
   * - kit's deck, pad ring: ``Pad.kR`` (the bond pad cell's own TopVia2)
     - 576
     - 576
   * - sign-off ``drc``
     - pass on 2.0 (release 2.0 run; not run on this baseline)
     - pass, 3 of 3 items, 0 markers counted
   * - sign-off ``routing``: rules, opens, shorts
     - pass on 2.0 (release 2.0 run)
     - 0 violations, 0 of 42,812 signal nets open, 0 shorts
   * - sign-off ``routing``: ``top_layer``
     - 64 nets, on the terminals over the bond pads (``clk`` at 1451,
       105 um on 2.0)
     - 64 nets, now at the join (``clk on TopMetal2 at 1451.000 138.470
       um``)
   * - sign-off ``lvs``
     - pass on 2.0 (release 2.0 run)
     - pass, 27 of 27 items, 0 opens, 0 shorts, 0 port faults, 178,659
       instances, 43,504 nets and 68 ports compared
   * - router's own check after routing
     - 0
     - 84, ``Max Width`` on Metal2 at the joins

Sign-off's DRC ran 863 KLayout rules and density in 2,072 s::

    PASS  drc          3 of 3 items passed, 2072 s
            note: not counted: 988 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The kit's bond pad is still taken for the kit's black box, and the 988
``Pad.fR`` markers at the exits are the same in number as the kit's deck
finds with the bond pads against their pad cells. They lie 1.5 um further
out, inside the pad cells, where the joins leave them untouched. Sign-off's
DRC does not check inside the kit's pad cells, whose Activ ``Pad.d1R``
measures, so it cannot see that rule either way; the figure comes from the
kit's deck alone.

The ``top_layer`` item is open on 2.0 for the same 64 ports (the
``tool:`` row of ``amasya_tags128``). The join adds no wire: the pad nets
still carry only pin shapes above Metal5, now also across the gap.

The other markers of the ring runs come from the cut, not from the pads:
the fill rules, ``Seal.l`` (13,230), ``TM1.a`` and ``TM1.b`` all lie 339 to
351 um from the die's edge, and ``metal1_pin_Offgrid`` (12) lies in the
clamp cells of the kit's 30 mA output pad in both runs.

Decision
--------

Revision 2.1 keeps the bond pads 3.06 um out with the joins. Sign-off's DRC
and LVS pass with them, its routing check finds nothing new, and the kit's
``Pad.d1R`` drops from 99 markers to none, with the openings 32.67 um from
the seal ring (``Pad.dR`` asks 25 um).

With the setting at its default, the 2.0 floorplan came out byte for byte
the same as the 2.0 build's, DEF and database (DEF sha256 6037ec34b711):
``make floorplan`` with 2.0's settings into ``build/pad_check_2_0``, on a
copy of the 2.0 build's synthesized netlist (``-o`` kept make from
synthesizing again). Only the floorplan was compared; the later stages read
nothing new.

The project's floorplan check (``make rev2_1-check_floorplan`` in the same
build folder) passed on the trial: ``92 passed, 0 failed``. It ran on a
floorplan and placement that make built again after a comment-only edit of
the floorplan script; the routed layout above is the one before that edit.

What was not checked
--------------------

- The kit's deck ran on the pad ring only, not on the whole chip.
- The openings keep exactly the 11.2 um that ``Pad.d1R`` asks, with no
  margin: a pad cell with Activ nearer its edge would bring the markers
  back.
- The router's own check now reports 84 markers where it reported none,
  all ``Max Width`` on Metal2 at the joins. Sign-off's routing check and
  the kit's deck do not, so the router's count no longer reads as zero on
  2.1.
- The bond pads and their terminals move 3.06 um towards the die's edge
  (``clk`` from 1451.00, 105.00 um to 1451.00, 101.94 um), so a bond
  diagram made from 2.0's pad centres lands 3.06 um inward of the new
  centres. The pinout of 2.1 must give the new ones; it was not written
  here.
- The hand-off abstract of 2.1 will carry the join boxes in its pins. It
  was not built.
- Of sign-off, only ``drc``, ``routing`` and ``lvs`` ran on this layout.
