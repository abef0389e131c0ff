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

# setup and hold of the top with its partitions, flat, on the netlists and parasitics that the levels' whole sign-off
# runs wrote, and a report of the clock skew between the registers on both sides of each partition pin on the flow's
# own; both revisions run even where the first fails, and each session at the top takes about 7 GB
FLAT_REVS ?= base final
FLAT_JOBS ?= 1
PORT_SKEW_JOBS ?= 1

.PHONY: check-flat-timing check-port-skew
check-flat-timing:
	status=0; for rev in $(FLAT_REVS); do \
		python3 scripts/flat_timing.py --rev $$rev --threads $(THREADS) --jobs $(FLAT_JOBS) || status=1; \
	done; exit $$status

check-port-skew:
	status=0; for rev in $(FLAT_REVS); do \
		python3 scripts/port_skew.py --rev $$rev --threads $(THREADS) --jobs $(PORT_SKEW_JOBS) || status=1; \
	done; exit $$status

# planted faults: each passes only where the check fails and says why
FLAT_FAULT_LEVEL ?= tl1_bank
FLAT_FAULT_REV ?= base
FLAT_FAULT_DIR := build/flat/faults

# $(1) fault, $(2) checker and its options, $(3) what the checker must say
define flat_fault
python3 tests/faults/break_flat_inputs.py $(1) $(FLAT_FAULT_LEVEL) $(FLAT_FAULT_REV) $(FLAT_FAULT_DIR)/$(1)
status=0; python3 $(2) --rev $(FLAT_FAULT_REV) --build $(FLAT_FAULT_DIR)/$(1)/build --out $(FLAT_FAULT_DIR)/$(1)/out \
	--threads $(THREADS) > $(FLAT_FAULT_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(FLAT_FAULT_DIR)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "FAIL  fault $(1): the check exited $$status, not 1"; exit 1; fi; \
	grep -q -e '$(3)' $(FLAT_FAULT_DIR)/$(1).log || { echo "FAIL  fault $(1): the check did not say '$(3)'"; exit 1; }; \
	echo "PASS  fault $(1): the check fails with '$(3)'"
endef

FLAT_FAULT_RUN = scripts/flat_timing.py --level $(FLAT_FAULT_LEVEL) --modes func --corners SS \
	--constraints $(FLAT_FAULT_DIR)/$(1)/constraints

.PHONY: check-flat-timing-fault check-port-skew-fault
check-flat-timing-fault:
	$(call flat_fault,no-signoff-run,$(call FLAT_FAULT_RUN,no-signoff-run),missing .*signoff/.*/layout/final.v)
	$(call flat_fault,no-parasitics,$(call FLAT_FAULT_RUN,no-parasitics),missing .*signoff/.*/parasitics/SS.spef)
	$(call flat_fault,old-signoff-run,$(call FLAT_FAULT_RUN,old-signoff-run),missing a sign-off run of .*6_final.def)
	$(call flat_fault,short-period,$(call FLAT_FAULT_RUN,short-period),FAIL  func SS: setup -[0-9])
	$(call flat_fault,no-output-delay,$(call FLAT_FAULT_RUN,no-output-delay),FAIL  func SS: check_setup: .*unconstrained)

check-port-skew-fault:
	$(call flat_fault,unbuilt-tree,scripts/port_skew.py --corners SS,missing .*tl1/6_final.v)
