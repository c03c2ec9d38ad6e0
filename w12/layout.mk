# Layout of the derivative roc_w12: the base's layout rules in a make of their own, on the
# derivative's netlist, with the level's settings (w12/settings.tcl) and folders under build/w12.
W12_SYNTH_NETLIST ?= build/w12/synth/$(TOP).v
W12_PNR := build/w12/pnr
W12_FINAL := build/w12/final
W12_VIEWS := build/w12/views
W12_MACROS = $(strip $(shell echo 'source flow/settings.tcl; puts $$sram_masters' | ROC_LEVEL=w12 tclsh))

W12_LAYOUT = $(MAKE) --no-print-directory PNR_LEVEL=w12 PNR_DIR=$(W12_PNR) PNR_NETLIST=$(W12_SYNTH_NETLIST) \
	PLACED_DEF=$(W12_PNR)/roc_placed.def PLACED_NETLIST=$(W12_PNR)/roc_placed.v \
	FINAL_DIR=$(W12_FINAL) VIEWS_DIR=$(W12_VIEWS) TIMING_DIR=build/timing/roc_w12_$(GRADE) \
	MACROS="$(W12_MACROS)"

W12_LAYOUT_TARGETS := place route gds views check-floorplan check-floorplan-negative check-route timing-reports \
	$(addprefix pnr-,$(PNR_STAGES) $(ROUTE_STAGES))

.PHONY: $(addprefix w12-,$(W12_LAYOUT_TARGETS)) w12-spef

# for example make w12-place, w12-pnr-6_cts or w12-views
$(addprefix w12-,$(W12_LAYOUT_TARGETS)): w12-%: w12-synth
	+$(W12_LAYOUT) $*

# routed DEF and netlist, and the parasitics of each corner
w12-spef: w12-synth
	+$(W12_LAYOUT) $(W12_PNR)/roc_routed.def $(W12_PNR)/roc_routed.v \
	  $(foreach corner,slow typ fast,$(W12_PNR)/9_finish_$(corner).spef)

# The derivative's routed layout for the run records, alone and beside the base's (base on the left).
w12-routed-picture: w12-spef
	+$(W12_LAYOUT) $(W12_PNR)/9_finish.png
	+$(MAKE) --no-print-directory build/pnr/9_finish.png
	convert $(W12_PNR)/9_finish.png -resize 640x -colors 64 runs/w12-routed.png
	convert build/pnr/9_finish.png $(W12_PNR)/9_finish.png -resize 640x -bordercolor white -border 8 +append \
	  -colors 64 runs/base-w12-routed.png

.PHONY: w12-routed-picture
