SYNTH = gatesyn
PNR = laypnr
OPENROAD = openroad
SIM = poppy
EQUIV = eqcheck

THREADS ?= 4
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(EQUIV); do $$tool --version 2>&1 | head -1; done; $(SIM) --version 2>&1 | head -1)

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_ENV = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_RTL_DIRS="$(RTL_DIRS)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	ROC_GRADE=$(BUILD_GRADE) SYNTH_BORDERS=$(SYNTH_BORDERS)

# border times of the units, for a change level's synthesis: those of the base's run
SYNTH_BORDERS ?=

$(eval $(call stamp_rule,$(SYNTH_DIR:build/%=%),$(SYNTH_RTL) $(RTL_LIBRARY) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_BORDERS),$(TOOL_VERSIONS) $(THREADS) grade=$(BUILD_GRADE)))

$(SYNTH_NETLIST): $(call stamp,$(SYNTH_DIR:build/%=%)) $(CORNER_LIB)
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@$(SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "a constraint failed in synthesis"; exit 1; }
	@! grep 'FLOW-113' $(SYNTH_DIR)/synth.log | grep -v 'modules that keep the times at their borders' \
	  || { echo "a unit did not keep its border times"; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# Equivalence check against the RTL. The checker refuses inputs reached through a link and inputs
# in its own folder, so each job runs in the real folder behind build/ with its inputs in in/.
EQUIV_CLOCKS := clk adc_a_clk adc_b_clk adc_c_clk adc_d_clk
EQUIV_WALL_S ?= 1800

# $(call equiv_job,NAME,NETLIST[,RTL]), RTL by default the design's
define equiv_job
$(eval $(call stamp_rule,equiv/$(1),$(or $(3),$(RTL_FILES) $(RTL_LIBRARY)) $(2) tools/equiv.yaml tools/equiv_pads.awk tools/tools.mk,$(TOOL_VERSIONS)))

build/equiv/$(1)/pass: $(call stamp,equiv/$(1)) $(2) $(CORNER_LIB)
	rm -rf $$(@D)/in $$(@D)/pass $$(@D)/eqcheck.log $$(@D)/report.json
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --ignore-assertions \
	  $(foreach dir,$(sort $(dir $(or $(3),$(RTL_FILES)))),-y $(dir)) --findings $$(@D)/in/ref.found -o $$(@D)/in/ref.v \
	  $(or $(3),$(RTL_FILES)) > $$(@D)/ref.log 2>&1 \
	  || { tail -20 $$(@D)/ref.log; exit 1; }
	# an x or an undriven net of the RTL may take any value in the netlist
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$(@D)/in/ref.found; then echo dont_care; else echo free; fi > $$(@D)/golden_x
	awk -f tools/equiv_pads.awk $$(@D)/in/ref.v > $$(@D)/in/ref_pads.v
	mv $$(@D)/in/ref_pads.v $$(@D)/in/ref.v
	awk -f tools/equiv_pads.awk $(2) > $$(@D)/in/net.v
	cp -r $(SYNTH_DIR)/stages $$(@D)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|g' -e "s|@GOLDEN_X@|$$$$(cat $$(@D)/golden_x)|" \
	  -e "s|@LIBS@|$(foreach lib,$(abspath $(SLOW_LIBS)),'$(lib)',)|; s|,]|]|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|; s|,]|]|" tools/equiv.yaml > $$(@D)/job.yaml
	cd "$$$$(readlink -f $$(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { status=$$$$?; tail -30 run.log; echo "equivalence check $(1) ended with exit $$$$status"; exit 1; }
	tail -5 $$(@D)/run.log
	touch $$@
endef

$(eval $(call equiv_job,synth,$(SYNTH_NETLIST)))
$(eval $(call equiv_job,placed,$(PLACED_NETLIST)))
$(eval $(call equiv_job,routed,$(ROUTED_NETLIST)))

equiv: build/equiv/synth/pass

equiv-placed: build/equiv/placed/pass

equiv-routed: build/equiv/routed/pass

# The change level's routed netlist against the patched RTL. The sign-off equiv check compares
# it with the patched RTL resynthesized, whose fit multipliers synthesis draws anew in lanes that
# the change does not touch; this job stands in for the points that it leaves undecided.
ECO1_EQUIV_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)
$(eval $(call equiv_job,eco1_routed,build/eco1/pnr/roc_routed.v,$(ECO1_EQUIV_RTL)))

eco1-equiv: eco1-src build/equiv/eco1_routed/pass

.PHONY: eco1-equiv

# The derivative's placed netlist against its patched RTL, with its synthesis's stages as hints and
# the 512x32 views, which a make of its own takes in place of the base's.
W12_EQUIV_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("w12/design.json"))["files"]))' 2>/dev/null)
$(eval $(call equiv_job,w12_placed,build/w12/pnr/roc_placed.v,$(W12_EQUIV_RTL)))

w12-equiv-placed: w12-place
	+$(MAKE) --no-print-directory build/equiv/w12_placed/pass SYNTH_DIR=$(W12_SYNTH) SLOW_LIBS="$(W12_SYNTH_LIBS)"

.PHONY: w12-equiv-placed

# Own sign-off checks: a four-state run of a bench, compiled and run at once.
# $(call four_state_sim,TOP,FILES) for RTL, $(call four_state_sim,TOP,FILES,netlist) for a
# netlist on the kit's cell models, whose timing is left out.
four_state_sim = $(SIM) sim --top $(1) --seed 1 -DFUNCTIONAL $(if $(3),-nospecify) $(2)
