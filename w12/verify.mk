comma := ,

W12_CASES := build/w12/cases
W12_UNIT_DIR := build/w12/unit
W12_BENCH_DIR := build/w12/bench

.PHONY: w12-cases w12-model-check w12-unit w12-unit-build w12-unit-negative w12-bench w12-bench-negative \
	check-w12-bench check-w12-unit

# kit models of the derivative's builds: the base's, with the 512x32 templates
W12_MODELS := $(UNIT_MODELS) $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# cases
$(W12_CASES)/done: $(W12_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(W12_SRC)/model/gen_cases.py --out $(@D) > $(@D)/notes.txt
	touch $@

w12-cases: $(W12_CASES)/done

# the model's self-test, then the RTL package's window and identifier against the model's
w12-model-check: w12-src
	$(PYTHON) $(W12_SRC)/model/roc_model.py
	cd $(W12_SRC)/model && $(PYTHON) -c 'import re, roc_model as m; \
	  text = open("../rtl/roc_pkg.sv").read(); \
	  window = m.window_depth("../rtl/roc_pkg.sv"); \
	  found = re.search(r"CHIP_ID\s*=\s*16.h([0-9A-Fa-f]{4})", text); \
	  assert window == m.WINDOW, "RTL window %d, model %d" % (window, m.WINDOW); \
	  assert found and int(found.group(1), 16) == m.CHIP_ID, "RTL identifier %s, model %04X" % (found and found.group(1), m.CHIP_ID); \
	  print("RTL package: W = %d, ID 0x%04X, as the model" % (window, m.CHIP_ID))'

# unit benches on the derivative's sources
W12_TESTS := $(W12_SRC)/tests
W12_MERGE_RTL = $(addprefix $(W12_SRC)/rtl/,roc_pkg.sv roc_merge_node.sv roc_merge.sv)
W12_DROP_RTL = $(addprefix $(W12_SRC)/rtl/,roc_pkg.sv roc_clock_gate.sv roc_frame_crc.sv)

# $(call w12_unit_build,DIR,TOP,FILES)
define w12_unit_build
@mkdir -p $(1)
$(UNIT_VERILATOR) --top-module $(2) -Mdir $(1) $(3) \
  > $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

$(W12_UNIT_DIR)/cases/latency.hex: $(W12_SRC)/patched
	@mkdir -p $(@D)
	$(PYTHON) $(W12_TESTS)/gen_unit_cases.py --out $(@D)

$(W12_UNIT_DIR)/latency/Vlatency_tb: $(W12_SRC)/patched
	$(call w12_unit_build,$(@D),latency_tb,$(W12_RTL) $(W12_MODELS) $(W12_TESTS)/latency_tb.sv)

$(W12_UNIT_DIR)/align/Valign_tb: $(W12_SRC)/patched
	$(call w12_unit_build,$(@D),align_tb,$(W12_RTL) $(W12_MODELS) $(W12_TESTS)/align_tb.sv)

$(W12_UNIT_DIR)/merge_order/Vmerge_order_tb: $(W12_SRC)/patched
	$(call w12_unit_build,$(@D),merge_order_tb,$(W12_MERGE_RTL) $(W12_TESTS)/merge_order_tb.sv)

$(W12_UNIT_DIR)/burst/Vburst_tb: $(W12_SRC)/patched w12/burst_tb.sv
	$(call w12_unit_build,$(@D),burst_tb,$(W12_RTL) $(W12_MODELS) w12/burst_tb.sv)

$(W12_UNIT_DIR)/lane_drop/Vlane_drop_tb: $(W12_SRC)/patched eco/lane_drop_tb.sv
	$(call w12_unit_build,$(@D),lane_drop_tb,$(W12_DROP_RTL) $(W12_SRC)/rtl/roc_frame_assembler.sv \
	  $(addprefix -v ,$(ECO1_UNIT_CELLS)) eco/lane_drop_tb.sv)

$(W12_UNIT_DIR)/frame_close/Vframe_close_tb: $(W12_SRC)/patched
	$(call w12_unit_build,$(@D),frame_close_tb,$(W12_DROP_RTL) $(W12_SRC)/rtl/roc_frame_assembler.sv \
	  $(addprefix -v ,$(ECO1_UNIT_CELLS)) $(W12_TESTS)/frame_close_tb.sv)

$(W12_UNIT_DIR)/frame_gap/Vframe_gap_tb: $(W12_SRC)/patched
	$(call w12_unit_build,$(@D),frame_gap_tb,$(W12_RTL) $(W12_MODELS) $(W12_TESTS)/frame_gap_tb.sv)

W12_UNIT_TESTS := latency align merge_order burst lane_drop frame_close frame_gap

w12-unit-build: $(foreach t,$(W12_UNIT_TESTS),$(W12_UNIT_DIR)/$(t)/V$(t)_tb) $(W12_UNIT_DIR)/cases/latency.hex

# $(call w12_unit_run,DIR,TOP,ARGUMENTS,LOG) sets verdict to PASS on exit status 0 with TEST PASS as
# the last line, and stops a hung run after UNIT_SECONDS, as tests/tests.mk does.
define w12_unit_run
start=$$(date +%s.%N); \
status=0; \
timeout $(UNIT_SECONDS) $(1)/V$(2)_tb $(3) > $(1)/$(4).log 2>&1 || status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status -eq 124 ]; then echo "ERROR time-out: stopped after $(UNIT_SECONDS) s" >> $(1)/$(4).log; fi; \
last=$$(grep -v '^- ' $(1)/$(4).log | tail -1 || true); \
if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ]; then verdict=PASS; else verdict=FAIL; fi;
endef

