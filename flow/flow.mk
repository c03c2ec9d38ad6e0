PNR_DIR := build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
# The layout of another level names it in PNR_LEVEL and sets folders of its own (w12/layout.mk).
# The level's own values are in LEVEL/settings.tcl, which flow/settings.tcl sources.
PNR_LEVEL ?=
PNR_SETTINGS := flow/settings.tcl $(if $(PNR_LEVEL),$(PNR_LEVEL)/settings.tcl)
PNR_COMMON := flow/load.tcl $(PNR_SETTINGS)
LEVEL_ENV := ROC_LEVEL=$(PNR_LEVEL)
# stamps are named by the folder, pnr/STAGE for the base
PNR_STAMP := $(PNR_DIR:build/%=%)
PNR_STAGES := 1_floorplan 2_macros 3_scan 4_pdn 5_place

# the tool comes from tools/tools.mk; without it every stage stops here
pnr_tool = $(or $(PNR),$(error PNR is empty: tools/tools.mk names the place-and-route tool))
openroad_tool = $(or $(OPENROAD),$(error OPENROAD is empty: tools/tools.mk names it))

PNR_ENV = PNR_OUT=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) ROC_GRADE=$(BUILD_GRADE) $(LEVEL_ENV)

# $(call pnr_stage,STAGE,SCRIPT,INPUTS)
define pnr_stage
$(eval $(call stamp_rule,$(PNR_STAMP)/$(1),$(2) $(PNR_COMMON) $(3),$(TOOL_VERSIONS) grade=$(BUILD_GRADE)))
$(call stamp,$(PNR_STAMP)/$(1)): $(3)

$(PNR_DIR)/$(1).odb: $(call stamp,$(PNR_STAMP)/$(1)) $(3)
	@mkdir -p $(PNR_DIR)
	@echo "$(1)"
	@start=$$$$SECONDS; \
	  $(PNR_ENV) $(pnr_tool) -exit $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$((SECONDS - start)) s" > $(PNR_DIR)/$(1).time
	@cat $(PNR_DIR)/$(1).time
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(PNR_NETLIST) $(CORNER_LIB)))
$(eval $(call pnr_stage,2_macros,flow/macros.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan,flow/scan_swap.tcl,$(PNR_DIR)/2_macros.odb))
$(eval $(call pnr_stage,4_pdn,flow/pdn.tcl,$(PNR_DIR)/3_scan.odb))
$(eval $(call pnr_stage,5_place,flow/place.tcl,$(PNR_DIR)/4_pdn.odb $(PNR_SDC) $(SDC_PARTS) flow/scan_stitch.tcl flow/spares.tcl flow/spare_report.tcl))

$(PLACED_DEF) $(PLACED_NETLIST) $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/5_place.odb
	cp $(PNR_DIR)/5_place.def $(PLACED_DEF)
	cp $(PNR_DIR)/5_place.v $(PLACED_NETLIST)
	test -s $(PNR_DIR)/scan_chains.txt && touch $(PNR_DIR)/scan_chains.txt

$(PNR_DIR)/5_place.png: $(PLACED_DEF) flow/picture.tcl $(PNR_SETTINGS)
	$(LEVEL_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ \
	  $(openroad_tool) -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	test -s $@

place: $(PLACED_NETLIST) $(PNR_DIR)/5_place.png

$(addprefix pnr-,$(PNR_STAGES)): pnr-%: $(PNR_DIR)/%.odb

# the placed design held to the floorplan and scan targets
check-floorplan: $(PLACED_DEF) $(PNR_DIR)/scan_chains.txt
	$(LEVEL_ENV) PNR_OUT=$(PNR_DIR) CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(openroad_tool) -exit -no_init flow/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|ok)' $(PNR_DIR)/check_floorplan.log; tail -5 $(PNR_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL)|passed' $(PNR_DIR)/check_floorplan.log

# Seen to fail: the same placement with one spare cell left unfixed.
check-floorplan-negative: $(PLACED_DEF) $(PNR_DIR)/scan_chains.txt
	@mkdir -p $(PNR_DIR)/negative
	sed -E 's/^( *- spare_g00_and2_0 [^ ]+ \+ )FIXED/\1PLACED/' $(PLACED_DEF) > $(PNR_DIR)/negative/placed.def
	! cmp -s $(PLACED_DEF) $(PNR_DIR)/negative/placed.def
	! $(LEVEL_ENV) PNR_OUT=$(PNR_DIR) CHECK_DEF=$(PNR_DIR)/negative/placed.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(openroad_tool) -exit -no_init flow/check_floorplan.tcl > $(PNR_DIR)/negative/check_floorplan.log 2>&1
	grep '^FAIL: spare spare_g00_and2_0 is PLACED, not fixed' $(PNR_DIR)/negative/check_floorplan.log

