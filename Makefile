SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

PYTHON ?= python3
TOP := roc_chip
CONFIG := signoff/roc.toml

# build/ may point at a cache folder that a new machine lacks
$(shell test -L build && mkdir -p "$$(readlink build)")

# Design sources. Modules that design.json does not list are looked up in the folders of those it
# lists, as the sign-off command does, so those files are inputs too.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DIRS = $(sort $(dir $(RTL_FILES)))
RTL_LIBRARY = $(filter-out $(RTL_FILES),$(wildcard $(addsuffix *.sv,$(RTL_DIRS))))
SDC_FUNC := constraints/roc_func.sdc
SDC_SHIFT := constraints/roc_shift.sdc
SDC_BIST := constraints/roc_bist.sdc
SDC_PARTS := constraints/roc_grade.sdc constraints/roc_common.sdc constraints/roc_adc.sdc constraints/roc_io.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST) $(SDC_PARTS)

# The layout is built and closed at the 150 MHz grade and signed off at the clocks of each grade
# (constraints/roc_grade.sdc). Reports of either grade take GRADE.
BUILD_GRADE := 150
GRADE ?= $(BUILD_GRADE)

# kit views at the slow corner, standard cells first because they set the units
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNER_LIB := build/kit/sg13g2_io_corner.lib
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
	$(CORNER_LIB)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# Content-hash stamps. A stage depends on $(call stamp,NAME) in place of its input files, and
# $(eval $(call stamp_rule,NAME,FILES,SETTINGS)) writes build/NAME/inputs.sha256 on every make
# call but replaces it only when the content of FILES or the SETTINGS text has changed, so the
# stage reruns on a change of content and not on a new date. NAME may hold a slash. Each make
# writes its own temporary file, so that makes side by side do not take each other's.
stamp = build/$(1)/inputs.sha256
define stamp_rule
$(call stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); printf '%s\n' $(foreach s,$(3),'$(s)'); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

$(CORNER_LIB): signoff/corner_lib.py
	@mkdir -p $(@D)
	$(PYTHON) signoff/corner_lib.py $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib $@

FORCE:
.PHONY: FORCE synth equiv equiv-placed place early check signoff validate drc-extra \
	check-validate check-cases check-unit check-bench check-bench-negative check-place check-floorplan check-floorplan-negative check-equiv-placed check-early check-hold-mux check-eco1-bench check-eco1-unit check-eco1-units

# synthesis folder, or a trial at another fit window depth (make synth WINDOW=4)
ifdef WINDOW
SYNTH_DIR := build/synth/w$(WINDOW)
SYNTH_RTL := $(patsubst %/roc_pkg.sv,$(SYNTH_DIR)/roc_pkg.sv,$(RTL_FILES))
$(SYNTH_DIR)/roc_pkg.sv: $(filter %/roc_pkg.sv,$(RTL_FILES))
	@mkdir -p $(@D)
	sed -E 's/(localparam int WINDOW = )[0-9]+;/\1$(WINDOW);/' $< > $@
	grep -q 'WINDOW = $(WINDOW);' $@
$(call stamp,synth/w$(WINDOW)): $(SYNTH_DIR)/roc_pkg.sv
else
SYNTH_DIR := build/synth
SYNTH_RTL := $(RTL_FILES)
endif

# placed layout, written by the flow
PLACED_DEF ?= build/pnr/roc_placed.def
PLACED_NETLIST ?= build/pnr/roc_placed.v

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include tests/tests.mk
-include scripts/scripts.mk
-include scripts/sram_cycle.mk
-include eco/eco.mk
-include eco/layout.mk
-include eco/verify.mk
-include w12/w12.mk
-include w12/verify.mk
-include w12/layout.mk
-include w12/own.mk

place: $(PLACED_DEF)

# sign-off
SIGNOFF_JOBS ?= 4
# for example --record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Six levels: the base, the change level and the long-window derivative, each at the clocks of the
# mission's grade and of the 150 MHz grade. A level's sign-off folder is build/signoff/ and the
# name below.
CONFIG_150 := signoff/roc_150.toml
ECO1_CONFIG := signoff/roc_eco1.toml
ECO1_CONFIG_150 := signoff/roc_eco1_150.toml
W12_CONFIG := signoff/roc_w12.toml
W12_CONFIG_150 := signoff/roc_w12_150.toml
LEVEL_CONFIGS := full:$(CONFIG) full_150:$(CONFIG_150) eco1:$(ECO1_CONFIG) eco1_150:$(ECO1_CONFIG_150) \
	w12:$(W12_CONFIG) w12_150:$(W12_CONFIG_150)

