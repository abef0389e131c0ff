BENCH_REVS ?= base final
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.847
BENCH_THREADS ?= 4
VERILATOR ?= verilator
POPPY ?= poppy
POPPY_SEED ?= 1

bench_rtl = rtl/tl1_pkg.sv rtl/rev/$(1)/tl1_rev_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv))
BENCH_FILES = tb/tl1_tb_pkg.sv $(filter-out tb/tl1_tb_pkg.sv tb/tl1_tb.sv,$(sort $(wildcard tb/tl1_tb_*.sv))) tb/tl1_tb.sv
BENCH_DATA = $(wildcard tests/cases/*.hex)

# the runs that sign-off makes, from the design description of each revision
bench_runs = $(shell python3 -c "import json; print(' '.join(a.replace(' ', '') for a in \
  json.load(open('designs/tl1-$(1).json'))['bench']['plusargs']))")

.PHONY: bench bench-build sim-four-state sim-poppy cases $(addprefix bench-,$(BENCH_REVS))

# every revision runs, then the four-bank and six-bank runs; the target fails after all of them if one failed
bench:
	@status=0; for rev in $(BENCH_REVS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$rev || status=1; done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-banks4 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-banks6 || status=1; exit $$status

bench-build: $(foreach rev,$(BENCH_REVS),$(BENCH_DIR)/$(rev)/Vtl1_tb)

$(BENCH_DIR)/%/Vtl1_tb: $(BENCH_FILES) $(BENCH_MODELS) $(wildcard rtl/*.sv rtl/rev/*/*.sv)
	mkdir -p $(BENCH_DIR)/$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tl1_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/$*/obj -o ../Vtl1_tb \
	  $(call bench_rtl,$*) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/$*/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/$*/build.log; exit 1)

# one run per entry of $(2) on the bench in $(1), each judged by its last line; status is 1 if one failed
define bench_list
status=0; total_start=$$(date +%s.%N); \
for run in $(2); do \
  args=$$(echo $$run | sed 's/+/ +/g'); \
  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
  log=$(1)/$$name.log; \
  start=$$(date +%s.%N); \
  $(1)/Vtl1_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  end=$$(date +%s.%N); \
  last=$$(grep -v '^- ' $$log | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then verdict=pass; \
  else verdict=FAIL; status=1; fi; \
  printf '%-12s %-24s %6.2f s  %s\n' $(3) $$name $$(echo "$$end - $$start" | bc) $$verdict; \
  grep '^FIGURE' $$log | sed 's/^/      /'; \
  [ $$verdict = pass ] || grep -m1 'Error\|BENCH FAIL' $$log | sed 's/^/      /'; \
done; \
total_end=$$(date +%s.%N); \
printf '%-12s %-24s %6.2f s\n' $(3) total $$(echo "$$total_end - $$total_start" | bc)
endef

$(addprefix bench-,$(BENCH_REVS)): bench-%: $(BENCH_DIR)/%/Vtl1_tb $(BENCH_DATA)
	@$(call bench_list,$(BENCH_DIR)/$*,$(call bench_runs,$*),$*); exit $$status

# four states: no control output unknown after reset
sim-four-state: $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)/four-state
	printf '%s\n' $(call bench_rtl,base) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/four-state/files.f
	$(POPPY) sim -f $(BENCH_DIR)/four-state/files.f --top tl1_tb --timescale 1ns/1ps --seed $(POPPY_SEED) \
	  +test=xcheck +seed=$(POPPY_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/four-state/run.log 2>&1; \
	  status=$$?; tail -3 $(BENCH_DIR)/four-state/run.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/four-state/run.log)" = "BENCH PASS" ]

