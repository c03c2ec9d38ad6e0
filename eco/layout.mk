# Level roc_eco1: the lane drop bits on the spares of the base's routed
# database, its parasitics, picture and GDS. The base's scripts stay as
# released; only this stage and the GDS fill differ.
ECO1_DIR := build/eco1/pnr
ECO1_FINAL := build/eco1/final
ECO1_DEF := $(ECO1_DIR)/roc_routed.def
ECO1_NETLIST := $(ECO1_DIR)/roc_routed.v
ECO1_GDS := $(ECO1_FINAL)/roc_chip.gds

$(eval $(call stamp_rule,eco1/pnr,eco/layout.tcl $(PNR_COMMON) $(ROUTE_COMMON) $(PNR_DIR)/9_finish.odb $(PNR_DIR)/7_groute.guide,$(TOOL_VERSIONS)))

$(ECO1_DIR)/10_eco1.odb: $(call stamp,eco1/pnr) $(PNR_DIR)/9_finish.odb
	@mkdir -p $(@D)
	@echo "eco1 layout"
	@start=$$SECONDS; \
	  $(PNR_ENV) PNR_OUT=$(ECO1_DIR) BASE_ODB=$(PNR_DIR)/9_finish.odb BASE_GUIDES=$(PNR_DIR)/7_groute.guide \
	    $(pnr_tool) -exit eco/layout.tcl > $(ECO1_DIR)/10_eco1.log 2>&1 || { tail -30 $(ECO1_DIR)/10_eco1.log; exit 1; }; \
	  echo "10_eco1 $$((SECONDS - start)) s" > $(ECO1_DIR)/10_eco1.time
	@cat $(ECO1_DIR)/10_eco1.time
	@grep '^eco routed' $(ECO1_DIR)/10_eco1.log

# The level's final database keeps the base's stage name, so that the flow's
# timing and view scripts read it from the level's folder.
$(ECO1_DEF) $(ECO1_NETLIST) &: $(ECO1_DIR)/10_eco1.odb
	cp $(ECO1_DIR)/10_eco1.odb $(ECO1_DIR)/9_finish.odb
	cp $(ECO1_DIR)/10_eco1.def $(ECO1_DEF)
	cp $(ECO1_DIR)/10_eco1.v $(ECO1_NETLIST)

$(ECO1_DIR)/9_finish.spef: $(ECO1_DEF) flow/extract.tcl flow/settings.tcl
	EXTRACT_DEF=$(ECO1_DEF) EXTRACT_SPEF=$@.new $(openroad_tool) -exit -no_init flow/extract.tcl \
	  > $(ECO1_DIR)/extract.log 2>&1 || { tail -20 $(ECO1_DIR)/extract.log; exit 1; }
	grep -q '^\*D_NET' $@.new
	mv -f $@.new $@

.SECONDARY: $(foreach corner,slow typ fast,$(ECO1_DIR)/9_finish_$(corner).spef)
$(ECO1_DIR)/9_finish_%.spef: $(ECO1_DIR)/9_finish.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@

$(ECO1_DIR)/9_finish.png: $(ECO1_DEF) flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_DEF) PICTURE=$@ \
	  $(openroad_tool) -exit -no_init flow/picture.tcl > $(ECO1_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/picture.log; exit 1; }
	test -s $@

$(ECO1_FINAL)/roc_chip_unfilled.gds: $(ECO1_DEF) $(FINAL_DIR)/sealring.gds flow/gds.py flow/settings.tcl
	@mkdir -p $(@D)
	klayout -b -r flow/gds.py -rd def_file=$(ECO1_DEF) -rd top=$(TOP) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd map_file=$(GDS_MAP) \
	  -rd seal=$(FINAL_DIR)/sealring.gds -rd out=$@ > $(ECO1_FINAL)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/gds.log; exit 1; }
	tail -1 $(ECO1_FINAL)/gds.log

$(ECO1_GDS): $(ECO1_FINAL)/roc_chip_unfilled.gds $(FINAL_GDS) $(FINAL_DIR)/roc_chip_unfilled.gds eco/fill.py
	klayout -b -r eco/fill.py -rd base_filled=$(FINAL_GDS) -rd base_unfilled=$(FINAL_DIR)/roc_chip_unfilled.gds \
	  -rd eco_unfilled=$< -rd output_file=$@ -rd top=$(TOP) > $(ECO1_FINAL)/fill.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL)/fill.log; exit 1; }
	tail -1 $(ECO1_FINAL)/fill.log

eco1-route: $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_DIR)/9_finish.png

# the router's own check on the change and timing one corner a session in every mode
eco1-check-route: $(foreach corner,slow fast,$(ECO1_DIR)/9_finish_$(corner).spef)
	@markers=$$(grep -c '^violation type:' $(ECO1_DIR)/eco_drc.rpt || true); \
	  echo "router check: $$markers markers"; test "$$markers" -eq 0
	@failed=; for corner in slow fast; do \
	  status=0; $(PNR_ENV) PNR_OUT=$(ECO1_DIR) CORNER=$$corner SPEF=$(ECO1_DIR)/9_finish_$$corner.spef \
	    $(pnr_tool) -exit flow/timing_report.tcl > $(ECO1_DIR)/9_timing_$$corner.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|ok)' $(ECO1_DIR)/9_timing_$$corner.log || tail -5 $(ECO1_DIR)/9_timing_$$corner.log; \
	  test $$status -eq 0 || failed=1; \
	done; test -z "$$failed"

eco1-gds: $(ECO1_GDS)

.PHONY: eco1-route eco1-check-route eco1-gds

# the project's own checks on the change's layout, with the patched RTL and bench
ECO1_OWN_DIR := build/own_eco1
eco1-own-checks: eco1-src $(ECO1_DEF) $(ECO1_NETLIST) $(foreach corner,slow typ fast,$(ECO1_DIR)/9_finish_$(corner).spef)
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO1_OWN_DIR) OWN_NETLIST=$(ECO1_NETLIST) OWN_DEF=$(ECO1_DEF) \
	  OWN_SPEF=$(ECO1_DIR)/9_finish_CORNER.spef OWN_SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) OWN_TB=$(ECO1_SRC)/tb \
	  OWN_RTL="$(ECO1_RTL)"

.PHONY: eco1-own-checks

# hand-off views of the level, by the base's rules on the level's database;
# -o keeps make from rebuilding the base's stages in the level's folder
ECO1_VIEWS := build/eco1/views
eco1-views: $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_GDS) $(foreach corner,slow typ fast,$(ECO1_DIR)/9_finish_$(corner).spef)
	$(MAKE) --no-print-directory views PNR_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS) ROUTED_DEF=$(ECO1_DEF) \
	  ROUTED_NETLIST=$(ECO1_NETLIST) FINAL_GDS=$(ECO1_GDS) \
	  $(addprefix -o ,$(ECO1_DIR)/9_finish.odb $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_GDS) $(ECO1_DIR)/9_finish.spef \
	    $(foreach corner,slow typ fast,$(ECO1_DIR)/9_finish_$(corner).spef))

.PHONY: eco1-views
