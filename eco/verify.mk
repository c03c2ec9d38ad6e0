comma := ,

ECO1_UNIT_DIR ?= build/eco1/unit
ECO1_BENCH_DIR ?= build/eco1/bench
ECO1_UNIT_SECONDS := 20
# per-file compile options of the change's bench builds (tests/bench_build.mk says why)
BENCH_BUILD_FLAGS = -MAKEFLAGS "-f $(CURDIR)/tests/bench_build.mk"

ECO1_UNIT_RTL = $(addprefix $(ECO1_SRC)/rtl/,roc_pkg.sv roc_clock_gate.sv roc_frame_crc.sv)
ECO1_UNIT_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: eco1-unit eco1-unit-negative eco1-bench-negative eco1-frame-unit

# $(call eco1_unit_build,DIR,ASSEMBLER)
define eco1_unit_build
@mkdir -p $(1)
$(UNIT_VERILATOR) --top-module lane_drop_tb -Mdir $(1) $(ECO1_UNIT_RTL) $(2) \
  $(addprefix -v ,$(ECO1_UNIT_CELLS)) eco/lane_drop_tb.sv \
  > $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

# $(call eco1_unit_run,DIR) sets verdict to PASS on exit status 0 with TEST PASS as the last line
define eco1_unit_run
status=0; \
timeout $(ECO1_UNIT_SECONDS) $(1)/Vlane_drop_tb > $(1)/run.log 2>&1 || status=$$?; \
if [ $$status -eq 124 ]; then echo "ERROR time-out: stopped after $(ECO1_UNIT_SECONDS) s" >> $(1)/run.log; fi; \
last=$$(grep -v '^- ' $(1)/run.log | tail -1 || true); \
if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ]; then verdict=PASS; else verdict=FAIL; fi;
endef

eco1-unit: eco1-src
	$(call eco1_unit_build,$(ECO1_UNIT_DIR)/patched,$(ECO1_SRC)/rtl/roc_frame_assembler.sv)
	@$(call eco1_unit_run,$(ECO1_UNIT_DIR)/patched) \
	grep -E '^(ERROR|lane [0-9]|[0-9]+ empty)' $(ECO1_UNIT_DIR)/patched/run.log | head -24 || true; \
	echo "$$verdict lane_drop"; \
	test $$verdict = PASS

# the frame unit's close and gap tests on the change level's sources
eco1-frame-unit: eco1-src
	$(call unit_build,$(ECO1_UNIT_DIR)/frame_close,frame_close_tb,$(ECO1_UNIT_RTL) \
	  $(ECO1_SRC)/rtl/roc_frame_assembler.sv $(addprefix -v ,$(ECO1_UNIT_CELLS)) tests/frame_close_tb.sv)
	$(call unit_build,$(ECO1_UNIT_DIR)/frame_gap,frame_gap_tb,$(ECO1_RTL) $(UNIT_MODELS) tests/frame_gap_tb.sv)
	@failed=0; \
	for item in 'frame_close|+seed=1 +frame_k=8|run_1' 'frame_close|+seed=3 +frame_k=12|run_3' \
	    'frame_gap|+seed=1|run_1'; do \
	  test=$${item%%|*}; rest=$${item#*|}; args=$${rest%%|*}; log=$${rest#*|}; \
	  $(call unit_run,$${test},$${args},$${log},$(ECO1_UNIT_DIR)/$${test}) \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-4s %-12s %-28s %6.2f s\n' $$verdict $$test "$$args" $$seconds; \
	  grep -E '^(FIGURE|ERROR)' $(ECO1_UNIT_DIR)/$$test/$$log.log | head -6 || true; \
	done; \
	test $$failed -eq 0

# The flag logic of the patched assembler takes the lane drops a cycle late: every line that
# the patch adds reads a registered copy of drop. A drop in the cycle before a header then
# shows in the header after it, and the unit test must fail on a header's lane bits.
eco1-unit-negative: eco1-src
	@mkdir -p $(ECO1_UNIT_DIR)/negative
	perl -e 'open(my $$base, "<", shift) or die; my %old = map { $$_ => 1 } <$$base>; my $$done = 0;' \
	  -e 'while (<>) { if (!$$done && /^  localparam int TS_LSB/) { print "  logic [3:0] drop_late;\n\n  always_ff \@(posedge clk) drop_late <= drop;\n\n"; $$done = 1 }' \
	  -e 's/\bdrop\b/drop_late/g unless $$old{$$_}; print }' \
	  rtl/roc_frame_assembler.sv $(ECO1_SRC)/rtl/roc_frame_assembler.sv > $(ECO1_UNIT_DIR)/negative/roc_frame_assembler.sv
	test "$$(grep -c '\<drop_late\>' $(ECO1_UNIT_DIR)/negative/roc_frame_assembler.sv)" -gt 2
	$(call eco1_unit_build,$(ECO1_UNIT_DIR)/negative,$(ECO1_UNIT_DIR)/negative/roc_frame_assembler.sv)
	@$(call eco1_unit_run,$(ECO1_UNIT_DIR)/negative) \
	grep -E '^ERROR' $(ECO1_UNIT_DIR)/negative/run.log | head -3 || true; \
	test $$verdict = FAIL; \
	grep -qE '^ERROR .*header [0-9]+ .* reports lanes [01]+, expected' $(ECO1_UNIT_DIR)/negative/run.log; \
	echo "PASS lane_drop fails on the late drop"

# The bench of the level against two bad chips. With one lane bit of a header flipped on
# the way in, the saturating run must fail on that frame's CRC. On the base RTL, which
# sends the lane bits as 0, the runs with drops must fail on the bits.
ECO1_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO1_BENCH_INCS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["inc"]))')

