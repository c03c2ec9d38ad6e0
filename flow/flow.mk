PNR_DIR := build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_FUNC)
PNR_COMMON := flow/load.tcl flow/settings.tcl
PNR_STAGES := 1_floorplan 2_macros 3_scan 4_pdn 5_place

# the tool comes from tools/tools.mk; without it every stage stops here
pnr_tool = $(or $(PNR),$(error PNR is empty: tools/tools.mk names the place-and-route tool))
openroad_tool = $(or $(OPENROAD),$(error OPENROAD is empty: tools/tools.mk names it))

PNR_ENV = PNR_OUT=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC)

# $(call pnr_stage,STAGE,SCRIPT,INPUTS)
define pnr_stage
$(eval $(call stamp_rule,pnr/$(1),$(2) $(PNR_COMMON) $(3),$(TOOL_VERSIONS)))
$(call stamp,pnr/$(1)): $(3)

$(PNR_DIR)/$(1).odb: $(call stamp,pnr/$(1)) $(3)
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
$(eval $(call pnr_stage,5_place,flow/place.tcl,$(PNR_DIR)/4_pdn.odb $(PNR_SDC) $(SDC_PARTS) flow/scan_stitch.tcl))

$(PLACED_DEF) $(PLACED_NETLIST) $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/5_place.odb
	cp $(PNR_DIR)/5_place.def $(PLACED_DEF)
	cp $(PNR_DIR)/5_place.v $(PLACED_NETLIST)
	test -s $(PNR_DIR)/scan_chains.txt && touch $(PNR_DIR)/scan_chains.txt

$(PNR_DIR)/5_place.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$@ \
	  $(openroad_tool) -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	test -s $@

place: $(PLACED_NETLIST) $(PNR_DIR)/5_place.png

$(addprefix pnr-,$(PNR_STAGES)): pnr-%: $(PNR_DIR)/%.odb

# the placed design held to the floorplan and scan targets
check-floorplan: $(PLACED_DEF) $(PNR_DIR)/scan_chains.txt
	PNR_OUT=$(PNR_DIR) CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  $(openroad_tool) -exit -no_init flow/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|ok)' $(PNR_DIR)/check_floorplan.log; tail -5 $(PNR_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL)|passed' $(PNR_DIR)/check_floorplan.log

.PHONY: place check-floorplan $(addprefix pnr-,$(PNR_STAGES))