# A run is test|arguments|log. The burst runs at both grades; the alignment and frame runs are
# those of the base, the alignment runs at each grade's skew limit.
W12_UNIT_RUNS := 'latency|+cases=$(W12_UNIT_DIR)/cases|run' 'merge_order||run' 'lane_drop||run' \
	'burst|+period_ns=7.407|run_135' 'burst|+period_ns=6.667|run_150' \
	$(foreach s,1 2 3,'align|+period_ns=6.667 +skew_ns=23 +crossing_ns=6 +late_sync=1 +seed=$(s)|run_150_$(s)') \
	$(foreach s,1 2 3,'align|+period_ns=7.407 +skew_ns=27 +crossing_ns=6 +late_sync=1 +seed=$(s)|run_135_$(s)') \
	'frame_close|+seed=1 +frame_k=8|run_1' 'frame_close|+seed=2 +frame_k=9|run_2' \
	'frame_close|+seed=3 +frame_k=12|run_3' \
	$(foreach s,1 2,'frame_gap|+seed=$(s)|run_$(s)')

w12-unit: w12-unit-build
	@failed=0; \
	for item in $(W12_UNIT_RUNS); do \
	  test=$${item%%|*}; rest=$${item#*|}; args=$${rest%%|*}; log=$${rest#*|}; \
	  $(call w12_unit_run,$(W12_UNIT_DIR)/$${test},$${test},$${args},$${log}) \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-4s %-12s %-62s %6.2f s\n' $$verdict $$test "$$args" $$seconds; \
	  grep -E '^(FIGURE|ERROR)' $(W12_UNIT_DIR)/$$test/$$log.log | head -8 || true; \
	done; \
	test $$failed -eq 0

# Bad inputs. Each item is test|arguments|folder|message: the latency bound one cycle under the
# derivative's 28 cycles, lane hits written five cycles late (33 cycles against the bound of 32),
# a window store of W + 3 that loses the seventh and eighth window of each burst, the lane drop
# flags taken a cycle late, the base's negative runs of the merge order and the alignment, and
# the two released faults of the frame unit.
W12_NEGATIVE := $(W12_UNIT_DIR)/negative
W12_NEGATIVE_RUNS := 'latency|+cases=$(W12_UNIT_DIR)/cases +bound=27|latency|latency [0-9]+ cycles above 27' \
	'latency|+cases=$(W12_UNIT_DIR)/cases|late_hits|latency [0-9]+ cycles above 32' \
	'burst|+period_ns=7.407|short_store|burst of lane A at P 0 gave hits' \
	'lane_drop||late_drop|header [0-9]+ .* reports lanes [01]+, expected' \
	'merge_order|+early_lane=1|merge_order|out of order' \
	'align|+period_ns=6.667 +skew_ns=45 +seed=1|align|lane .* timed out' \
	'frame_close|+seed=1 +frame_k=8|close_timer|hits left the sorter after the close of their frame' \
	'frame_gap|+seed=1|port_gap|low words between a trailer and the next header'

$(W12_NEGATIVE)/late_hits/roc_lane.sv: $(W12_SRC)/patched
	@mkdir -p $(@D)
	perl -0pe 's/(\.write_valid\s*\()fit_hit_valid\)/$${1}late_valid[4])/ or die "no write_valid"; \
	  s/(\.write_data\s*\()fit_hit_data\)/$${1}late_data[4])/ or die "no write_data"; \
	  s/(  logic \[HIT_BITS-1:0\] fit_hit_data;\n)/$$1  logic [4:0] late_valid;\n  logic [4:0][HIT_BITS-1:0] late_data;\n\n  always_ff \@(posedge clk) begin\n    late_valid <= {late_valid[3:0], fit_hit_valid};\n    late_data <= {late_data[3:0], fit_hit_data};\n  end\n/ or die "no fit_hit_data"' \
	  $(W12_SRC)/rtl/roc_lane.sv > $@

$(W12_NEGATIVE)/short_store/roc_pkg.sv: $(W12_SRC)/patched
	@mkdir -p $(@D)
	sed -E 's/(localparam int STORE_DEPTH = )WINDOW \+ 6;/\1WINDOW + 3;/' $(W12_SRC)/rtl/roc_pkg.sv > $@
	grep -q 'STORE_DEPTH = WINDOW + 3;' $@

# the change level's late drop, as eco1-unit-negative makes it, on the derivative's assembler
$(W12_NEGATIVE)/late_drop/roc_frame_assembler.sv: $(W12_SRC)/patched
	@mkdir -p $(@D)
	perl -e 'open(my $$base, "<", shift) or die; my %old = map { $$_ => 1 } <$$base>; my $$done = 0;' \
	  -e 'while (<>) { if (!$$done && /^  localparam int TS_LSB/) { print "  logic [3:0] drop_late;\n\n  always_ff \@(posedge clk) drop_late <= drop;\n\n"; $$done = 1 }' \
	  -e 's/\bdrop\b/drop_late/g unless $$old{$$_}; print }' \
	  rtl/roc_frame_assembler.sv $(W12_SRC)/rtl/roc_frame_assembler.sv > $@
	test "$$(grep -c '\<drop_late\>' $@)" -gt 2

# The base's fault patches on the derivative's copies. The change level's lane flags move the
# assembler's lines, so an offset is taken here, and still no fuzzy match.
$(W12_NEGATIVE)/%/patched: tests/faults/%.patch $(W12_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(W12_SRC) && cp --parents $$(sed -n 's|^+++ b/||p' $(CURDIR)/$<) $(CURDIR)/$(@D)/
	patch -p1 -d $(@D) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $< > $(@D)/patch.log
	! grep -E 'fuzz' $(@D)/patch.log
	touch $@

$(W12_NEGATIVE)/close_timer/Vframe_close_tb: $(W12_NEGATIVE)/close_timer/patched
	$(call w12_unit_build,$(@D),frame_close_tb,$(W12_DROP_RTL) $(@D)/rtl/roc_frame_assembler.sv \
	  $(addprefix -v ,$(ECO1_UNIT_CELLS)) $(W12_TESTS)/frame_close_tb.sv)

$(W12_NEGATIVE)/port_gap/Vframe_gap_tb: $(W12_NEGATIVE)/port_gap/patched
	$(call w12_unit_build,$(@D),frame_gap_tb,$(filter-out %/roc_frame_port.sv,$(W12_RTL)) \
	  $(@D)/rtl/roc_frame_port.sv $(W12_MODELS) $(W12_TESTS)/frame_gap_tb.sv)

$(W12_NEGATIVE)/latency/Vlatency_tb: $(W12_UNIT_DIR)/latency/Vlatency_tb
	@mkdir -p $(@D)
	cp $< $@

$(W12_NEGATIVE)/late_hits/Vlatency_tb: $(W12_NEGATIVE)/late_hits/roc_lane.sv
	$(call w12_unit_build,$(@D),latency_tb,$(filter-out %/roc_lane.sv,$(W12_RTL)) $< $(W12_MODELS) $(W12_TESTS)/latency_tb.sv)

$(W12_NEGATIVE)/short_store/Vburst_tb: $(W12_NEGATIVE)/short_store/roc_pkg.sv w12/burst_tb.sv
	$(call w12_unit_build,$(@D),burst_tb,$< $(filter-out %/roc_pkg.sv,$(W12_RTL)) $(W12_MODELS) w12/burst_tb.sv)

$(W12_NEGATIVE)/late_drop/Vlane_drop_tb: $(W12_NEGATIVE)/late_drop/roc_frame_assembler.sv eco/lane_drop_tb.sv
	$(call w12_unit_build,$(@D),lane_drop_tb,$(W12_DROP_RTL) $< $(addprefix -v ,$(ECO1_UNIT_CELLS)) eco/lane_drop_tb.sv)

$(W12_NEGATIVE)/merge_order/Vmerge_order_tb: $(W12_UNIT_DIR)/merge_order/Vmerge_order_tb
	@mkdir -p $(@D)
	cp $< $@

$(W12_NEGATIVE)/align/Valign_tb: $(W12_UNIT_DIR)/align/Valign_tb
	@mkdir -p $(@D)
	cp $< $@

w12-unit-negative: $(W12_UNIT_DIR)/cases/latency.hex $(W12_NEGATIVE)/latency/Vlatency_tb \
	  $(W12_NEGATIVE)/late_hits/Vlatency_tb $(W12_NEGATIVE)/short_store/Vburst_tb \
	  $(W12_NEGATIVE)/late_drop/Vlane_drop_tb $(W12_NEGATIVE)/merge_order/Vmerge_order_tb \
	  $(W12_NEGATIVE)/align/Valign_tb $(W12_NEGATIVE)/close_timer/Vframe_close_tb $(W12_NEGATIVE)/port_gap/Vframe_gap_tb
	@failed=0; \
	for item in $(W12_NEGATIVE_RUNS); do \
	  test=$${item%%|*}; rest=$${item#*|}; args=$${rest%%|*}; rest=$${rest#*|}; folder=$${rest%%|*}; \
	  pattern=$${rest#*|}; \
	  $(call w12_unit_run,$(W12_NEGATIVE)/$${folder},$${test},$${args},run) \
	  if [ $$verdict = FAIL ] && grep -qE "^ERROR .*$$pattern" $(W12_NEGATIVE)/$$folder/run.log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-12s %-12s %-40s %6.2f s\n' $$result $$test $$folder "$$args" $$seconds; \
	  grep -E '^ERROR' $(W12_NEGATIVE)/$$folder/run.log | head -3 || true; \
	done; \
	test $$failed -eq 0

# the sign-off bench on the derivative's RTL, with the cases that make writes
W12_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("w12/design.json"))["bench"]["files"]))')
W12_BENCH_INCS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("w12/design.json"))["bench"]["inc"]))')
W12_BENCH_RUNS := workload saturate bist resets spi phases stopclk wrap disable cfd sparse testmode
# per-file compile options of the bench builds (tests/bench_build.mk says why)
W12_BENCH_FLAGS = -MAKEFLAGS "-f $(CURDIR)/tests/bench_build.mk"

