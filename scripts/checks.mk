include tools/scan.mk

SCAN_DESIGNS ?= tl1_bank-base tl1_bank-final tl1_tag-base tl1-base tl1-final
SCAN_DIR ?= build/scan
SCAN_PERIOD_NS ?= 5.0
SCAN_SEED ?= 1
SCAN_LIBS = $(shell echo 'source flow/platform.tcl; puts $$cell_libs(TT)' | tclsh)
SCAN_PHYSICAL = $(shell echo 'source flow/platform.tcl; puts "$$tap_cell $$fill_cells"' | tclsh)

# zero-delay cell models from the kit's Liberty functions
$(SCAN_DIR)/cells/cells.json: scripts/cell_models.py flow/platform.tcl
	rm -rf $(SCAN_DIR)/cells
	python3 scripts/cell_models.py --out $(SCAN_DIR)/cells --physical "$(SCAN_PHYSICAL)" $(SCAN_LIBS)

# shift through every chain of each level in scan mode, the top with its partitions' placed netlists
.PHONY: check-scan
check-scan: $(SCAN_DIR)/cells/cells.json
	python3 scripts/scan_shift.py --cells $(SCAN_DIR)/cells --macros $(sort $(wildcard tb/macros/*.sv)) \
		--bench tests/scan_shift_tb.sv --work $(SCAN_DIR) --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) \
		--simulate '$(SCAN_SIMULATE)' $(SCAN_DESIGNS)