.PHONY: place check-floorplan check-floorplan-negative $(addprefix pnr-,$(PNR_STAGES))

# stages behind placement, timed in every mode
ROUTE_STAGES := 6_cts 7_groute 8_droute 8_eco 9_finish
# the router's own settings, kept with the tools
ROUTE_HOOKS := tools/hooks
ROUTE_COMMON := flow/timing.tcl $(SDC_FILES) $(wildcard $(ROUTE_HOOKS)/*.tcl)
PNR_ENV += MODE_SDCS="func:$(SDC_FUNC) shift:$(SDC_SHIFT) bist:$(SDC_BIST)" HOOKS=$(ROUTE_HOOKS)

$(eval $(call pnr_stage,6_cts,flow/cts.tcl,$(PNR_DIR)/5_place.odb $(ROUTE_COMMON)))
$(eval $(call pnr_stage,7_groute,flow/route_global.tcl,$(PNR_DIR)/6_cts.odb $(ROUTE_COMMON)))
$(eval $(call pnr_stage,8_droute,flow/route_detail.tcl,$(PNR_DIR)/7_groute.odb $(ROUTE_COMMON)))
$(eval $(call pnr_stage,8_eco,flow/eco.tcl,$(PNR_DIR)/8_droute.odb $(ROUTE_COMMON)))
$(eval $(call pnr_stage,9_finish,flow/finish.tcl,$(PNR_DIR)/8_eco.odb $(ROUTE_COMMON)))

ROUTED_DEF ?= $(PNR_DIR)/roc_routed.def
ROUTED_NETLIST ?= $(PNR_DIR)/roc_routed.v

$(ROUTED_DEF) $(ROUTED_NETLIST) &: $(PNR_DIR)/9_finish.odb
	cp $(PNR_DIR)/9_finish.def $(ROUTED_DEF)
	cp $(PNR_DIR)/9_finish.v $(ROUTED_NETLIST)

# Hand-off parasitics: the routed DEF extracted by the open extractor with the
# kit's rules and via resistances, as sign-off extracts it (flow/extract.tcl).
# The flow's timing reports, views and own checks all read these.
$(PNR_DIR)/9_finish.spef: $(ROUTED_DEF) flow/extract.tcl $(PNR_SETTINGS)
	$(LEVEL_ENV) EXTRACT_DEF=$(ROUTED_DEF) EXTRACT_SPEF=$@.new $(openroad_tool) -exit -no_init flow/extract.tcl \
	  > $(PNR_DIR)/extract.log 2>&1 || { tail -20 $(PNR_DIR)/extract.log; exit 1; }
	grep -q '^\*D_NET' $@.new
	mv -f $@.new $@

# Capacitance of each corner against the extraction rules' own, as sign-off
# scales it; resistance stays.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1.0
SPEF_SCALE_fast := 0.88
.SECONDARY: $(foreach corner,slow typ fast,$(PNR_DIR)/9_finish_$(corner).spef)
$(PNR_DIR)/9_finish_%.spef: $(PNR_DIR)/9_finish.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@

$(PNR_DIR)/9_finish.png: $(ROUTED_DEF) flow/picture.tcl $(PNR_SETTINGS)
	$(LEVEL_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE=$@ \
	  $(openroad_tool) -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }
	test -s $@

route: $(ROUTED_DEF) $(ROUTED_NETLIST) $(PNR_DIR)/9_finish.png

# the small picture of the routed chip that the README shows
routed-picture: $(PNR_DIR)/9_finish.png
	convert $< -resize 640x -colors 64 runs/routed.png

.PHONY: routed-picture

$(addprefix pnr-,$(ROUTE_STAGES)): pnr-%: $(PNR_DIR)/%.odb

# The routed chip: no marker of the router's own check, and timing one corner
# a session in every mode; it fails on negative slack and on a clock tree over
# the specification's limits.
check-route: $(foreach corner,slow fast,$(PNR_DIR)/9_finish_$(corner).spef)
	@test -f $(PNR_DIR)/8_eco_drc.rpt
	@markers=$$(grep -c '^violation type:' $(PNR_DIR)/8_eco_drc.rpt || true); \
	  echo "router check: $$markers markers"; test "$$markers" -eq 0
	@failed=; for corner in slow fast; do \
	  status=0; $(PNR_ENV) CORNER=$$corner SPEF=$(PNR_DIR)/9_finish_$$corner.spef \
	    $(pnr_tool) -exit flow/timing_report.tcl > $(PNR_DIR)/9_timing_$$corner.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ok)' $(PNR_DIR)/9_timing_$$corner.log || tail -5 $(PNR_DIR)/9_timing_$$corner.log; \
	  test $$status -eq 0 || failed=1; \
	done; test -z "$$failed"

.PHONY: route check-route $(addprefix pnr-,$(ROUTE_STAGES))

# worst paths of every mode at the slow and fast corners, from the routed database, one corner a
# session
TIMING_DIR ?= build/timing/roc_$(GRADE)
TIMING_CORNERS := slow fast
TIMING_MODES := $(shell echo 'source flow/settings.tcl; puts $$report_modes' | $(LEVEL_ENV) tclsh)
TIMING_REPORTS := $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/$(mode)_$(corner).rpt))

$(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/$(mode)_%.rpt): $(PNR_DIR)/9_finish_%.spef $(PNR_DIR)/9_finish.odb \
	  flow/timing_paths.tcl $(PNR_COMMON) flow/timing.tcl $(SDC_FILES)
	@mkdir -p $(TIMING_DIR)
	$(PNR_ENV) ROC_GRADE=$(GRADE) CORNER=$* SPEF=$< TIMING_OUT=$(TIMING_DIR) $(pnr_tool) -exit flow/timing_paths.tcl \
	  > $(TIMING_DIR)/$*.log 2>&1 || { tail -20 $(TIMING_DIR)/$*.log; exit 1; }

timing-reports: $(TIMING_REPORTS)
	@for report in $^; do sed -n '2,3s/^/'"$$(basename $$report .rpt)"' /p' $$report; done

.PHONY: timing-reports

# GDS: the routed DEF with the kit's cells, a seal ring round the die and
# fill, by KLayout
FINAL_DIR := build/final
FINAL_GDS := $(FINAL_DIR)/roc_chip.gds
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_SCRIPTS := $(KLAYOUT_KIT)/tech/scripts
KLAYOUT_KIT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT)
GDS_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs]' | $(LEVEL_ENV) tclsh)
GDS_CELLS := $(shell echo 'source flow/settings.tcl; puts $$cell_layouts' | $(LEVEL_ENV) tclsh)
GDS_MAP := $(shell echo 'source flow/settings.tcl; puts $$layer_map' | $(LEVEL_ENV) tclsh)

# The seal ring's cell takes its width along y, so the die's width and height
# go in swapped; the bounding box of the result must equal the die.
$(FINAL_DIR)/sealring.gds: $(PNR_DIR)/1_floorplan.rpt
	@mkdir -p $(@D)
	read -r _ width _ height _ < <(grep -m1 '^die ' $<); \
	  $(KLAYOUT_KIT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py \
	    -rd width=$$height -rd height=$$width -rd output=$(abspath $@) > $(FINAL_DIR)/sealring.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/sealring.log; exit 1; }; \
	  $(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); box = layout.top_cell().dbbox(); \
	    sys.exit(0 if abs(box.width() - float(sys.argv[2])) < 0.01 and abs(box.height() - float(sys.argv[3])) < 0.01 else f"seal ring {box}")' \
	    $@ $$width $$height

$(FINAL_DIR)/roc_chip_unfilled.gds: $(ROUTED_DEF) $(FINAL_DIR)/sealring.gds flow/gds.py $(PNR_SETTINGS)
	@mkdir -p $(@D)
	klayout -b -r flow/gds.py -rd def_file=$(ROUTED_DEF) -rd top=$(TOP) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd map_file=$(GDS_MAP) \
	  -rd seal=$(FINAL_DIR)/sealring.gds -rd out=$@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

# The kit's fill script takes TopMetal1 and TopMetal2. Its Activ and GatPoly
# step had not ended after half an hour on a die of this size, and its 1 um
# squares left Metal3 to Metal5 under their density, so flow/fill.py fills
# Activ, GatPoly and Metal1 to Metal5. It runs on the layout's thread count.
FILL_THREADS := $(shell echo 'source flow/settings.tcl; puts $$threads' | $(LEVEL_ENV) tclsh)

$(FINAL_DIR)/roc_chip_topmetal.gds: $(FINAL_DIR)/roc_chip_unfilled.gds
	$(KLAYOUT_KIT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/filler.py \
	  -rd output_file=$(abspath $@) -rd no_activ -rd no_metal $(abspath $<) > $(FINAL_DIR)/fill_topmetal.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/fill_topmetal.log; exit 1; }
	test -s $@

$(FINAL_GDS): $(FINAL_DIR)/roc_chip_topmetal.gds flow/fill.py
	klayout -b -r flow/fill.py -rd input_file=$< -rd output_file=$@ -rd top=$(TOP) -rd seal_cell=sealring_top \
	  -rd threads=$(FILL_THREADS) > $(FINAL_DIR)/fill.log 2>&1 || { tail -20 $(FINAL_DIR)/fill.log; exit 1; }
	grep -E '^(Activ|Metal|wrote) ' $(FINAL_DIR)/fill.log

# The kit's deck, without density and extra rules, on a window of the filled
# chip, for example make drc-window DRC_WINDOW="0 1600 700 2089". Markers
# within 2 um of the window's edge come from cut shapes and are listed apart.
DRC_WINDOW ?= 0 0 700 500
DRC_WINDOW_JOBS ?= 4
drc-window: $(FINAL_GDS)
	$(PYTHON) flow/drc_window.py $(FINAL_GDS) $(DRC_WINDOW) build/drc_window/window --jobs $(DRC_WINDOW_JOBS)

# Seen to fail: a Metal2 fill square planted 0.2 um beside a Metal2 wire must
# be found as M2Fil.c.
drc-window-negative: $(FINAL_GDS)
	@mkdir -p build/drc_window
	! $(PYTHON) flow/drc_window.py $(FINAL_GDS) 800 600 1000 800 build/drc_window/negative --plant \
	  --jobs $(DRC_WINDOW_JOBS) > build/drc_window/negative.log 2>&1
	grep -E '^M2Fil\.c +[1-9]' build/drc_window/negative.log

gds: $(FINAL_GDS)

.PHONY: gds drc-window drc-window-negative

# hand-off views: GDS, routed DEF, LEF, netlist, Liberty and SPEF at each
# corner, the constraints of each mode at each grade
VIEWS_DIR := build/views
VIEW_CORNERS := slow typ fast
VIEW_ENV = $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" TOP=$(TOP) ROC_GRADE=135

$(VIEWS_DIR)/roc_chip_%.lib: $(PNR_DIR)/9_finish.odb $(PNR_DIR)/9_finish_%.spef flow/views.tcl flow/timing.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) CORNER=$* SPEF=$(PNR_DIR)/9_finish_$*.spef $(pnr_tool) -exit flow/views.tcl > $(PNR_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/views_$*.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/roc_chip.lef $(VIEWS_DIR)/roc_chip.v $(foreach mode,func shift bist,$(VIEWS_DIR)/roc_chip_$(mode).sdc): $(VIEWS_DIR)/roc_chip_$(firstword $(VIEW_CORNERS)).lib
	test -s $@

$(foreach mode,func shift bist,$(VIEWS_DIR)/roc_chip_150_$(mode).sdc) &: $(PNR_DIR)/9_finish.odb $(PNR_DIR)/9_finish_slow.spef \
	  flow/views.tcl flow/timing.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(VIEW_ENV) ROC_GRADE=150 VIEW_SDC_ONLY=1 CORNER=slow SPEF=$(PNR_DIR)/9_finish_slow.spef $(pnr_tool) -exit flow/views.tcl \
	  > $(PNR_DIR)/views_150.log 2>&1 || { tail -20 $(PNR_DIR)/views_150.log; exit 1; }
	grep -q 'create_clock .*-period 6.6670* ' $(VIEWS_DIR)/roc_chip_150_func.sdc

$(VIEWS_DIR)/roc_chip_%.spef: $(PNR_DIR)/9_finish_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/roc_chip.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/roc_chip.def: $(ROUTED_DEF)
	@mkdir -p $(@D)
	cp $< $@

views: $(addprefix $(VIEWS_DIR)/roc_chip,.gds .def .lef .v _func.sdc _shift.sdc _bist.sdc _150_func.sdc _150_shift.sdc _150_bist.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/roc_chip_$(corner).lib $(VIEWS_DIR)/roc_chip_$(corner).spef)
	ls $(VIEWS_DIR)

.PHONY: views