# $(call w12_bench_build,DIR,RTL)
define w12_bench_build
@mkdir -p $(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j $(BENCH_THREADS) $(W12_BENCH_FLAGS) --top-module roc_tb $(addprefix -I,$(W12_BENCH_INCS)) \
  -Mdir $(1)/obj $(2) $(W12_MODELS) $(W12_BENCH_FILES) \
  > $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
endef

$(W12_BENCH_DIR)/rtl/obj/Vroc_tb: $(W12_SRC)/patched w12/design.json tests/bench_build.mk
	$(call w12_bench_build,$(W12_BENCH_DIR)/rtl,$(W12_RTL))

# Each run passes only with BENCH PASS as its last line. Four run side by side.
w12-bench: $(W12_BENCH_DIR)/rtl/obj/Vroc_tb $(W12_CASES)/done
	@for run in $(W12_BENCH_RUNS); do \
	  echo "$$run"; \
	done | xargs -P 4 -I RUN sh -c 'start=$$(date +%s); \
	  $(W12_BENCH_DIR)/rtl/obj/Vroc_tb +test=RUN +cases=$(W12_CASES) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(W12_BENCH_DIR)/rtl/RUN.log 2>&1; \
	  echo $$(( $$(date +%s) - start )) > $(W12_BENCH_DIR)/rtl/RUN.seconds' || true
	@failed=0; \
	for run in $(W12_BENCH_RUNS); do \
	  last=$$(grep -v '^- ' $(W12_BENCH_DIR)/rtl/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-9s %4s s\n' $$verdict $$run "$$(cat $(W12_BENCH_DIR)/rtl/$$run.seconds)"; \
	  grep -E '^(FIGURE|ERROR)|^lane A drop' $(W12_BENCH_DIR)/rtl/$$run.log | head -8 || true; \
	done; \
	test $$failed -eq 0

# The bench against bad chips: the change level's RTL, whose identifier and template map are the
# base's; BIST that marches over 256 words only; a window store of W + 3, which loses windows of
# the burst in the cfd run; and one lane bit of a header flipped on its way in, which the
# saturating run must see in the CRC.
$(W12_BENCH_DIR)/eco1/obj/Vroc_tb: $(W12_SRC)/patched $(ECO1_SRC)/patched w12/design.json tests/bench_build.mk
	$(call w12_bench_build,$(W12_BENCH_DIR)/eco1,$(ECO1_RTL))

$(W12_BENCH_DIR)/short_bist/roc_bist.sv: $(W12_SRC)/patched
	@mkdir -p $(@D)
	sed "s/9'd511/9'd255/g" $(W12_SRC)/rtl/roc_bist.sv > $@
	! cmp -s $@ $(W12_SRC)/rtl/roc_bist.sv

$(W12_BENCH_DIR)/short_bist/obj/Vroc_tb: $(W12_BENCH_DIR)/short_bist/roc_bist.sv w12/design.json tests/bench_build.mk
	$(call w12_bench_build,$(W12_BENCH_DIR)/short_bist,$(filter-out %/roc_bist.sv,$(W12_RTL)) $<)

$(W12_BENCH_DIR)/short_store/obj/Vroc_tb: $(W12_NEGATIVE)/short_store/roc_pkg.sv w12/design.json tests/bench_build.mk
	$(call w12_bench_build,$(W12_BENCH_DIR)/short_store,$< $(filter-out %/roc_pkg.sv,$(W12_RTL)))

# $(call w12_bench_fails,DIR,PLUSARGS,LOG,PATTERN)
define w12_bench_fails
$(1)/obj/Vroc_tb $(2) +cases=$(W12_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(1)/$(3).log 2>&1 || true
grep -E '^ERROR' $(1)/$(3).log | head -3
test "$$(grep -v '^- ' $(1)/$(3).log | tail -1)" = "BENCH FAIL"
grep -qE '^ERROR .*$(4)' $(1)/$(3).log
endef

w12-bench-negative: $(W12_CASES)/done $(W12_BENCH_DIR)/eco1/obj/Vroc_tb $(W12_BENCH_DIR)/short_bist/obj/Vroc_tb \
	  $(W12_BENCH_DIR)/short_store/obj/Vroc_tb $(W12_BENCH_DIR)/rtl/obj/Vroc_tb
	$(call w12_bench_fails,$(W12_BENCH_DIR)/eco1,+test=spi,spi,register 0x0000 reads 0xd1f0$(comma) expected 0xd1fc)
	$(call w12_bench_fails,$(W12_BENCH_DIR)/short_bist,+test=bist,bist,BIST took [0-9]+ cycles$(comma) under the)
	$(call w12_bench_fails,$(W12_BENCH_DIR)/short_store,+test=cfd,cfd,[1-9][0-9]* hits dropped in an uncontended run$(comma) the model drops 0)
	$(call w12_bench_fails,$(W12_BENCH_DIR)/rtl,+test=saturate +flip_drop_bit,flipped,CRC [0-9a-f]+$(comma) computed)

W12_CONFIG := signoff/roc_w12.toml

check-w12-bench: $(CORNER_LIB) w12-model-check w12-cases
	signoff run $(W12_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_w12

check-w12-unit: w12-unit w12-unit-negative
