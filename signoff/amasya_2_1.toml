include = ["signoff/amasya_2_1.limits.toml", "signoff/amasya_modes_2_1.toml", "signoff/amasya_base.toml", "signoff/amasya_views128.toml"]
design = "rev2_1/design.json"

# The layout that the layout checks read: the routed 2.1 design and its final GDS
[vars]
layout = "build/rev2_1/route/amasya_routed.def"
final_gds = "build/rev2_1/final/amasya_chip.gds"

[files]
synth = "build/rev2_1/synth/amasya_chip.v"
def = "$layout"
gds = "$final_gds"

# Power on the sustained workload at 128 tags and 120 MHz
[power]
workload = "test=workload,seed=1,revision=2.1"
# The measured stretch of 600 eight-table commands in that run, from the first
# to the last retire that the bench times, as its note line gives it.
from_ns = 275560
to_ns = 285543
# Supply enters at the six core VDD and six core VSS pads of 2.0's ring:
# each point lies on the TopMetal2 of the pad's link strip next to its
# centre line, 20 um in from the pad cell's inner edge.
sources.VDD = [
    ["TopMetal2", 300.0, 1613.63], ["TopMetal2", 1517.0, 2852.0], ["TopMetal2", 392.0, 300.0],
    ["TopMetal2", 1094.0, 300.0], ["TopMetal2", 1685.0, 300.0], ["TopMetal2", 2164.0, 300.0],
]
sources.VSS = [
    ["TopMetal2", 300.0, 1718.03], ["TopMetal2", 1616.41, 2852.0], ["TopMetal2", 516.41, 300.0],
    ["TopMetal2", 1216.41, 300.0], ["TopMetal2", 1816.14, 300.0], ["TopMetal2", 2266.0, 309.0],
]

# Hand-off views of 2.1 in the repository, as make rev2_1-handoff writes them
[[rebuilt]]
committed = "views/rev2_1/*.lef"
built = "build/rev2_1/handoff/*.lef"

[[rebuilt]]
committed = "views/rev2_1/*.lib"
built = "build/rev2_1/handoff/*.lib"

[[rebuilt]]
committed = "views/rev2_1/*.sdc"
built = "build/rev2_1/handoff/*.sdc"
