OWN_DIR ?= build/own
# speed grade of the checks, which sets the core period of the benches and the constraints' clocks
OWN_GRADE ?= 135
OWN_PERIOD = $(shell echo 'source constraints/roc_grade.sdc; puts $$core_period' | ROC_GRADE=$(OWN_GRADE) tclsh)
OWN_THREADS ?= 4
OWN_SEED ?= 1
# state of the idle-power run before reset: random (seed 1) or ones
OWN_POWER_START ?= random

# layout under test: the routed one, with its extracted parasitics at each corner
OWN_NETLIST ?= build/pnr/roc_routed.v
OWN_DEF ?= build/pnr/roc_routed.def
OWN_CHAINS ?= build/pnr/scan_chains.txt
OWN_SYNTH_NETLIST ?= build/synth/roc_chip.v
# the bench whose workload gives the activity, its plusargs, the RTL of the four-state run, and the
# folder of the gate-level benches
OWN_TB ?= tb
OWN_TB_PLUSARGS ?=
OWN_RTL ?= $(RTL_FILES)
OWN_TESTS ?= tests
# options of the clock check, such as the lead window of a level's early macros
OWN_CLOCK_FLAGS ?=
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
$(eval $(call own_build,bist,bist_gate_tb,$(OWN_TESTS)/bist_gate_tb.sv,--binary))
$(eval $(call own_build,power,roc_tb,$(OWN_TB)/roc_tb.sv $(wildcard $(OWN_TB)/*.svh) scripts/activity_main.cpp,\
	--cc --exe --build --trace-saif --trace-underscore -I$(OWN_TB)))

own-gate-benches: $(OWN_DIR)/scan/obj/Vscan_shift_tb $(OWN_DIR)/bist/obj/Vbist_gate_tb $(OWN_DIR)/power/obj/Vroc_tb

# A bench that does not build is a failed check, with its result line.
own_bench = @$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) || { echo "OWN $(2) FAIL 0 $(3)"; exit 1; }

scan-sim:
	$(call own_bench,$(OWN_DIR)/scan/obj/Vscan_shift_tb,scan-sim,mismatches)
	$(PYTHON) scripts/scan_shift.py --chains $(OWN_CHAINS) --bench $(OWN_DIR)/scan/obj/Vscan_shift_tb \
	  --log $(OWN_DIR)/scan/run.log --seed $(OWN_SEED)

# every macro of the chip, as in the specification's memory table
BIST_MACROS := 10

bist-gate:
	$(call own_bench,$(OWN_DIR)/bist/obj/Vbist_gate_tb,bist-gate,cycles)
	$(PYTHON) scripts/bist_gate.py --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(OWN_DIR)/bist/run.log \
	  --seed $(OWN_SEED) --macros $(BIST_MACROS) --period-ns $(OWN_PERIOD)

idle-power: $(OWN_LAYOUT)
	$(call own_bench,$(OWN_DIR)/power/obj/Vroc_tb,idle-power,%)
	ROC_GRADE=$(OWN_GRADE) $(PYTHON) scripts/power_idle.py --bench $(OWN_DIR)/power/obj/Vroc_tb --tool "$(OPENROAD)" \
	  --def $(OWN_DEF) --period-ns $(OWN_PERIOD) --sdc $(SDC_FUNC) $(if $(OWN_SPEF),--spef $(subst CORNER,typ,$(OWN_SPEF))) --out $(OWN_DIR)/power \
	  --start $(OWN_POWER_START) $(foreach plusarg,$(OWN_TB_PLUSARGS),--plusarg=$(plusarg))

# RTL and both netlists from unknown states, in four states
xcheck:
	@scripts/xcheck.sh $(OWN_DIR)/xcheck \
	  rtl '$(call four_state_sim,xcheck_tb,$(OWN_RTL) $(OWN_KIT_MODELS) tests/xcheck_tb.sv)' \
	  synth '$(call four_state_sim,xcheck_tb,$(OWN_SYNTH_NETLIST) $(OWN_KIT_MODELS) tests/xcheck_tb.sv,netlist)' \
	  layout '$(call four_state_sim,xcheck_tb,$(OWN_NETLIST) $(OWN_KIT_MODELS) tests/xcheck_tb.sv,netlist)'

clock-check: $(OWN_LAYOUT)
	ROC_GRADE=$(OWN_GRADE) $(PYTHON) scripts/clock_check.py --tool "$(OPENROAD)" --def $(OWN_DEF) \
	  $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --out $(OWN_DIR)/clock $(OWN_CLOCK_FLAGS)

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
	    --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(OWN_BAD)/stuck_$${macro}_run.log --stuck $$macro \
	    --macros $(BIST_MACROS); \
	done
	@! grep -q '^FAIL' $(OWN_BAD)/results.txt

# BIST with a bad macro: one instance takes a copy of its kit model with a data output bit held at
# 0. The target passes only when that run raises bist_fail with the macro's BIST_FAIL bit, and the
# run on the kit's models leaves bist_fail low.
BIST_BAD_DIR := $(OWN_DIR)/bist_bad
BIST_BAD_INSTANCE ?= u_core.u_lane_c.u_hitbuf.g_macro.u_mem
BIST_BAD_BIT ?= 17
# bit of BIST_FAIL that belongs to that instance (hit buffer of lane C)
BIST_BAD_FAIL_BIT ?= 6

$(BIST_BAD_DIR)/netlist.v $(BIST_BAD_DIR)/stuck_model.v $(BIST_BAD_DIR)/stuck_module &: $(OWN_DIR)/gate/netlist.v \
	  scripts/bist_stuck.py
	$(PYTHON) scripts/bist_stuck.py --netlist $< --instance $(BIST_BAD_INSTANCE) --bit $(BIST_BAD_BIT) \
	  --models $(OWN_KIT)/sg13g2_sram/verilog --out $(BIST_BAD_DIR)

BIST_BAD_SOURCES := $(BIST_BAD_DIR)/netlist.v $(OWN_DIR)/models/cells.v tests/gate_cells.sv $(OWN_SRAM_MODELS) \
	$(BIST_BAD_DIR)/stuck_model.v

$(BIST_BAD_DIR)/obj/Vbist_gate_tb: $(BIST_BAD_SOURCES) $(BIST_BAD_DIR)/stuck_module tests/bist_gate_tb.sv
	@mkdir -p $(@D)
	@echo "gate-level build of bist_gate_tb with $$(cat $(BIST_BAD_DIR)/stuck_module)"
	@$(OWN_VERILATOR) --binary -DSTUCK_MODEL=$$(cat $(BIST_BAD_DIR)/stuck_module) --top-module bist_gate_tb \
	  -Mdir $(@D) $(BIST_BAD_SOURCES) tests/bist_gate_tb.sv > $(BIST_BAD_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BIST_BAD_DIR)/build.log | head -20; exit 1; }

bist-gate-negative: $(OWN_DIR)/bist/obj/Vbist_gate_tb $(BIST_BAD_DIR)/obj/Vbist_gate_tb
	@good=0; bad=0; \
	$(PYTHON) scripts/bist_gate.py --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(BIST_BAD_DIR)/good_run.log \
	  --seed $(OWN_SEED) --macros $(BIST_MACROS) > $(BIST_BAD_DIR)/good.log 2>&1 || good=$$?; \
	$(PYTHON) scripts/bist_gate.py --bench $(BIST_BAD_DIR)/obj/Vbist_gate_tb --log $(BIST_BAD_DIR)/bad_run.log \
	  --seed $(OWN_SEED) --macros $(BIST_MACROS) > $(BIST_BAD_DIR)/bad.log 2>&1 || bad=$$?; \
	echo "kit models:"; cat $(BIST_BAD_DIR)/good.log; \
	echo "$(BIST_BAD_INSTANCE) with A_DOUT[$(BIST_BAD_BIT)] stuck at 0:"; cat $(BIST_BAD_DIR)/bad.log; \
	pattern="BIST_FAIL 0x0*$$(printf '%x' $$((1 << $(BIST_BAD_FAIL_BIT))))\b"; \
	if [ $$good -eq 0 ] && grep -q 'bist_fail 0,' $(BIST_BAD_DIR)/good.log \
	  && [ $$bad -ne 0 ] && grep -q 'bist_fail 1,' $(BIST_BAD_DIR)/bad.log && grep -qE "$$pattern" $(BIST_BAD_DIR)/bad.log \
	  && grep -q '^$(BIST_MACROS) macros tested' $(BIST_BAD_DIR)/bad.log; then \
	  echo "PASS bist-gate-negative: bist_fail 0 on the kit's models, 1 with the stuck bit"; \
	else echo "FAIL bist-gate-negative"; exit 1; fi
	@# the macro count, against one macro more than the chip has
	@! $(PYTHON) scripts/bist_gate.py --bench $(OWN_DIR)/bist/obj/Vbist_gate_tb --log $(BIST_BAD_DIR)/count_run.log \
	  --seed $(OWN_SEED) --macros $$(($(BIST_MACROS) + 1)) > $(BIST_BAD_DIR)/count.log 2>&1
	@grep -E "^$(BIST_MACROS) macros seen, $$(($(BIST_MACROS) + 1)) expected" $(BIST_BAD_DIR)/count.log

.PHONY: bist-gate-negative

# Pad list of the routed layout as a fragment of the integration notes, held to the specification's
# ring and to the package.
PAD_DEF ?= $(OWN_DEF)
PAD_LIST := doc/pad_list.rst
PAD_DIR := build/pads
PAD_LIBERTY := $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
PAD_PLAN := --pads 96 --supply 24 --bonded 96 --edges 30 18 30 18 --package-pins 128 --package "128-pin LQFP"
PAD_BOND := $(shell echo 'source flow/settings.tcl; puts $$bondpad_master' | tclsh)
pad_list = $(PYTHON) scripts/pad_list.py --def $(1) --lef $(OWN_LEFS) --liberty $(PAD_LIBERTY) \
	--rtl rtl/$(TOP).sv --top $(TOP) --bond-pad $(PAD_BOND) $(PAD_PLAN) --out $(2)

pad-list:
	$(call pad_list,$(PAD_DEF),$(PAD_LIST))

# a DEF without the spi_mosi pad, and one whose spi_mosi pad sits on a net that is no port
pad-list-negative:
	@mkdir -p $(PAD_DIR)
	@sed '/^ *- u_pad_spi_mosi\.u_cell /d' $(PAD_DEF) > $(PAD_DIR)/missing.def
	@sed 's/^\( *\)- spi_mosi ( PIN spi_mosi )/\1- spare_net ( PIN spi_mosi )/' $(PAD_DEF) > $(PAD_DIR)/unknown.def
	@failed=0; \
	for item in 'missing|95 pads, 96 planned' 'unknown|signal spare_net is unknown'; do \
	  name=$${item%%|*}; pattern=$${item#*|}; \
	  status=0; $(call pad_list,$(PAD_DIR)/$$name.def,$(PAD_DIR)/$$name.rst) > $(PAD_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$pattern" $(PAD_DIR)/$$name.log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$name: $$(grep -m1 "$$pattern" $(PAD_DIR)/$$name.log || tail -1 $(PAD_DIR)/$$name.log)"; \
	done; \
	test $$failed -eq 0

# Excerpts of the timing reports for the run records; RUN names the run (make timing-excerpts
# RUN=signoff-3).
TIMING_EXCERPTS ?= runs/timing/roc

# Every level at both grades. The change level's database is read where it stands, so -o keeps
# make from building the base's stages in its folder; the derivative's reports come from its own
# layout make.
ECO1_TIMING_INPUTS := $(addprefix build/eco1/pnr/,9_finish.odb roc_routed.def 9_finish.spef 9_finish_slow.spef 9_finish_fast.spef)

timing-excerpts-all: route eco1-route $(foreach corner,slow fast,build/pnr/9_finish_$(corner).spef build/eco1/pnr/9_finish_$(corner).spef) \
	  w12-spef
	@test -n "$(RUN)" || { echo "RUN names the run of these reports, for example RUN=signoff-3"; exit 1; }
	rm -f runs/timing/*.txt
	for grade in 135 150; do \
	  suffix=$$( [ $$grade = 135 ] || echo _$$grade ); \
	  $(MAKE) --no-print-directory timing-excerpts RUN=$(RUN) GRADE=$$grade TIMING_DIR=build/timing/roc_$$grade \
	    TIMING_EXCERPTS=runs/timing/roc$$suffix || exit 1; \
	  $(MAKE) --no-print-directory timing-excerpts RUN=$(RUN) GRADE=$$grade TIMING_DIR=build/timing/roc_eco1_$$grade \
	    TIMING_EXCERPTS=runs/timing/roc_eco1$$suffix PNR_DIR=build/eco1/pnr $(addprefix -o ,$(ECO1_TIMING_INPUTS)) || exit 1; \
	  $(W12_LAYOUT) timing-excerpts RUN=$(RUN) GRADE=$$grade TIMING_DIR=build/timing/roc_w12_$$grade \
	    TIMING_EXCERPTS=runs/timing/roc_w12$$suffix || exit 1; \
	done

timing-excerpts: timing-reports
	@test -n "$(RUN)" || { echo "RUN names the run of these reports, for example RUN=signoff-3"; exit 1; }
	$(PYTHON) scripts/timing_excerpts.py --reports $(TIMING_DIR) --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) --run $(RUN) --out $(TIMING_EXCERPTS)

# a report without its hold path, and one with a clock gate's enable untimed
timing-excerpts-negative: timing-reports
	@mkdir -p $(TIMING_DIR)/bad
	@for report in $(TIMING_REPORTS); do cp $$report $(TIMING_DIR)/bad/; done
	@sed -i '/^== hold path func slow/,$$d' $(TIMING_DIR)/bad/func_slow.rpt
	@status=0; $(PYTHON) scripts/timing_excerpts.py --reports $(TIMING_DIR)/bad --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) --run route-0 --out $(TIMING_DIR)/bad/excerpts > $(TIMING_DIR)/bad/run.log 2>&1 \
	  || status=$$?; \
	grep -m1 'no hold path section' $(TIMING_DIR)/bad/run.log && test $$status -ne 0
	@cp $(TIMING_DIR)/func_slow.rpt $(TIMING_DIR)/bad/func_slow.rpt
	@sed -i -E 's/^(clock gates [0-9]+, enables timed )[0-9]+ setup/\10 setup/' $(TIMING_DIR)/bad/func_slow.rpt
	@grep -q 'enables timed 0 setup' $(TIMING_DIR)/bad/func_slow.rpt
	@status=0; $(PYTHON) scripts/timing_excerpts.py --reports $(TIMING_DIR)/bad --modes $(TIMING_MODES) \
	  --corners $(TIMING_CORNERS) --run route-0 --out $(TIMING_DIR)/bad/excerpts > $(TIMING_DIR)/bad/gates.log 2>&1 \
	  || status=$$?; \
	grep -m1 'untimed gate enables' $(TIMING_DIR)/bad/gates.log && test $$status -ne 0

# Figures of one run for the integration notes, from the full sign-off report, the logs of the own
# checks, the timing reports and the chain file; RUN names the run.
INTEGRATION_FIGURES := doc/integration_figures.rst
SIGNOFF_REPORT ?= build/signoff/full/report.json
integration_figures = $(PYTHON) scripts/integration_figures.py --run $(1) --signoff $(SIGNOFF_REPORT) \
	--idle-log $(2) --bist-log $(OWN_DIR)/bist-gate.log --timing $(TIMING_DIR) --chains $(OWN_CHAINS) --out $(3)

integration-figures: $(TIMING_REPORTS)
	@test -n "$(RUN)" || { echo "RUN names the run of these figures, for example RUN=signoff-3"; exit 1; }
	$(call integration_figures,$(RUN),$(OWN_DIR)/idle-power.log,$(INTEGRATION_FIGURES))

# an idle-power log whose check failed
integration-figures-negative: $(TIMING_REPORTS)
	@mkdir -p $(OWN_BAD)
	@sed 's/^OWN idle-power PASS /OWN idle-power FAIL /' $(OWN_DIR)/idle-power.log > $(OWN_BAD)/idle-power.log
	@status=0; $(call integration_figures,route-0,$(OWN_BAD)/idle-power.log,$(OWN_BAD)/figures.rst) \
	  > $(OWN_BAD)/figures.log 2>&1 || status=$$?; \
	grep -m1 'no passing idle-power result' $(OWN_BAD)/figures.log && test $$status -ne 0

.PHONY: pad-list pad-list-negative timing-excerpts timing-excerpts-all timing-excerpts-negative integration-figures \
	integration-figures-negative

# Hold multiplexers of the synthesized netlist, by unit and by enable. The count stops on a
# cell whose function it cannot read, which the negative run shows with a made-up cell.
HOLD_MUX_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HOLD_MUX = $(PYTHON) scripts/hold_mux.py --lib $(HOLD_MUX_LIB)

.PHONY: hold-mux hold-mux-negative

# At least three quarters of release 1.0's 7,854 (runs/holdmux-1.rst) must be gone.
HOLD_MUX_LIMIT ?= 1963

hold-mux: $(SYNTH_NETLIST)
	$(HOLD_MUX) $< --out $(SYNTH_DIR)/hold_mux.txt --groups $(SYNTH_DIR)/hold_mux_groups.csv \
	  --registers $(SYNTH_DIR)/hold_mux_registers.csv
	@total=$$(awk '$$1 == "total" { print $$NF }' $(SYNTH_DIR)/hold_mux.txt); \
	  test -n "$$total" || { echo "no total in $(SYNTH_DIR)/hold_mux.txt"; exit 1; }; \
	  echo "hold multiplexers: $$total, at most $(HOLD_MUX_LIMIT)"; test "$$total" -le $(HOLD_MUX_LIMIT)

hold-mux-negative: $(SYNTH_NETLIST)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_9 /' $< > $(SYNTH_DIR)/hold_mux_bad.v
	grep -q '^  sg13g2_nand2_9 ' $(SYNTH_DIR)/hold_mux_bad.v
	if $(HOLD_MUX) $(SYNTH_DIR)/hold_mux_bad.v --out $(SYNTH_DIR)/hold_mux_bad.txt > $(SYNTH_DIR)/hold_mux_bad.log 2>&1; then \
	  echo "the count took an unknown cell"; exit 1; fi
	grep 'no function for cell sg13g2_nand2_9' $(SYNTH_DIR)/hold_mux_bad.log
	if $(MAKE) --no-print-directory hold-mux HOLD_MUX_LIMIT=100 > $(SYNTH_DIR)/hold_mux_limit.log 2>&1; then \
	  echo "the count passed a limit of 100"; exit 1; fi
	grep 'at most 100' $(SYNTH_DIR)/hold_mux_limit.log

# Clock gates and clock-tree buffers of the routed layout, for the release
# records; clock-cells-negative shows that a DEF cut short is refused.
.PHONY: clock-cells clock-cells-negative

clock-cells: $(ROUTED_DEF)
	$(PYTHON) scripts/clock_cells.py $<

clock-cells-negative: $(ROUTED_DEF)
	@mkdir -p build/clock_cells
	sed '/^END COMPONENTS/,$$d' $< > build/clock_cells/cut.def
	if $(PYTHON) scripts/clock_cells.py build/clock_cells/cut.def; then \
	  echo "the count took a DEF cut short"; exit 1; fi
