SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck

level_dir = $(if $(filter tl1_tag,$(1)),build/common/tl1_tag,build/$(2)/$(1))
DIR := $(call level_dir,$(LEVEL),$(REV))
PACKAGE_REV := $(if $(filter tl1_tag,$(LEVEL)),base,$(REV))
RTL_FILES = $(shell python3 tools/rtl_files.py --rev $(PACKAGE_REV) $(LEVEL))
BLACKBOXES := $(if $(filter tl1,$(LEVEL)),tl1_tag tl1_bank)
STAGE = python3 tools/stage.py --dir $(DIR)

ifeq ($(LEVEL),tl1)
PARTITION_VIEWS := build/common/tl1_tag/tl1_tag build/$(REV)/tl1_bank/tl1_bank
endif
VIEW_FILES := $(foreach view,$(PARTITION_VIEWS),$(view).lef $(view)_SS.lib)

SYNTH_VERSION = $(shell $(SYNTHESIS) --version)
ROUTER_VERSION = $(shell $(ROUTER) -version)
ROUTER_INPUTS = tools/stage.tcl flow/platform.tcl flow/open.tcl constraints/$(LEVEL).func.sdc \
	/opt/signoff/sdc.tcl $(VIEW_FILES) $(wildcard flow/$(LEVEL)/timing.tcl)

# the repair hooks on the routed database read the level's routing settings
HOOK_SETTINGS_5_3_hold_FF = flow/$(LEVEL)/route.tcl
HOOK_SETTINGS_5_route = flow/$(LEVEL)/route.tcl

# $(1) stage, $(2) input, $(3) scripts, $(4) outputs (the first is the database or view that the stage writes)
define router_stage
$(STAGE) --name $(1) --inputs $(2) $(3) $(ROUTER_INPUTS) $(wildcard tools/hooks/$(1).tcl) $(HOOK_SETTINGS_$(1)) \
	--settings "$(ROUTER_VERSION)" --outputs $(4) -- \
	env LEVEL=$(LEVEL) REV=$(REV) STAGE_IN=$(2) STAGE_OUT=$(firstword $(4)) STAGE_SCRIPTS="$(3)" \
	PARTITION_VIEWS="$(PARTITION_VIEWS)" $(5) \
	$(ROUTER) -exit -no_splash -threads $(THREADS) -metrics $(DIR)/log/$(1).json tools/stage.tcl
endef

.PHONY: synth floorplan place
synth:
	@mkdir -p $(DIR)/report
	$(STAGE) --name 1_synth \
		--inputs $(RTL_FILES) tools/synth.tcl tools/rtl_files.py flow/platform.tcl \
		constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl \
		--settings "$(SYNTH_VERSION)" --outputs $(DIR)/1_synth.v -- \
		$(SYNTHESIS) tools/synth.tcl $(LEVEL) $(DIR) $(THREADS) "$(BLACKBOXES)" $(RTL_FILES)

# macros and tap cells, and the rows that a level adds where the tap cell step left none
MACRO_SCRIPTS = flow/$(LEVEL)/macros.tcl flow/tapcells.tcl$(if $(wildcard flow/$(LEVEL)/rows.tcl), flow/$(LEVEL)/rows.tcl)

floorplan: synth
	$(call router_stage,2_1_floorplan,$(DIR)/1_synth.v,flow/$(LEVEL)/floorplan.tcl flow/floorplan.tcl,\
		$(DIR)/2_1_floorplan.odb)
	$(call router_stage,2_2_macros,$(DIR)/2_1_floorplan.odb,$(MACRO_SCRIPTS),$(DIR)/2_2_macros.odb)
	$(call router_stage,2_3_pins,$(DIR)/2_2_macros.odb,flow/pins.tcl flow/$(LEVEL)/pins.tcl,$(DIR)/2_3_pins.odb)
	$(call router_stage,2_4_grid,$(DIR)/2_3_pins.odb,flow/$(LEVEL)/grid.tcl flow/grid.tcl,$(DIR)/2_4_grid.odb)
	$(call router_stage,2_floorplan,$(DIR)/2_4_grid.odb,flow/scan_swap.tcl,$(DIR)/2_floorplan.odb)

