W12_SRC ?= build/w12/src
W12_SYNTH := build/w12/synth
W12_SYNTH_NETLIST ?= $(W12_SYNTH)/$(TOP).v

# Released sources, then the change level's patches and the derivative's own, in this order.
W12_SOURCES := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort) \
	$(sort $(wildcard tests/*.sv tests/*.py))
W12_PATCHES ?= $(wildcard $(addprefix eco/,rtl.patch model.patch tb.patch)) \
	$(wildcard $(addprefix w12/,rtl.patch model.patch tb.patch tests.patch))
W12_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("w12/design.json"))["files"]))')

.PHONY: w12-src w12-synth

$(eval $(call stamp_rule,$(W12_SRC:build/%=%),$(W12_SOURCES) $(W12_PATCHES),))

# As for the change level, a patch must apply exactly as written.
$(W12_SRC)/patched: $(call stamp,$(W12_SRC:build/%=%))
	rm -rf $@ $(@D)/rtl $(@D)/tb $(@D)/model $(@D)/tests
	: > $(@D)/patch.log
	cp --parents $(W12_SOURCES) $(@D)/
	for patch in $(W12_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(@D) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch | tee -a $(@D)/patch.log; \
	done
	! grep -E 'offset|fuzz' $(@D)/patch.log
	touch $@

w12-src: $(W12_SRC)/patched

# Trial synthesis of the patched RTL with the base's script and settings. The derivative keeps
# no unit of the base, so it reads no border times. Its templates need the 512x32 views, which
# are added for this target only, so the base's synthesis inputs stay as they are.
W12_TEMPLATE_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
W12_SYNTH_LIBS = $(filter-out $(CORNER_LIB),$(SLOW_LIBS)) \
	$(KIT)/sg13g2_sram/lib/$(W12_TEMPLATE_MACRO)_slow_1p08V_125C.lib $(CORNER_LIB)
W12_SYNTH_LEFS = $(CELL_LEFS) $(KIT)/sg13g2_sram/lef/$(W12_TEMPLATE_MACRO).lef

w12-synth: w12-src
	test -n "$(W12_RTL)"
	$(MAKE) --no-print-directory SYNTH_DIR=$(W12_SYNTH) RTL_FILES="$(W12_RTL)" SYNTH_RTL="$(W12_RTL)" \
	  SLOW_LIBS="$(W12_SYNTH_LIBS)" CELL_LEFS="$(W12_SYNTH_LEFS)" synth
	test "$$(grep -cE '^ *$(W12_TEMPLATE_MACRO) \\u_core\.u_lane_[a-d]\.u_tmpl\.g_macro\.u_mem ' $(W12_SYNTH_NETLIST))" -eq 4 \
	  || { echo "$(W12_SYNTH_NETLIST) lacks the four 512x32 template macros"; exit 1; }
	test "$$(grep -cE '^ *sg13g2_slgcp_1 \\u_core\.u_clkrst\.u_tmpl_gate_[0-3]\.u_cell ' $(W12_SYNTH_NETLIST))" -eq 4 \
	  || { echo "$(W12_SYNTH_NETLIST) lacks the four template clock gates"; exit 1; }
