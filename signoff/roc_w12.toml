include = ["signoff/roc_w12.limits.toml", "signoff/roc_common.toml"]
# the derivative's RTL and bench, patched copies that make writes from eco/ and w12/ into build/w12/src
design = "w12/design.json"

[files]
synth = "build/w12/synth/roc_chip.v"
def = "build/w12/pnr/roc_routed.def"
gds = "build/w12/final/roc_chip.gds"

# the templates of the derivative
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/roc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/roc_bist.sdc"]