# settings of the router's repair for one level alone
LEVEL_REPAIR = $(if $(wildcard tools/$(LEVEL)_repair.tcl),tools/$(LEVEL)_repair.tcl )

place: floorplan
	$(call router_stage,3_1_global_place,$(DIR)/2_floorplan.odb,\
		flow/$(LEVEL)/place.tcl flow/port_buffers.tcl $(wildcard flow/$(LEVEL)/channel.tcl flow/$(LEVEL)/bands.tcl) \
		$(LEVEL_REPAIR)flow/global_place.tcl \
		flow/report_timing.tcl,\
		$(DIR)/3_1_global_place.odb)
	$(call router_stage,3_2_scan_chains,$(DIR)/3_1_global_place.odb,\
		flow/scan_chains.tcl $(wildcard flow/$(LEVEL)/channel.tcl flow/$(LEVEL)/scan.tcl),$(DIR)/3_2_scan_chains.odb)
	$(call router_stage,3_place,$(DIR)/3_2_scan_chains.odb,\
		flow/$(LEVEL)/place.tcl flow/detail_place.tcl flow/report_timing.tcl,\
		$(DIR)/3_place.odb $(DIR)/3_place.def $(DIR)/3_place.v)

# a partition's abstract and its timing views at each corner, one session a corner, for the top;
# the views leave out the port drivers; the stages keep the names under which their stamps lie
VIEW_SOURCE = $(lastword $(wildcard $(DIR)/3_place.odb $(DIR)/6_final.odb))

.PHONY: abstracts
abstracts: place
	$(call router_stage,views,$(VIEW_SOURCE),flow/views.tcl,$(DIR)/$(LEVEL).lef $(DIR)/$(LEVEL)_SS.lib,\
		TIMING_VIEWS=1)
	$(call router_stage,views_TT,$(VIEW_SOURCE),flow/views.tcl,$(DIR)/$(LEVEL)_TT.lib,TIMING_VIEWS=1 STAGE_CORNER=TT)
	$(call router_stage,views_FF,$(VIEW_SOURCE),flow/views.tcl,$(DIR)/$(LEVEL)_FF.lib,TIMING_VIEWS=1 STAGE_CORNER=FF)

# every level and revision; the tag is the same in both revisions
ALL_JOBS ?= 2
LEVEL_REVS := tl1_bank-base tl1_bank-final tl1_tag-base tl1-base tl1-final
level_of = $(word 1,$(subst -, ,$(1)))
rev_of = $(word 2,$(subst -, ,$(1)))

.PHONY: all-synth all-place $(addprefix synth-,$(LEVEL_REVS)) $(addprefix place-,$(LEVEL_REVS)) \
	$(addprefix abstracts-,$(filter-out tl1-%,$(LEVEL_REVS)))
all-synth:
	$(MAKE) -j$(ALL_JOBS) $(addprefix synth-,$(LEVEL_REVS))
all-place:
	$(MAKE) -j$(ALL_JOBS) $(addprefix place-,$(LEVEL_REVS))

$(addprefix synth-,$(LEVEL_REVS)): synth-%:
	$(MAKE) synth LEVEL=$(call level_of,$*) REV=$(call rev_of,$*)
$(addprefix place-,$(LEVEL_REVS)): place-%:
	$(MAKE) place LEVEL=$(call level_of,$*) REV=$(call rev_of,$*)
$(addprefix abstracts-,$(filter-out tl1-%,$(LEVEL_REVS))): abstracts-%: final-%
	$(MAKE) abstracts LEVEL=$(call level_of,$*) REV=$(call rev_of,$*)
place-tl1-base: abstracts-tl1_tag-base abstracts-tl1_bank-base
place-tl1-final: abstracts-tl1_tag-base abstracts-tl1_bank-final

# a partition's abstracts come from its routed database, so the top waits for its partitions' routing
.PHONY: $(addprefix final-,$(LEVEL_REVS))
$(addprefix final-,$(LEVEL_REVS)): final-%:
	$(MAKE) final LEVEL=$(call level_of,$*) REV=$(call rev_of,$*)