# any run in four states: make sim-poppy POPPY_RUN='+test=review +seed=6' REV=final
REV ?= base
POPPY_RUN ?= +test=random +seed=2
sim-poppy: $(BENCH_FILES) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)/poppy-$(REV)
	printf '%s\n' $(call bench_rtl,$(REV)) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/poppy-$(REV)/files.f
	$(POPPY) sim -f $(BENCH_DIR)/poppy-$(REV)/files.f --top tl1_tb --timescale 1ns/1ps --seed $(POPPY_SEED) \
	  $(POPPY_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy-$(REV)/run.log 2>&1; \
	  status=$$?; tail -3 $(BENCH_DIR)/poppy-$(REV)/run.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/poppy-$(REV)/run.log)" = "BENCH PASS" ]

cases:
	python3 model/gen_cases.py tests/cases

# the size parameter at its lower bound: the bench on a copy of the package with BANKS = 4, for each revision.
# The reference model's cases are written for eight ways, where no line is evicted, so that run is left out.
# xcheck runs on poppy, as in sim-four-state.
BANKS4_DIR ?= build/bench-banks4
banks4_runs = $(filter-out +test=cases+%,$(call bench_runs,$(1)))
banks4_rtl = $(BANKS4_DIR)/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(call bench_rtl,$(1)))

.PHONY: bench-banks4 $(addprefix bench-banks4-,$(BENCH_REVS))

