include = ["signoff/amasya.limits.toml", "signoff/amasya_modes.toml", "signoff/amasya_base.toml", "signoff/amasya_views64.toml"]
design = "design.json"

# The layout that the layout checks read: the routed design, which the GDS is
# streamed from. CI points it at the placed design (-D layout=...), and a
# copy of a finished run can be judged with -D final_gds=... as well.
[vars]
layout = "build/route/amasya_routed.def"
final_gds = "build/final/amasya_chip.gds"

[files]
synth = "build/synth/amasya_chip.v"
def = "$layout"
gds = "$final_gds"

# Power on the sustained workload
[power]
workload = "test=workload,seed=1"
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

# Hand-off views in the repository, as make handoff writes them
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"