final-tl1-base: abstracts-tl1_tag-base abstracts-tl1_bank-base
final-tl1-final: abstracts-tl1_tag-base abstracts-tl1_bank-final

# a level as far as its routed database, for a level whose final stage cannot run yet
.PHONY: $(addprefix route-,$(LEVEL_REVS))
$(addprefix route-,$(LEVEL_REVS)): route-%:
	$(MAKE) route LEVEL=$(call level_of,$*) REV=$(call rev_of,$*)
route-tl1-base: abstracts-tl1_tag-base abstracts-tl1_bank-base
route-tl1-final: abstracts-tl1_tag-base abstracts-tl1_bank-final

# equivalence of the last netlist of the flow with the RTL, capped shorter at the top
EQUIVALENCE_WALL ?= $(if $(filter tl1,$(LEVEL)),900,3600)

EQUIVALENCE_LIBS = $(shell echo 'source flow/platform.tcl; puts [concat $$cell_libs(SS) $$macro_libs]' | tclsh)
EQUIVALENCE_NETLIST = $(lastword $(wildcard $(DIR)/3_place.v $(DIR)/6_final.v))

.PHONY: eqcheck
eqcheck:
	@test -n "$(EQUIVALENCE_NETLIST)" || { echo "no netlist of the flow in $(DIR)"; exit 1; }
	$(STAGE) --name eqcheck --inputs $(EQUIVALENCE_NETLIST) $(RTL_FILES) tools/eqcheck.py flow/platform.tcl \
		--settings "$(shell $(EQUIVALENCE) --version)" --outputs $(DIR)/eqcheck/pass -- \
		python3 tools/eqcheck.py --top $(LEVEL) --netlist $(EQUIVALENCE_NETLIST) \
		--stages $(DIR)/synth_stages --work $(DIR)/eqcheck --threads $(THREADS) \
		--libs $(EQUIVALENCE_LIBS) --blackboxes $(BLACKBOXES) --rtl $(RTL_FILES) --wall $(EQUIVALENCE_WALL)

# clock tree, routing and the final database, one level at a time
.PHONY: cts route final
cts: place
	$(call router_stage,4_1_cts,$(DIR)/3_place.odb,flow/$(LEVEL)/cts.tcl flow/cts.tcl flow/report_layout.tcl,\
		$(DIR)/4_1_cts.odb)
	$(call router_stage,4_cts,$(DIR)/4_1_cts.odb,\
		flow/tree_constraints.tcl flow/$(LEVEL)/cts.tcl flow/cts_repair.tcl flow/report_layout.tcl,$(DIR)/4_cts.odb)

# a level's own timing settings, read again after the final stage reads its constraints
LEVEL_TIMING = $(if $(wildcard flow/$(LEVEL)/timing.tcl),flow/$(LEVEL)/timing.tcl )

# levels whose hold is also repaired at FF on extracted wires, ahead of the last repair at SS
FAST_HOLD_LEVELS := tl1_tag tl1_bank tl1
FAST_HOLD = $(filter $(LEVEL),$(FAST_HOLD_LEVELS))

route: cts
	$(call router_stage,5_1_global_route,$(DIR)/4_cts.odb,\
		flow/tree_constraints.tcl flow/$(LEVEL)/route.tcl flow/global_route.tcl flow/report_layout.tcl,\
		$(DIR)/5_1_global_route.odb)
	$(call router_stage,5_2_detail_route,$(DIR)/5_1_global_route.odb,\
		flow/tree_constraints.tcl flow/$(LEVEL)/route.tcl flow/detail_route.tcl flow/route_check.tcl,\
		$(DIR)/5_2_detail_route.odb)
	$(if $(FAST_HOLD),$(call router_stage,5_3_hold_FF,$(DIR)/5_2_detail_route.odb,\
		flow/route_check.tcl flow/report_layout.tcl,$(DIR)/5_3_hold_FF.odb,STAGE_CORNER=FF))
	$(call router_stage,5_route,$(DIR)/$(if $(FAST_HOLD),5_3_hold_FF,5_2_detail_route).odb,flow/route_check.tcl \
		flow/report_layout.tcl,$(DIR)/5_route.odb)
	$(call router_stage,5_4_reroute,$(DIR)/5_route.odb,flow/reroute.tcl flow/route_check.tcl flow/route_clean.tcl \
		flow/report_layout.tcl,$(DIR)/5_4_reroute.odb)
	$(if $(ECO),$(call eco_round,5_5,5_4_reroute))
	$(if $(ECO),$(call eco_round,5_6,5_5_eco))
	$(if $(ECO),$(call eco_round,5_7,5_6_eco))

