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
