include = ["signoff/amasya.limits.toml", "signoff/amasya_modes.toml", "signoff/amasya_base.toml", "signoff/amasya_views64.toml"]
design = "eco/design.json"

# The layout that the layout checks read: the routed 1.1 DEF that the ECO
# made from the routed 1.0 DEF, and its final GDS
[files]
synth = "build/eco/synth/amasya_chip.v"
def = "build/eco/route/amasya_eco.def"
gds = "build/eco/final/amasya_chip.gds"

# A metal-only change: every cell, the clock tree, the ports and pins, the
# outline, the base layers with their fill, and Metal5 up to TopMetal2 stay as
# the routed 1.0 layout has them
[frozen]
start = "build/route/amasya_routed.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 1.1 rewires spare cells of the taped-out 1.0 layout in Metal1 to Metal4 alone, so that only those masks change"

# Power on the sustained workload, whose run is the same as release 1.0's
[power]
workload = "test=workload,seed=1,revision=1.1"
# The measured stretch of 600 eight-table commands in that run, from the first
# to the last retire that the bench times (SPI loading and read-back lie outside),
# as its note line gives it.
from_ns = 278205
to_ns = 290185
# Supply enters at the six core VDD and six core VSS pads. Each pad's link to
# the core ring is cut into strips of at most 24 um (the kit's limit for
# metal without slits); each point lies on the TopMetal2 of the strip next to
# the pad's centre line.
sources.VDD = [
    ["TopMetal2", 300.0, 1566.96], ["TopMetal2", 863.0, 2731.0], ["TopMetal2", 377.0, 300.0],
    ["TopMetal2", 989.0, 300.0], ["TopMetal2", 1505.0, 300.0], ["TopMetal2", 1923.0, 300.0],
]
sources.VSS = [
    ["TopMetal2", 310.0, 1667.21], ["TopMetal2", 965.75, 2722.0], ["TopMetal2", 488.33, 309.0],
    ["TopMetal2", 1084.74, 309.0], ["TopMetal2", 1619.5, 309.0], ["TopMetal2", 2018.83, 309.0],
]

# Hand-off views of 1.1 in the repository, as make eco-handoff writes them
[[rebuilt]]
committed = "views/rev1_1/*.lef"
built = "build/eco/handoff/*.lef"

[[rebuilt]]
committed = "views/rev1_1/*.lib"
built = "build/eco/handoff/*.lib"

[[rebuilt]]
committed = "views/rev1_1/*.sdc"
built = "build/eco/handoff/*.sdc"