# the top's setup at SS and hold at FF in both modes on the sign-off command's own parasitics of the routed
# database, which the router's extraction does not reproduce on long wires: late paths sized or buffered, and
# buffers ahead of each hold end under the margin. A second round takes the parasitics of the first round's
# layout, whose new buffers and clock pin repeaters move some ends again.
ECO_LEVELS := tl1
ECO = $(filter $(LEVEL),$(ECO_LEVELS))
ECO_HOLD_MARGIN := 3
ECO_SETUP_MARGIN := 6
ECO_MODES := func shift
# the sign-off command's limit on a clock pin's slew at TT on ASAP7
ECO_CLOCK_SLEW_LIMIT := 60
eco_signoff = $(DIR)/eco/$(1)
hold_ends = $(foreach mode,$(ECO_MODES),$(DIR)/report/$(1)_hold_$(mode).txt)
clock_slew = $(foreach mode,$(ECO_MODES),$(DIR)/report/$(1)_clock_slew_$(mode).txt)
eco_settings = flow/$(LEVEL)/route.tcl flow/tree_constraints.tcl $(call eco_signoff,$(1))/parasitics/SS.spef \
	$(call hold_ends,$(1)) $(call clock_slew,$(1))
HOOK_SETTINGS_5_5_eco = $(call eco_settings,5_5)
HOOK_SETTINGS_5_6_eco = $(call eco_settings,5_6)
HOOK_SETTINGS_5_7_eco = $(call eco_settings,5_7)
ROUTED = $(DIR)/$(if $(ECO),5_7_eco,5_4_reroute).odb

# $(1) round, $(2) the layout that it starts from
define eco_round
$(call router_stage,$(1)_def,$(DIR)/$(2).odb,flow/write_def.tcl,$(DIR)/$(2).def)
$(STAGE) --name $(1)_parasitics --inputs $(DIR)/$(2).def signoff/$(LEVEL).toml signoff/$(LEVEL).limits.toml \
	$(addsuffix .lef,$(PARTITION_VIEWS)) --settings "$(shell $(SIGNOFF) --version)" \
	--outputs $(call eco_signoff,$(1))/parasitics/SS.spef $(call eco_signoff,$(1))/parasitics/TT.spef \
	$(call eco_signoff,$(1))/parasitics/FF.spef -- \
	$(SIGNOFF) run signoff/$(LEVEL).toml -D rev=$(REV) -D layout=$(2) -j $(THREADS) --only parasitics \
	--out $(call eco_signoff,$(1))
