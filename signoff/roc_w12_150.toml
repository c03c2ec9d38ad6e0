include = ["signoff/roc_w12.limits.toml", "signoff/roc_common.toml"]
# w12/design.json with the core clock of the 150 MHz grade, written by make (scripts/grade_design.py)
design = "build/w12/design_150.json"

[files]
synth = "build/w12/synth/roc_chip.v"
def = "build/w12/pnr/roc_routed.def"
gds = "build/w12/final/roc_chip.gds"

# the templates of the derivative
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
