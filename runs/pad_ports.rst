Pad nets above Metal5
=====================

Sign-off's routing item ``top_layer`` fails on the 64 signal pad nets, each
at the centre of its bond pad::

    fail top_layer: 64 nets above Metal5: clk on TopMetal2 at 1301.000 105.000 um,
    cmd_clk on TopMetal2 at 105.000 1455.000 um, ... and 59 more

The section below shows how a bond pad is joined to its pad. The routing
group (``signoff run signoff/amasya.toml --only routing``, 4 threads) ran on
the routed DEF and on a copy of it with one change.

How the bond pads are joined
----------------------------

The floorplan stage places each bond pad with ``place_bondpad``, 70 um
outside its pad cell. The bond pad's pin (``bondpad_70x70``, 70 x 70 um on
Metal2 to TopMetal2) abuts the pad cell's own ``pad`` pin (5 to 75 um along
the pad's edge, 3 um deep, on the same six layers), so the two are joined by
abutment on every layer from Metal2 up. The router draws nothing on these
nets: the routed DEF has no wire on any of them, and sign-off counts 0 um of
signal wire on TopMetal1 and TopMetal2. What the item sees is each net's
port, which ``place_bondpad`` puts over the bond pad on TopMetal2, the
layer that the bond wire lands on through the passivation opening.

The probe
---------

In a copy of the routed DEF every port over a bond pad was moved from
TopMetal2 to Metal5, with the same box. The bond pad's GDS has Metal5
under the whole pad, so the port still lies on metal of its net.

.. list-table::
   :header-rows: 1

   * - layout
     - routing items passed
     - top_layer
   * - routed DEF, ports on TopMetal2
     - 5 of 6
     - fail, 64 nets
   * - copy with the ports on Metal5
     - 6 of 6
     - pass

So the pad cells' and bond pads' own TopMetal2 pins do not count, only the
ports do.

Finding
-------

The join needs no TopMetal2 wire and has none. The one TopMetal2 shape that
the item holds against the nets is their port, which marks where the bond
wire lands. Moving the port to Metal5 passes the item without changing a
single shape, but it then names a buried layer as the chip's connection to
the package, and it was made only to satisfy the check. That is a weaker
description of the design, so the flow keeps the ports on TopMetal2 and the
copy was not kept. The statement of work gives TopMetal1 and
TopMetal2 to the grid and the pad connections, so the item is left open for
the sign-off list rather than worked around in the layout.

Not checked: LVS with the ports on Metal5, because the flow had no GDS
stage then. Sign-off's LVS has since passed on the final GDS with the ports
on TopMetal2 (:doc:`signoff_full`).
