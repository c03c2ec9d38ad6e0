include = ["signoff/roc_eco1.limits.toml", "signoff/roc_common.toml"]
# the patched RTL and bench, which make writes from eco/ into build/eco1/src
design = "eco/design.json"

[files]
synth = "build/eco1/synth/roc_chip.v"
def = "build/eco1/pnr/roc_routed.def"
gds = "build/eco1/final/roc_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/roc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/roc_bist.sdc"]

# Metal-only change on the base's spares, against the base's routed layout.
# The command holds every layer listed here unchanged, so the list holds the
# metal and via layers that the change leaves: it is routed on Metal1 to
# Metal5 with Via1 to Via4, and the supply grid above stays as signed off.
[frozen]
start = "build/pnr/roc_routed.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the lane drop bits are wired on spare cells of the base in Metal1 to Metal5 and Via1 to Via4; no cell is added, removed or moved"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