bench-banks4:
	@status=0; for rev in $(BENCH_REVS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-banks4-$$rev || status=1; done; exit $$status

$(BANKS4_DIR)/tl1_pkg.sv: rtl/tl1_pkg.sv
	mkdir -p $(BANKS4_DIR)
	sed 's/localparam int BANKS = 8;/localparam int BANKS = 4;/' $< > $@
	grep -q 'localparam int BANKS = 4;' $@

$(addprefix $(BANKS4_DIR)/,$(addsuffix /Vtl1_tb,$(BENCH_REVS))): $(BANKS4_DIR)/%/Vtl1_tb: $(BANKS4_DIR)/tl1_pkg.sv \
  $(BENCH_FILES) $(BENCH_MODELS) $(wildcard rtl/*.sv rtl/rev/*/*.sv)
	mkdir -p $(BANKS4_DIR)/$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tl1_tb -j $(BENCH_THREADS) --Mdir $(BANKS4_DIR)/$*/obj -o ../Vtl1_tb \
	  $(call banks4_rtl,$*) $(BENCH_MODELS) $(BENCH_FILES) > $(BANKS4_DIR)/$*/build.log 2>&1 \
	  || (tail -40 $(BANKS4_DIR)/$*/build.log; exit 1)

$(addprefix bench-banks4-,$(BENCH_REVS)): bench-banks4-%: $(BANKS4_DIR)/%/Vtl1_tb
	@$(call bench_list,$(BANKS4_DIR)/$*,$(call banks4_runs,$*),banks4-$*); \
	printf '%s\n' $(call banks4_rtl,$*) $(BENCH_MODELS) $(BENCH_FILES) > $(BANKS4_DIR)/$*/files.f; \
	log=$(BANKS4_DIR)/$*/four-state.log; \
	$(POPPY) sim -f $(BANKS4_DIR)/$*/files.f --top tl1_tb --timescale 1ns/1ps --seed $(POPPY_SEED) \
	  +test=xcheck +seed=$(POPPY_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	  && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && verdict=pass || { verdict=FAIL; status=1; }; \
	printf '%-12s %-24s %s\n' banks4-$* four-state,xcheck $$verdict; \
	[ $$verdict = pass ] || tail -3 $$log | sed 's/^/      /'; \
	exit $$status

# the size parameter inside its range: the same runs on a copy of the package with BANKS = 6
BANKS6_DIR ?= build/bench-banks6
banks6_rtl = $(BANKS6_DIR)/tl1_pkg.sv $(filter-out rtl/tl1_pkg.sv,$(call bench_rtl,$(1)))

.PHONY: bench-banks6 $(addprefix bench-banks6-,$(BENCH_REVS))

bench-banks6:
	@status=0; for rev in $(BENCH_REVS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-banks6-$$rev || status=1; done; exit $$status

$(BANKS6_DIR)/tl1_pkg.sv: rtl/tl1_pkg.sv
	mkdir -p $(BANKS6_DIR)
	sed 's/localparam int BANKS = 8;/localparam int BANKS = 6;/' $< > $@
	grep -q 'localparam int BANKS = 6;' $@

$(addprefix $(BANKS6_DIR)/,$(addsuffix /Vtl1_tb,$(BENCH_REVS))): $(BANKS6_DIR)/%/Vtl1_tb: $(BANKS6_DIR)/tl1_pkg.sv \
  $(BENCH_FILES) $(BENCH_MODELS) $(wildcard rtl/*.sv rtl/rev/*/*.sv)
	mkdir -p $(BANKS6_DIR)/$*
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tl1_tb -j $(BENCH_THREADS) --Mdir $(BANKS6_DIR)/$*/obj -o ../Vtl1_tb \
	  $(call banks6_rtl,$*) $(BENCH_MODELS) $(BENCH_FILES) > $(BANKS6_DIR)/$*/build.log 2>&1 \
	  || (tail -40 $(BANKS6_DIR)/$*/build.log; exit 1)

$(addprefix bench-banks6-,$(BENCH_REVS)): bench-banks6-%: $(BANKS6_DIR)/%/Vtl1_tb
	@$(call bench_list,$(BANKS6_DIR)/$*,$(call banks4_runs,$*),banks6-$*); \
	printf '%s\n' $(call banks6_rtl,$*) $(BENCH_MODELS) $(BENCH_FILES) > $(BANKS6_DIR)/$*/files.f; \
	log=$(BANKS6_DIR)/$*/four-state.log; \
	$(POPPY) sim -f $(BANKS6_DIR)/$*/files.f --top tl1_tb --timescale 1ns/1ps --seed $(POPPY_SEED) \
	  +test=xcheck +seed=$(POPPY_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	  && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && verdict=pass || { verdict=FAIL; status=1; }; \
	printf '%-12s %-24s %s\n' banks6-$* four-state,xcheck $$verdict; \
	[ $$verdict = pass ] || tail -3 $$log | sed 's/^/      /'; \
	exit $$status

# planted RTL faults that the limits run's victim and write-buffer cases must catch, each run
# alone as +test=victims on a copy of rtl/ with one statement changed. The RTL's own assertions
# may fire first, so each run goes on past its errors and the bench's named check must be among
# them.
BENCH_FAULTS ?= write_buffer_retire pending_row held_tag partner_word
FAULTS_DIR ?= build/bench-faults

.PHONY: bench-faults

bench-faults: $(BENCH_FILES) $(BENCH_MODELS)
	@status=0; \
	for fault in $(BENCH_FAULTS); do \
	  dir=$(FAULTS_DIR)/$$fault; \
	  python3 tests/faults/plant_rtl_fault.py $$fault $$dir || { status=1; continue; }; \
	  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module tl1_tb -j $(BENCH_THREADS) --Mdir $$dir/obj -o ../Vtl1_tb \
	    $$dir/rtl/tl1_pkg.sv $$dir/rtl/rev/base/tl1_rev_pkg.sv \
	    $$(ls $$dir/rtl/*.sv | grep -v '/tl1_pkg.sv$$') $(BENCH_MODELS) $(BENCH_FILES) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; status=1; continue; }; \
	  $$dir/Vtl1_tb +test=victims +seed=7 +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+1000 \
	    > $$dir/run.log 2>&1; \
	  grep 'Assertion failed in tl1_tb\.\(fail\|u_monitor\)' $$dir/run.log | grep -m1 -f $$dir/says.txt > $$dir/caught.log; \
	  if grep -q 'BENCH PASS' $$dir/run.log; then verdict='FAIL, not caught'; status=1; \
	  elif [ -s $$dir/caught.log ]; then verdict=caught; \
	  else verdict='FAIL, not caught by its check'; status=1; fi; \
	  printf '%-20s %s\n' $$fault "$$verdict"; \
	  sed 's/.*fail: /      /' $$dir/caught.log; \
	done; \
	exit $$status
