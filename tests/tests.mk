UNIT_DIR := build/unit
UNIT_THREADS ?= 4
UNIT_TESTS := latency merge_order align frame_close frame_gap
UNIT_CASES := tests/cases/unit

# kit models, compiled from the PDK in place
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := $(foreach w,32 48 64,$(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(w)_c2_bm_bist.v) \
	$(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(UNIT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(UNIT_THREADS)

# the frame assembler alone, with its clock gate and CRC
UNIT_ASSEMBLER_RTL := rtl/roc_pkg.sv rtl/roc_clock_gate.sv rtl/roc_frame_crc.sv
UNIT_CELLS := $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit unit-build unit-cases unit-cases-check unit-negative

unit-cases: tests/gen_unit_cases.py rtl/roc_pkg.sv
	$(PYTHON) tests/gen_unit_cases.py --out $(UNIT_CASES)

# the committed stimulus must be what the generator writes for this RTL
unit-cases-check: tests/gen_unit_cases.py rtl/roc_pkg.sv
	@mkdir -p $(UNIT_DIR)
	rm -rf $(UNIT_DIR)/cases
	$(PYTHON) tests/gen_unit_cases.py --out $(UNIT_DIR)/cases > /dev/null
	diff -r $(UNIT_CASES) $(UNIT_DIR)/cases

$(UNIT_DIR)/latency/Vlatency_tb: tests/latency_tb.sv $(RTL_FILES)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module latency_tb -Mdir $(@D) $(RTL_FILES) $(UNIT_MODELS) tests/latency_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -E '%Error' $(@D)/build.log | head -20; exit 1; }

$(UNIT_DIR)/align/Valign_tb: tests/align_tb.sv $(RTL_FILES)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module align_tb -Mdir $(@D) $(RTL_FILES) $(UNIT_MODELS) tests/align_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -E '%Error' $(@D)/build.log | head -20; exit 1; }

$(UNIT_DIR)/merge_order/Vmerge_order_tb: tests/merge_order_tb.sv rtl/roc_pkg.sv rtl/roc_merge_node.sv rtl/roc_merge.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module merge_order_tb -Mdir $(@D) rtl/roc_pkg.sv rtl/roc_merge_node.sv \
	  rtl/roc_merge.sv tests/merge_order_tb.sv \
	  > $(@D)/build.log 2>&1 || { grep -E '%Error' $(@D)/build.log | head -20; exit 1; }

# $(call unit_build,DIR,TOP,FILES)
define unit_build
@mkdir -p $(1)
$(UNIT_VERILATOR) --top-module $(2) -Mdir $(1) $(3) \
  > $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

$(UNIT_DIR)/frame_close/Vframe_close_tb: tests/frame_close_tb.sv $(UNIT_ASSEMBLER_RTL) rtl/roc_frame_assembler.sv
	$(call unit_build,$(@D),frame_close_tb,$(UNIT_ASSEMBLER_RTL) rtl/roc_frame_assembler.sv \
	  $(addprefix -v ,$(UNIT_CELLS)) tests/frame_close_tb.sv)

$(UNIT_DIR)/frame_gap/Vframe_gap_tb: tests/frame_gap_tb.sv $(RTL_FILES)
	$(call unit_build,$(@D),frame_gap_tb,$(RTL_FILES) $(UNIT_MODELS) tests/frame_gap_tb.sv)

unit-build: $(foreach t,$(UNIT_TESTS),$(UNIT_DIR)/$(t)/V$(t)_tb)

# Released faults of the frame unit. Each patch takes a fixed file back to its released
# version, and is applied to a copy as exactly as the change level's patches are.
UNIT_FAULTS := $(UNIT_DIR)/faults

$(UNIT_FAULTS)/%/patched: tests/faults/%.patch $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $$(sed -n 's|^+++ b/||p' $<) $(@D)/
	patch -p1 -d $(@D) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $< > $(@D)/patch.log
	! grep -E 'offset|fuzz' $(@D)/patch.log
	touch $@

$(UNIT_FAULTS)/close_timer/Vframe_close_tb: $(UNIT_FAULTS)/close_timer/patched tests/frame_close_tb.sv
	$(call unit_build,$(@D),frame_close_tb,$(UNIT_ASSEMBLER_RTL) $(@D)/rtl/roc_frame_assembler.sv \
	  $(addprefix -v ,$(UNIT_CELLS)) tests/frame_close_tb.sv)

$(UNIT_FAULTS)/port_gap/Vframe_gap_tb $(UNIT_FAULTS)/port_slot/Vframe_gap_tb: $(UNIT_FAULTS)/%/Vframe_gap_tb: \
	  $(UNIT_FAULTS)/%/patched tests/frame_gap_tb.sv
	$(call unit_build,$(@D),frame_gap_tb,$(filter-out rtl/roc_frame_port.sv,$(RTL_FILES)) \
	  $(@D)/rtl/roc_frame_port.sv $(UNIT_MODELS) tests/frame_gap_tb.sv)

# A run passes only with exit status 0 and TEST PASS as its last line. The time-out stops
# a hung run, which then fails and says so. It guards against a hang, not a slow host: the
# longest run takes 15 s on an idle host and over 20 s beside the bench's compiles, so it
# is set well above that.
UNIT_SECONDS ?= 180

# $(call unit_run,TEST,ARGUMENTS,LOG[,DIR]) runs the build in DIR, by default the test's own.
define unit_run
start=$$(date +%s.%N); \
status=0; \
timeout $(UNIT_SECONDS) $(or $(4),$(UNIT_DIR)/$(1))/V$(1)_tb $(2) > $(or $(4),$(UNIT_DIR)/$(1))/$(3).log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status -eq 124 ]; then echo "ERROR time-out: stopped after $(UNIT_SECONDS) s" >> $(or $(4),$(UNIT_DIR)/$(1))/$(3).log; fi; \
last=$$(grep -v '^- ' $(or $(4),$(UNIT_DIR)/$(1))/$(3).log | tail -1 || true); \
if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ]; then verdict=PASS; else verdict=FAIL; fi;
endef

