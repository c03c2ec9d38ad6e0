BENCH_DIR := build/bench
BENCH_RUNS := workload saturate bist resets spi phases stopclk wrap disable cfd sparse testmode
BENCH_PERIOD_NS := 7.407
BENCH_THREADS ?= 4

BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
BENCH_SOURCES := $(BENCH_FILES) $(wildcard tb/*.svh)

# kit models for the bench's own builds, compiled from the PDK in place
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(foreach w,32 48 64,$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(w)_c2_bm_bist.v) \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

CASES := tests/cases
CASE_SOURCES := model/gen_cases.py model/roc_model.py model/roc_templates.py rtl/roc_pkg.sv

.PHONY: cases cases-check bench bench-build bench-negative

cases: $(CASE_SOURCES)
	$(PYTHON) model/gen_cases.py --out $(CASES)

# the committed cases must be what the generator writes
cases-check: $(CASE_SOURCES)
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	for run in $(BENCH_RUNS); do diff -r $(CASES)/$$run $(BENCH_DIR)/cases/$$run || exit 1; done

$(BENCH_DIR)/obj/Vroc_tb: $(BENCH_SOURCES) $(RTL_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(BENCH_THREADS) --top-module roc_tb $(addprefix -I,$(BENCH_INCS)) \
	  -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

bench-build: $(BENCH_DIR)/obj/Vroc_tb

# every run, each passing only with BENCH PASS as the last line before the
# simulator's own report
bench: $(BENCH_DIR)/obj/Vroc_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vroc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-9s %6.2f s\n' $$verdict $$run $$seconds; \
	  grep -E '^(FIGURE|ERROR)' $(BENCH_DIR)/$$run.log | head -8 || true; \
	done; \
	test $$failed -eq 0

# The fit queue run of the test-mode bench, against cases that expect no window
# dropped where the model drops two. It must fail on the drop count.
NEGATIVE_DIR := $(BENCH_DIR)/negative

bench-negative: $(BENCH_DIR)/obj/Vroc_tb
	rm -rf $(NEGATIVE_DIR)
	mkdir -p $(NEGATIVE_DIR)
	cp -r $(CASES)/testmode $(NEGATIVE_DIR)/
	awk '/^\/\// { print; next } { if (line++ == 49) print "00000000"; else print }' \
	  $(CASES)/testmode/seg.hex > $(NEGATIVE_DIR)/testmode/seg.hex
	! cmp -s $(CASES)/testmode/seg.hex $(NEGATIVE_DIR)/testmode/seg.hex
	$(BENCH_DIR)/obj/Vroc_tb +test=testmode +cases=$(NEGATIVE_DIR) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(NEGATIVE_DIR)/testmode.log 2>&1 || true
	grep -E '^ERROR' $(NEGATIVE_DIR)/testmode.log | head -3
	grep -q '^ERROR .*2 hits dropped in an uncontended run, the model drops 0' $(NEGATIVE_DIR)/testmode.log
	test "$$(grep -v '^- ' $(NEGATIVE_DIR)/testmode.log | tail -1)" = "BENCH FAIL"