$(ECO1_BENCH_DIR)/patched/obj/Vroc_tb: $(ECO1_SRC)/patched tests/bench_build.mk
	@mkdir -p $(ECO1_BENCH_DIR)/patched
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(BENCH_THREADS) $(BENCH_BUILD_FLAGS) --top-module roc_tb $(addprefix -I,$(ECO1_BENCH_INCS)) \
	  -Mdir $(@D) $(ECO1_RTL) $(BENCH_MODELS) $(ECO1_BENCH_FILES) \
	  > $(ECO1_BENCH_DIR)/patched/build.log 2>&1 || { grep -E '%Error' $(ECO1_BENCH_DIR)/patched/build.log | head -20; exit 1; }

$(ECO1_BENCH_DIR)/base/obj/Vroc_tb: $(ECO1_SRC)/patched $(RTL_FILES) tests/bench_build.mk
	@mkdir -p $(ECO1_BENCH_DIR)/base
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(BENCH_THREADS) $(BENCH_BUILD_FLAGS) --top-module roc_tb $(addprefix -I,$(ECO1_BENCH_INCS)) \
	  -Mdir $(@D) $(RTL_FILES) $(BENCH_MODELS) $(ECO1_BENCH_FILES) \
	  > $(ECO1_BENCH_DIR)/base/build.log 2>&1 || { grep -E '%Error' $(ECO1_BENCH_DIR)/base/build.log | head -20; exit 1; }

# $(call eco1_bench_fails,DIR,PLUSARGS,LOG,PATTERN)
define eco1_bench_fails
$(1)/obj/Vroc_tb $(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(3).log 2>&1 || true
grep -E '^ERROR' $(1)/$(3).log | head -3
test "$$(grep -v '^- ' $(1)/$(3).log | tail -1)" = "BENCH FAIL"
grep -qE '^ERROR .*$(4)' $(1)/$(3).log
endef

eco1-bench-negative: eco1-src $(ECO1_BENCH_DIR)/patched/obj/Vroc_tb $(ECO1_BENCH_DIR)/base/obj/Vroc_tb
	$(call eco1_bench_fails,$(ECO1_BENCH_DIR)/patched,+test=saturate +flip_drop_bit,flipped,CRC [0-9a-f]+$(comma) computed)
	$(call eco1_bench_fails,$(ECO1_BENCH_DIR)/base,+test=saturate,saturate,headers report drops of lanes 0000$(comma) expected 1111)
	$(call eco1_bench_fails,$(ECO1_BENCH_DIR)/base,+test=testmode,testmode,headers report drops of lanes 0000$(comma) expected)