# the design files of the 150 MHz grade: the core clock of constraints/roc_grade.sdc
GRADE_DESIGNS := build/design_150.json build/eco1/design_150.json build/w12/design_150.json

build/design_150.json: design.json constraints/roc_grade.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py design.json $@ --grade 150

build/eco1/design_150.json: eco/design.json constraints/roc_grade.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py eco/design.json $@ --grade 150

build/w12/design_150.json: w12/design.json constraints/roc_grade.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py w12/design.json $@ --grade 150

validate: $(CORNER_LIB) $(GRADE_DESIGNS)
	for level in $(LEVEL_CONFIGS); do signoff validate $${level#*:} || exit 1; done

# every level's constraints on its earliest netlist: the base's and the derivative's placed DEFs,
# the change's synthesis
EARLY_JOBS ?= 2
W12_PLACED_DEF := $(W12_PNR)/roc_placed.def

early: $(PLACED_DEF) $(CORNER_LIB) $(GRADE_DESIGNS) eco1-synth w12-place
	@mkdir -p build/signoff
	status=0; pids=; \
	for level in full:$(CONFIG):$(PLACED_DEF) full_150:$(CONFIG_150):$(PLACED_DEF) \
	    eco1:$(ECO1_CONFIG):$(ECO1_SYNTH_NETLIST) eco1_150:$(ECO1_CONFIG_150):$(ECO1_SYNTH_NETLIST) \
	    w12:$(W12_CONFIG):$(W12_PLACED_DEF) w12_150:$(W12_CONFIG_150):$(W12_PLACED_DEF); do \
	  IFS=: read -r name config input <<< "$$level"; \
	  signoff run $$config -j $(EARLY_JOBS) --early $$input --out build/signoff/early_$$name \
	    > build/signoff/early_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for job in $$pids; do wait $$job || status=1; done; \
	for level in full full_150 eco1 eco1_150 w12 w12_150; do tail -3 build/signoff/early_$$level.log; done; \
	exit $$status

# The three layouts from a clean checkout: the base to GDS and the hand-off views, the change on
# the base's routed database, and the derivative to GDS and views. The six levels are signed off
# three at a time, the mission's grade of each layout beside each other and then the 150 MHz grade,
# then the project's own checks run on every layout at both grades.
W12_SPEFS := $(foreach corner,slow typ fast,$(W12_PNR)/9_finish_$(corner).spef)

signoff: $(CORNER_LIB) $(GRADE_DESIGNS) route gds views $(foreach corner,slow typ fast,build/pnr/9_finish_$(corner).spef) \
	  eco1-synth eco1-route eco1-gds eco1-views $(foreach corner,slow typ fast,build/eco1/pnr/9_finish_$(corner).spef) \
	  w12-synth w12-route w12-gds w12-views w12-spef w12-cases
	@mkdir -p build/signoff
	status=0; \
	level() { signoff run $$2 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$1 > build/signoff/$$1.log 2>&1; \
	  echo $$? > build/signoff/$$1.status; }; \
	for round in "full eco1 w12" "full_150 eco1_150 w12_150"; do \
	  for name in $$round; do \
	    for entry in $(LEVEL_CONFIGS); do [ "$${entry%%:*}" = "$$name" ] && level $$name $${entry#*:} & done; \
	  done; \
	  wait; \
	done; \
	for name in full full_150 eco1 eco1_150 w12 w12_150; do \
	  echo "== $$name"; tail -3 build/signoff/$$name.log; test "$$(cat build/signoff/$$name.status)" = 0 || status=1; \
	done; \
	own=; \
	for grade in 135 150; do \
	  suffix=$$( [ $$grade = 135 ] || echo _$$grade ); \
	  $(MAKE) --no-print-directory own-checks OWN_GRADE=$$grade OWN_DIR=build/own$$suffix \
	    > build/signoff/own$$suffix.log 2>&1 & own="$$own $$!"; \
	  $(MAKE) --no-print-directory eco1-own-checks OWN_GRADE=$$grade ECO1_OWN_DIR=build/own_eco1$$suffix \
	    > build/signoff/own_eco1$$suffix.log 2>&1 & own="$$own $$!"; \
	  $(MAKE) --no-print-directory w12-own-checks OWN_GRADE=$$grade W12_OWN_DIR=build/own_w12$$suffix \
	    > build/signoff/own_w12$$suffix.log 2>&1 & own="$$own $$!"; \
	done; \
	for job in $$own; do wait $$job || status=1; done; \
	for folder in own own_150 own_eco1 own_eco1_150 own_w12 own_w12_150; do \
	  echo "== $$folder"; grep -h '^OWN ' build/$$folder/results.txt || status=1; \
	done; \
	exit $$status

# The kit's extra DRC rules, which every other run leaves out on this die, once
# on the closed layout: the same configuration with them on.
drc-extra: $(CORNER_LIB) gds
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > build/signoff/roc_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/roc_extra.toml
	signoff run build/signoff/roc_extra.toml -j $(SIGNOFF_JOBS) --only drc --out build/signoff/drc_extra

# CI set, each check run on its own so that one failure does not hide the others
CHECKS := check-validate check-cases check-unit check-bench check-bench-negative check-place check-floorplan check-floorplan-negative check-equiv-placed check-early check-hold-mux check-eco1-bench check-eco1-unit check-eco1-units \
	check-w12-floorplan check-w12-equiv-placed check-w12-bench check-w12-unit

check-validate: validate

CI_SIGNOFF ?= lock,design,bench,mutants,coverage

check-bench: $(CORNER_LIB)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF) --out build/signoff/ci

# the change's patches applied to copies, its model and its bench
check-eco1-bench: $(CORNER_LIB) eco1-src eco1-model-check
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_eco1

# the change's unit bench of the cycle rule, and both benches seen to fail on bad designs
check-eco1-unit: eco1-unit eco1-unit-negative eco1-bench-negative eco1-frame-unit

# the base's and the change's netlists unit by unit, and the comparison seen to fail
check-eco1-units: eco1-unit-compare eco1-unit-compare-negative

check-place: place

check-cases: cases-check unit-cases-check

check-unit: unit unit-negative

check-bench-negative: bench-negative

check-equiv-placed: equiv-placed

check-early: early

check-hold-mux: hold-mux hold-mux-negative

# the derivative's placement held to the floorplan and scan targets, with the check seen to fail,
# and its placed netlist proved equal to its RTL
check-w12-floorplan: w12-check-floorplan w12-check-floorplan-negative

check-w12-equiv-placed: w12-equiv-placed

# The bench with its mutants is the longest check, so it runs beside the others, and so do the
# derivative's bench and unit tests, on patched sources and cases written before they start.
CHECKS_SIDE := check-bench
CHECKS_SIDE_W12 := check-w12-bench check-w12-unit
CHECKS_MAIN := $(filter-out $(CHECKS_SIDE) $(CHECKS_SIDE_W12),$(CHECKS))
run_check = start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $(1) > build/check/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; tail -15 build/check/$(1).log; fi; \
	  echo "$$verdict $(1) $$((SECONDS - start)) s" | tee -a build/check/results.txt

check: $(CORNER_LIB)
	@mkdir -p build/check; : > build/check/results.txt; \
	$(MAKE) --no-print-directory w12-src w12-cases > build/check/w12-sources.log 2>&1 || tail -15 build/check/w12-sources.log; \
	( $(foreach name,$(CHECKS_SIDE),$(call run_check,$(name));) ) & side=$$!; \
	( $(foreach name,$(CHECKS_SIDE_W12),$(call run_check,$(name));) ) & side_w12=$$!; \
	$(foreach name,$(CHECKS_MAIN),$(call run_check,$(name));) \
	wait $$side $$side_w12
	@passed=$$(grep -c '^PASS' build/check/results.txt || true); \
	failed=$$(grep -c '^FAIL' build/check/results.txt || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 && test "$$((passed + failed))" -eq $(words $(CHECKS))