$(foreach mode,$(ECO_MODES),$(STAGE) --name $(1)_hold_$(mode) --inputs $(DIR)/$(2).odb \
	$(call eco_signoff,$(1))/parasitics/FF.spef flow/hold_ends.tcl flow/platform.tcl constraints/$(LEVEL).$(mode).sdc \
	/opt/signoff/sdc.tcl $(addsuffix _FF.lib,$(PARTITION_VIEWS)) --settings "$(ROUTER_VERSION) $(ECO_HOLD_MARGIN)" \
	--outputs $(DIR)/report/$(1)_hold_$(mode).txt -- \
	env LEVEL=$(LEVEL) STAGE_MODE=$(mode) STAGE_IN=$(DIR)/$(2).odb STAGE_SPEF=$(call eco_signoff,$(1))/parasitics/FF.spef \
	STAGE_OUT=$(DIR)/report/$(1)_hold_$(mode).txt HOLD_MARGIN=$(ECO_HOLD_MARGIN) PARTITION_VIEWS="$(PARTITION_VIEWS)" \
	$(ROUTER) -exit -no_splash -threads $(THREADS) flow/hold_ends.tcl
)
$(foreach mode,$(ECO_MODES),$(STAGE) --name $(1)_clock_slew_$(mode) --inputs $(DIR)/$(2).odb \
	$(call eco_signoff,$(1))/parasitics/TT.spef flow/clock_slew.tcl flow/platform.tcl constraints/$(LEVEL).$(mode).sdc \
	/opt/signoff/sdc.tcl $(addsuffix _TT.lib,$(PARTITION_VIEWS)) --settings "$(ROUTER_VERSION) $(ECO_CLOCK_SLEW_LIMIT)" \
	--outputs $(DIR)/report/$(1)_clock_slew_$(mode).txt -- \
	env LEVEL=$(LEVEL) STAGE_MODE=$(mode) STAGE_IN=$(DIR)/$(2).odb STAGE_SPEF=$(call eco_signoff,$(1))/parasitics/TT.spef \
	STAGE_OUT=$(DIR)/report/$(1)_clock_slew_$(mode).txt CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	PARTITION_VIEWS="$(PARTITION_VIEWS)" $(ROUTER) -exit -no_splash -threads $(THREADS) flow/clock_slew.tcl
)
$(call router_stage,$(1)_eco,$(DIR)/$(2).odb,tools/eco_repair.tcl flow/eco.tcl flow/route_check.tcl flow/report_layout.tcl,\
	$(DIR)/$(1)_eco.odb,ECO_SPEF=$(call eco_signoff,$(1))/parasitics/SS.spef HOLD_ENDS="$(call hold_ends,$(1))" \
	CLOCK_SLEW="$(call clock_slew,$(1))" HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN))
endef

# the DEF is the stage's first output, since the database is written ahead of extraction; the top's GDS takes in
# its partitions' routed layouts
PARTITION_LAYOUTS := $(foreach view,$(PARTITION_VIEWS),$(dir $(view))6_final.gds)
GDS_SETTING = $(shell echo 'source flow/gds.tcl; puts [concat $(1)]' | tclsh)

final: route
	$(call router_stage,6_final,$(ROUTED),\
		flow/tree_constraints.tcl flow/$(LEVEL)/route.tcl flow/final.tcl $(LEVEL_TIMING)flow/report_layout.tcl,\
		$(DIR)/6_final.def $(DIR)/6_final.odb $(DIR)/6_final.v)
	$(call router_stage,6_report_TT,$(DIR)/6_final.odb,flow/final_report.tcl $(LEVEL_TIMING)flow/report_layout.tcl,\
		$(DIR)/6_final_TT.sdc,STAGE_CORNER=TT)
	$(call router_stage,6_report_FF,$(DIR)/6_final.odb,flow/final_report.tcl $(LEVEL_TIMING)flow/report_layout.tcl,\
		$(DIR)/6_final_FF.sdc,STAGE_CORNER=FF)
	$(STAGE) --name 6_gds --inputs $(DIR)/6_final.def flow/gds_merge.py flow/gds.tcl flow/platform.tcl \
		$(PARTITION_LAYOUTS) \
		--settings "$(shell python3 -c 'import klayout.db; print(klayout.db.__version__)')" \
		--outputs $(DIR)/6_final.gds -- \
		python3 flow/gds_merge.py --def $(DIR)/6_final.def --top $(LEVEL) \
		--tech $(call GDS_SETTING,$$gds_tech) \
		--lef $(call GDS_SETTING,$$tech_lef $$cell_lefs $$macro_lefs) $(addsuffix .lef,$(PARTITION_VIEWS)) \
		--gds $(call GDS_SETTING,$$cell_gds $$macro_gds) $(PARTITION_LAYOUTS) \
		--allow-empty '$(call GDS_SETTING,$$gds_allow_empty)' --out $(DIR)/6_final.gds
