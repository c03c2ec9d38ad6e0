ECO1_SRC := build/eco1/src
ECO1_SYNTH := build/eco1/synth
ECO1_SYNTH_NETLIST ?= $(ECO1_SYNTH)/$(TOP).v

# released sources and the patches of the level, applied in this order
ECO1_SOURCES := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO1_PATCHES ?= $(wildcard $(addprefix eco/,rtl.patch model.patch tb.patch))
ECO1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth eco1-model-check

# patched copies
$(eval $(call stamp_rule,eco1/src,$(ECO1_SOURCES) $(ECO1_PATCHES),))

# The released files are locked, so a patch must apply exactly as written. An offset or a fuzzy
# match means that it was made against other sources, and it stops make like a failed hunk.
$(ECO1_SRC)/patched: $(call stamp,eco1/src)
	rm -rf $@ $(@D)/rtl $(@D)/tb $(@D)/model
	: > $(@D)/patch.log
	cp --parents $(ECO1_SOURCES) $(@D)/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(@D) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch | tee -a $(@D)/patch.log; \
	done
	! grep -E 'offset|fuzz' $(@D)/patch.log
	touch $@

eco1-src: $(ECO1_SRC)/patched

# Synthesis of the patched RTL with the base's script and settings, the reference of the change's
# equivalence check, which must hold the four flag registers as flip-flops.
eco1-synth: eco1-src $(SYNTH_NETLIST)
	test -n "$(ECO1_RTL)"
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)" SYNTH_RTL="$(ECO1_RTL)" \
	  SYNTH_BORDERS=$(SYNTH_DIR)/borders.txt synth
	grep -E '^ *sg13g2_[a-z0-9_]+ \\u_core\.u_frame\.u_assembler\.lane_dropped\[' $(ECO1_SYNTH_NETLIST) || true
	test "$$(grep -cE '^ *sg13g2_df[a-z0-9_]+ \\u_core\.u_frame\.u_assembler\.lane_dropped\[[0-3]\]' $(ECO1_SYNTH_NETLIST))" -eq 4 \
	  || { echo "$(ECO1_SYNTH_NETLIST) lacks the four lane_dropped flip-flops"; exit 1; }

eco1-model-check: eco1-src
	$(PYTHON) $(ECO1_SRC)/model/roc_model.py

# The base's and the patched RTL's netlists, module by module: only the frame unit, which holds
# the assembler, and the chip's top, whose buffers on the nets into that unit follow its loads,
# may differ.
ECO1_CHANGED_MODULES := roc_frame_assembler roc_frame roc_chip

eco1-unit-compare: eco1-synth
	$(PYTHON) scripts/compare_units.py $(SYNTH_DIR)/units.v $(ECO1_SYNTH)/units.v \
	  --changed $(ECO1_CHANGED_MODULES) --report $(ECO1_SYNTH)/unit_compare.txt

# Seen to fail: a lane of the patched netlist with one cell's master changed.
eco1-unit-compare-negative: eco1-synth
	awk '/^module roc_lane__/ { lane = 1 } lane && !done && sub(/sg13g2_inv_1 /, "sg13g2_inv_2 ") { done = 1 } { print }' \
	  $(ECO1_SYNTH)/units.v > $(ECO1_SYNTH)/units_bad.v
	! cmp -s $(ECO1_SYNTH)/units.v $(ECO1_SYNTH)/units_bad.v
	! $(PYTHON) scripts/compare_units.py $(SYNTH_DIR)/units.v $(ECO1_SYNTH)/units_bad.v \
	  --changed $(ECO1_CHANGED_MODULES) --report $(ECO1_SYNTH)/unit_compare_bad.txt
	grep -q '^FAIL: module roc_lane__[0-9a-f]* differs but the change is not in it' $(ECO1_SYNTH)/unit_compare_bad.txt

.PHONY: eco1-unit-compare eco1-unit-compare-negative
