include = ["signoff/sova_top.limits.toml", "signoff/sova_top_common.toml", "signoff/sova_top_bumps.toml"]
design = "designs/sova_top.json"
patience = 3

[vars]
lane = "sova_lane"

[files]
synth = "build/sova_top/synth.v"
def = "build/sova_top/final.def"
gds = "build/sova_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]
