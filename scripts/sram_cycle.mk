PYTHON ?= python3
SRAM_CYCLE_DIR ?= build/sram_cycle
SRAM_CYCLE_PERIODS ?= 7.407 6.667
SRAM_CYCLE_READS ?= 3
SRAM_CYCLE_THREADS ?= 2
SRAM_CYCLE_ARGS = --reads $(SRAM_CYCLE_READS)
SRAM_CYCLE_SPICE ?= ngspice

SRAM_CYCLE_TABLES := $(foreach period,$(SRAM_CYCLE_PERIODS),$(SRAM_CYCLE_DIR)/t$(period)/table.txt)

.PHONY: sram-cycle sram-cycle-decks

sram-cycle: $(SRAM_CYCLE_TABLES)
	@cat $^

sram-cycle-decks: $(foreach period,$(SRAM_CYCLE_PERIODS),$(SRAM_CYCLE_DIR)/t$(period)/deck.sp)

$(SRAM_CYCLE_DIR)/t%/deck.sp: scripts/sram_cycle.py
	$(PYTHON) scripts/sram_cycle.py deck --period $* --out $(@D) $(SRAM_CYCLE_ARGS)

# the flat macro has 110,306 transistors, so each period takes about an hour
$(SRAM_CYCLE_DIR)/t%/waves.txt: $(SRAM_CYCLE_DIR)/t%/deck.sp
	rm -f $@
	cd $(@D) && OMP_NUM_THREADS=$(SRAM_CYCLE_THREADS) $(SRAM_CYCLE_SPICE) -b deck.sp > spice.log 2>&1
	test -s $@

$(SRAM_CYCLE_DIR)/t%/table.txt: $(SRAM_CYCLE_DIR)/t%/waves.txt
	$(PYTHON) scripts/sram_cycle.py table --period $* --out $(@D) $(SRAM_CYCLE_ARGS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
