include = ["signoff/roc.limits.toml", "signoff/roc_common.toml"]
design = "design.json"

[files]
synth = "build/synth/roc_chip.v"
def = "build/pnr/roc_routed.def"
gds = "build/final/roc_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/roc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/roc_bist.sdc"]
