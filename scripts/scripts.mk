OWN_DIR ?= build/own
OWN_THREADS ?= 4
OWN_SEED ?= 1

# layout under test: the routed one, with its extracted parasitics at each corner
OWN_NETLIST ?= build/pnr/roc_routed.v
OWN_DEF ?= build/pnr/roc_routed.def
OWN_CHAINS ?= build/pnr/scan_chains.txt
OWN_SYNTH_NETLIST ?= build/synth/roc_chip.v
# SPEF with CORNER in place of slow, typ or fast; empty means estimated wires
OWN_SPEF ?= build/pnr/9_finish_CORNER.spef
OWN_LAYOUT = $(OWN_DEF) $(if $(OWN_SPEF),$(foreach corner,slow typ fast,$(subst CORNER,$(corner),$(OWN_SPEF))))

OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAM_MODELS := $(foreach w,32 48 64,$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(w)_c2_bm_bist.v) \
	$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_KIT_MODELS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(OWN_KIT)/sg13g2_io/verilog/sg13g2_io.v $(OWN_SRAM_MODELS)
OWN_CELL_LIBS := $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(OWN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
OWN_LEFS := $(TECH_LEF) $(CELL_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
OWN_UTILIZATION_LIMIT := $(shell sed -n 's/^set max_utilization \([0-9.]*\).*/\1/p' flow/settings.tcl)

OWN_CHECKS := scan-sim xcheck clock-check idle-power bist-gate utilization

.PHONY: own-checks own-negative $(OWN_CHECKS) own-gate-benches

# Gate-level models for two-state simulation, taken from the Liberty functions. The kit's own
# models wire each pad pin as inout, which a two-state simulator refuses on a top-level input.
$(OWN_DIR)/models/cells.v: $(OWN_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" > /dev/null
	mv $@.new $@

OWN_GATE_STAMP := $(OWN_DIR:build/%=%)/gate
$(eval $(call stamp_rule,$(OWN_GATE_STAMP),$(OWN_NETLIST) scripts/gate_netlist.py,$(OWN_NETLIST)))

$(OWN_DIR)/gate/netlist.v: $(call stamp,$(OWN_GATE_STAMP))
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_netlist.py $(OWN_NETLIST) $@

OWN_GATE_SOURCES := $(OWN_DIR)/gate/netlist.v $(OWN_DIR)/models/cells.v tests/gate_cells.sv $(OWN_SRAM_MODELS)
OWN_VERILATOR = verilator --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -j $(OWN_THREADS)

# $(call own_build,NAME,TOP,MORE_FILES,MORE_OPTIONS)
define own_build
$(OWN_DIR)/$(1)/obj/V$(2): $(OWN_GATE_SOURCES) $(3)
	@mkdir -p $$(@D)
	@echo "gate-level build of $(2)"
	@$(OWN_VERILATOR) $(4) --top-module $(2) -Mdir $$(@D) $(OWN_GATE_SOURCES) $(filter %.sv %.cpp,$(3)) \
	  > $(OWN_DIR)/$(1)/build.log 2>&1 || { grep -E '%Error' $(OWN_DIR)/$(1)/build.log | head -20; exit 1; }
endef

$(eval $(call own_build,scan,scan_shift_tb,tests/scan_shift_tb.sv,--binary))
$(eval $(call own_build,bist,bist_gate_tb,tests/bist_gate_tb.sv,--binary))
$(eval $(call own_build,power,roc_tb,tb/roc_tb.sv $(wildcard tb/*.svh) scripts/activity_main.cpp,\
	--cc --exe --build --trace-saif --trace-underscore -Itb))

own-gate-benches: $(OWN_DIR)/scan/obj/Vscan_shift_tb $(OWN_DIR)/bist/obj/Vbist_gate_tb $(OWN_DIR)/power/obj/Vroc_tb

# A bench that does not build is a failed check, with its result line.
own_bench = @$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) || { echo "OWN $(2) FAIL 0 $(3)"; exit 1; }

scan-sim:
	$(call own_bench,$(OWN_DIR)/scan/obj/Vscan_shift_tb,scan-sim,mismatches)
	$(PYTHON) scripts/scan_shift.py --chains $(OWN_CHAINS) --bench $(OWN_DIR)/scan/obj/Vscan_shift_tb \
	  --log $(OWN_DIR)/scan/run.log --seed $(OWN_SEED)

bist-gate:
	$(call own_bench,$(OWN_DIR)/bist/obj/Vbist_gate_tb,bist-gate,cycles)
	$(PYTHON) scripts/bist_gate.py --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(OWN_DIR)/bist/run.log \
	  --seed $(OWN_SEED)

idle-power: $(OWN_LAYOUT)
	$(call own_bench,$(OWN_DIR)/power/obj/Vroc_tb,idle-power,%)
	$(PYTHON) scripts/power_idle.py --bench $(OWN_DIR)/power/obj/Vroc_tb --tool "$(OPENROAD)" --def $(OWN_DEF) \
	  --sdc $(SDC_FUNC) $(if $(OWN_SPEF),--spef $(subst CORNER,typ,$(OWN_SPEF))) --out $(OWN_DIR)/power

# RTL and both netlists from unknown states, in four states
xcheck:
	@scripts/xcheck.sh $(OWN_DIR)/xcheck \
	  rtl '$(call four_state_sim,xcheck_tb,$(RTL_FILES) $(OWN_KIT_MODELS) tests/xcheck_tb.sv)' \
	  synth '$(call four_state_sim,xcheck_tb,$(OWN_SYNTH_NETLIST) $(OWN_KIT_MODELS) tests/xcheck_tb.sv,netlist)' \
	  layout '$(call four_state_sim,xcheck_tb,$(OWN_NETLIST) $(OWN_KIT_MODELS) tests/xcheck_tb.sv,netlist)'

clock-check: $(OWN_LAYOUT)
	$(PYTHON) scripts/clock_check.py --tool "$(OPENROAD)" --def $(OWN_DEF) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
	  --out $(OWN_DIR)/clock

utilization: $(OWN_DEF)
	$(PYTHON) scripts/utilization.py --def $(OWN_DEF) --limit "$(OWN_UTILIZATION_LIMIT)" --lef $(OWN_LEFS)

# each check on its own, so that one failure does not hide the others
own-checks:
	@mkdir -p $(OWN_DIR)
	@: > $(OWN_DIR)/results.txt
	@for name in $(OWN_CHECKS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$name > $(OWN_DIR)/$$name.log 2>&1 || true; \
	  line=$$(grep -E '^OWN ' $(OWN_DIR)/$$name.log | tail -1); \
	  [ -n "$$line" ] || line="OWN $$name FAIL 0 none"; \
	  echo "$$line $$((SECONDS - start)) s" | tee -a $(OWN_DIR)/results.txt; \
	done
	@! grep -q ' FAIL ' $(OWN_DIR)/results.txt

# Every check must fail on a bad input: a chain one register short, a register without its
# reset, a clock-path slew limit that no tree meets, a DEF cut short, an idle window inside the
# load, and a stuck data bit at each macro in turn.
OWN_BAD := $(OWN_DIR)/bad

own-negative:
	@mkdir -p $(OWN_BAD)
	@: > $(OWN_BAD)/results.txt
	@awk 'NR == FNR { if (!/^#/ && $$1 == 0) last = FNR; next } FNR != last' $(OWN_CHAINS) $(OWN_CHAINS) \
	  > $(OWN_BAD)/short_chains.txt
	@sed '/u_frame.u_port.out_valid\$$_DFF_PN0_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(OWN_NETLIST) \
	  > $(OWN_BAD)/no_reset.v
	@for mode in func shift bist; do \
	  sed "s|\[file dirname \[info script\]\]|$(CURDIR)/constraints|" $(dir $(SDC_FUNC))roc_$$mode.sdc > $(OWN_BAD)/roc_$$mode.sdc; \
	  echo 'set_max_transition 0.05 -clock_path [all_clocks]' >> $(OWN_BAD)/roc_$$mode.sdc; \
	done
	@sed '/^END COMPONENTS/,$$d' $(OWN_DEF) > $(OWN_BAD)/cut.def
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(OWN_DIR)/scan/obj/Vscan_shift_tb $(OWN_DIR)/bist/obj/Vbist_gate_tb $(OWN_DIR)/power/obj/Vroc_tb
	@run() { \
	  expected=$$1; pattern=$$2; name=$$3; shift 3; \
	  status=0; "$$@" > $(OWN_BAD)/$$name.log 2>&1 || status=$$?; \
	  line=$$(grep -E '^OWN ' $(OWN_BAD)/$$name.log | tail -1); \
	  if [ $$status -ne 0 ] && [ "$$expected" = FAIL ] && echo "$$line" | grep -q ' FAIL ' && grep -qE "$$pattern" $(OWN_BAD)/$$name.log; then \
	    verdict=PASS; \
	  elif [ $$status -eq 0 ] && [ "$$expected" = PASS ] && echo "$$line" | grep -q ' PASS '; then \
	    verdict=PASS; \
	  else verdict=FAIL; fi; \
	  echo "$$verdict $$name: $$line" | tee -a $(OWN_BAD)/results.txt; \
	}; \
	run FAIL 'chain 0: [0-9]+ registers, [1-9][0-9]* mismatches' short_chain $(PYTHON) scripts/scan_shift.py --chains $(OWN_BAD)/short_chains.txt \
	  --bench $(OWN_DIR)/scan/obj/Vscan_shift_tb --log $(OWN_BAD)/short_chain_run.log; \
	run FAIL 'layout: .* samples unknown' no_reset scripts/xcheck.sh $(OWN_BAD)/xcheck \
	  layout '$(call four_state_sim,xcheck_tb,$(OWN_BAD)/no_reset.v $(OWN_KIT_MODELS) tests/xcheck_tb.sv,netlist)'; \
	run PASS '' clock_loose $(PYTHON) scripts/clock_check.py --tool "$(OPENROAD)" --def $(OWN_DEF) \
	  --insertion 100 --skew 100 --out $(OWN_BAD)/clock_loose; \
	run FAIL 'clock pins over the slew limit' clock_slew $(PYTHON) scripts/clock_check.py --tool "$(OPENROAD)" \
	  --def $(OWN_DEF) --sdc $(OWN_BAD)/roc_MODE.sdc --insertion 100 --skew 100 --out $(OWN_BAD)/clock_slew; \
	run FAIL 'COMPONENTS' cut_def $(PYTHON) scripts/utilization.py --def $(OWN_BAD)/cut.def \
	  --limit "$(OWN_UTILIZATION_LIMIT)" --lef $(OWN_LEFS); \
	run FAIL 'OWN idle-power FAIL' idle_in_load $(PYTHON) scripts/power_idle.py --bench $(OWN_DIR)/power/obj/Vroc_tb \
	  --tool "$(OPENROAD)" --def $(OWN_DEF) --sdc $(SDC_FUNC) --idle-ns 700000 720000 --out $(OWN_BAD)/power; \
	for macro in 0 1 2 3 4 5 6 7 8 9; do \
	  run FAIL "BIST_FAIL 0x0*$$(printf '%x' $$((1 << macro)))\b" stuck_$$macro $(PYTHON) scripts/bist_gate.py \
	    --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(OWN_BAD)/stuck_$${macro}_run.log --stuck $$macro; \
	done
	@! grep -q '^FAIL' $(OWN_BAD)/results.txt