# A run is test|arguments|log. The alignment runs take each grade at its skew limit of
# 5T - 10 ns, with the pointer crossing bound and a late synchronizer added on the latest lane.
# The frame close runs take three frame lengths.
UNIT_RUNS := 'latency||run' 'merge_order||run' \
	$(foreach s,1 2 3,'align|+period_ns=6.667 +skew_ns=23 +crossing_ns=6 +late_sync=1 +seed=$(s)|run_150_$(s)') \
	$(foreach s,1 2 3,'align|+period_ns=7.407 +skew_ns=27 +crossing_ns=6 +late_sync=1 +seed=$(s)|run_135_$(s)') \
	'frame_close|+seed=1 +frame_k=8|run_1' 'frame_close|+seed=2 +frame_k=9|run_2' \
	'frame_close|+seed=3 +frame_k=12|run_3' \
	$(foreach s,1 2,'frame_gap|+seed=$(s)|run_$(s)')

unit: unit-cases-check unit-build
	@failed=0; \
	for item in $(UNIT_RUNS); do \
	  test=$${item%%|*}; rest=$${item#*|}; args=$${rest%%|*}; log=$${rest#*|}; \
	  $(call unit_run,$${test},$${args},$${log}) \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-4s %-12s %-62s %6.2f s\n' $$verdict $$test "$$args" $$seconds; \
	  grep -E '^(FIGURE|ERROR)' $(UNIT_DIR)/$$test/$$log.log | head -8 || true; \
	done; \
	test $$failed -eq 0

# Each bad input must make its test fail with the given message: a latency bound of 20
# cycles, a model lane whose watermark is not delayed by its write-to-head latency, a
# frame-bit skew at 150 MHz that puts a lane's frame bit past the alignment window, the
# two released faults of the frame unit, and the sign-off mutant that the locked bench leaves
# alive in the port (the low word of a run start's slot counted wrong). An item is
# test|arguments|folder|message, with the folder under $(UNIT_DIR) that holds the build.
UNIT_NEGATIVE_RUNS := 'latency|+bound=20|latency|latency .* above 20' \
	'merge_order|+early_lane=1|merge_order|out of order' \
	'align|+period_ns=6.667 +skew_ns=45 +seed=1|align|lane .* timed out' \
	'frame_close|+seed=1 +frame_k=8|faults/close_timer|hits left the sorter after the close of their frame' \
	'frame_gap|+seed=1|faults/port_gap|low words between a trailer and the next header' \
	'frame_gap|+seed=1|faults/port_slot|low words between a trailer and the next header'

unit-negative: unit-build $(UNIT_FAULTS)/close_timer/Vframe_close_tb $(UNIT_FAULTS)/port_gap/Vframe_gap_tb \
	  $(UNIT_FAULTS)/port_slot/Vframe_gap_tb
	@failed=0; \
	for item in $(UNIT_NEGATIVE_RUNS); do \
	  test=$${item%%|*}; rest=$${item#*|}; args=$${rest%%|*}; rest=$${rest#*|}; folder=$${rest%%|*}; \
	  pattern=$${rest#*|}; \
	  $(call unit_run,$${test},$${args},negative,$(UNIT_DIR)/$${folder}) \
	  if [ $$verdict = FAIL ] && grep -qE "^ERROR .*$$pattern" $(UNIT_DIR)/$$folder/negative.log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-12s %-18s %-32s %6.2f s\n' $$result $$test $$folder "$$args" $$seconds; \
	  grep -E '^ERROR' $(UNIT_DIR)/$$folder/negative.log | head -3 || true; \
	done; \
	test $$failed -eq 0
