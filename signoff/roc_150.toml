include = ["signoff/roc.limits.toml", "signoff/roc_common.toml"]
# design.json with the core clock of the 150 MHz grade, written by make (scripts/grade_design.py)
design = "build/design_150.json"

[files]
synth = "build/synth/roc_chip.v"
def = "build/pnr/roc_routed.def"
gds = "build/final/roc_chip.gds"

# the clocks of the 150 MHz grade, which constraints/roc_grade.sdc takes from ROC_GRADE
[[mode]]
name = "func"
sdc = ["constraints/roc_func.sdc"]
vars = { ROC_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/roc_shift.sdc"]
vars = { ROC_GRADE = "150" }

[[mode]]
name = "bist"
sdc = ["constraints/roc_bist.sdc"]
vars = { ROC_GRADE = "150" }

# the core clock at 6.667 ns in every mode that runs it at full speed
[[goal]]
figure = "period_ns"
max = 6.667

[[goal]]
figure = "period_clk_ns"
max = 6.667
