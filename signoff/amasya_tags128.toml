include = ["signoff/amasya_tags128.limits.toml", "signoff/amasya_base.toml", "signoff/amasya_views128.toml"]
design = "tags128/design.json"

# The layout that the layout checks read: the routed 2.0 design and its final GDS
[vars]
layout = "build/tags128/route/amasya_routed.def"
final_gds = "build/tags128/final/amasya_chip.gds"

[files]
synth = "build/tags128/synth/amasya_chip.v"
def = "$layout"
gds = "$final_gds"
