# The project's own checks on the derivative's routed layout, with its patched RTL, bench and
# gate-level benches, its memories, and the lead window of its early template clock.
W12_OWN_DIR ?= build/own_w12
W12_SRAM_MODELS = $(foreach m,$(W12_MACROS),$(OWN_KIT)/sg13g2_sram/verilog/$(m).v) \
	$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
W12_LEAD = $(strip $(shell echo 'source flow/settings.tcl; puts $$early_clock_lead' | ROC_LEVEL=w12 tclsh))
# The derivative's idle-power run starts from all ones. From a random start, a reset synchronizer
# that starts low gives its registers no reset edge, and registers behind a clock gate that is
# closed in reset keep their random state in a two-state simulation, where silicon's level reset
# clears them. At 150 MHz, random seed 1 on the synthesized netlist and seed 15 of 24 on the RTL
# then align lane D a frame off, and RTL seed 18 leaves lane A out of the first frame; with every
# clock gate held open in reset, both RTL seeds pass.
W12_POWER_START := ones
W12_UTILIZATION_LIMIT = $(strip $(shell echo 'source flow/settings.tcl; puts $$max_utilization' | ROC_LEVEL=w12 tclsh))

w12-own-checks: w12-src w12-cases w12-spef
	ROC_LEVEL=w12 $(MAKE) --no-print-directory own-checks OWN_DIR=$(W12_OWN_DIR) \
	  OWN_NETLIST=$(W12_PNR)/roc_routed.v OWN_DEF=$(W12_PNR)/roc_routed.def OWN_CHAINS=$(W12_PNR)/scan_chains.txt \
	  OWN_SPEF=$(W12_PNR)/9_finish_CORNER.spef OWN_SYNTH_NETLIST=$(W12_SYNTH_NETLIST) \
	  OWN_TB=$(W12_SRC)/tb OWN_TB_PLUSARGS=+cases=$(W12_CASES) OWN_RTL="$(W12_RTL)" OWN_TESTS=$(W12_SRC)/tests \
	  OWN_SRAM_MODELS="$(W12_SRAM_MODELS)" MACROS="$(W12_MACROS)" OWN_CLOCK_FLAGS="--lead $(W12_LEAD)" \
	  OWN_UTILIZATION_LIMIT=$(W12_UTILIZATION_LIMIT) OWN_POWER_START=$(W12_POWER_START)

.PHONY: w12-own-checks
