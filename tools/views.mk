# the block's hand-off views of one revision, gathered with the partitions' abstracts into build/REV/views
VIEWS_DIR = build/$(REV)/views
VIEWS_WORK = build/$(REV)/tl1_views
VIEWS_STAGE = python3 tools/stage.py --dir $(VIEWS_WORK)
VIEWS_THREADS ?= 2
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
TOP_DIR = build/$(REV)/tl1
TOP_PARTITIONS = build/common/tl1_tag/tl1_tag build/$(REV)/tl1_bank/tl1_bank
VIEWS_PARASITICS = $(VIEWS_WORK)/signoff/parasitics

# one session a mode and corner on the routed top, from the sign-off command's own parasitics; $(1) mode,
# $(2) corner, $(3) view
define block_view
$(VIEWS_STAGE) --name timing_$(1)_$(2) --inputs $(TOP_DIR)/6_final.odb $(VIEWS_PARASITICS)/$(2).spef \
	flow/block_views.tcl flow/platform.tcl constraints/tl1.$(1).sdc /opt/signoff/sdc.tcl \
	$(addsuffix _$(2).lib,$(TOP_PARTITIONS)) --settings "$(ROUTER_VERSION)" \
	--outputs $(VIEWS_DIR)/$(3).lib $(if $(filter func-SS,$(1)-$(2)),$(VIEWS_DIR)/tl1.lef) -- \
	env LEVEL=tl1 VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DATABASE=$(TOP_DIR)/6_final.odb \
	VIEW_SPEF=$(VIEWS_PARASITICS)/$(2).spef VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) \
	PARTITION_VIEWS="$(TOP_PARTITIONS)" \
	$(ROUTER) -exit -no_splash -threads $(VIEWS_THREADS) -metrics $(VIEWS_WORK)/log/timing_$(1)_$(2).json \
	flow/block_views.tcl

endef

# the functional view of a corner is tl1_CORNER.lib, the shift view tl1_shift_CORNER.lib
view_name = tl1_$(if $(filter func,$(1)),,$(1)_)$(2)

# each file of the folder: name, source, folder and stage that wrote the source, script, make goal
partition_entries = \
	$(2).lef,$(1)/$(2).lef,$(1),views,flow/views.tcl,abstracts-$(2)-$(3) \
	$(2)_SS.lib,$(1)/$(2)_SS.lib,$(1),views,flow/views.tcl,abstracts-$(2)-$(3) \
	$(2)_TT.lib,$(1)/$(2)_TT.lib,$(1),views_TT,flow/views.tcl,abstracts-$(2)-$(3) \
	$(2)_FF.lib,$(1)/$(2)_FF.lib,$(1),views_FF,flow/views.tcl,abstracts-$(2)-$(3) \
	$(2).v,$(1)/6_final.v,$(1),6_final,flow/final.tcl,final-$(2)-$(3)

block_entry = $(1),$(VIEWS_DIR)/$(1),$(VIEWS_WORK),$(2),flow/block_views.tcl,views

VIEW_ENTRIES = \
	tl1.gds,$(TOP_DIR)/6_final.gds,$(TOP_DIR),6_gds,flow/gds_merge.py,final-tl1-$(REV) \
	$(call block_entry,tl1.lef,timing_func_SS) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(call block_entry,$(call view_name,$(mode),$(corner)).lib,timing_$(mode)_$(corner)))) \
	tl1.v,$(TOP_DIR)/6_final.v,$(TOP_DIR),6_final,flow/final.tcl,final-tl1-$(REV) \
	$(foreach corner,$(VIEW_CORNERS),\
		tl1_$(corner).spef,$(VIEWS_PARASITICS)/$(corner).spef,$(VIEWS_WORK),parasitics,signoff/tl1.toml,views) \
	$(foreach mode,$(VIEW_MODES),tl1.$(mode).sdc,constraints/tl1.$(mode).sdc,,,constraints/tl1.$(mode).sdc,views) \
	$(call partition_entries,build/$(REV)/tl1_bank,tl1_bank,$(REV)) \
	$(call partition_entries,build/common/tl1_tag,tl1_tag,base)

.PHONY: views
views: final-tl1-$(REV)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_STAGE) --name parasitics --inputs $(TOP_DIR)/6_final.def signoff/tl1.toml signoff/tl1.limits.toml \
		$(addsuffix .lef,$(TOP_PARTITIONS)) --settings "$(shell $(SIGNOFF) --version)" \
		--outputs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef) -- \
		$(SIGNOFF) run signoff/tl1.toml -D rev=$(REV) -D layout=6_final -j $(VIEWS_THREADS) --only parasitics \
		--out $(VIEWS_WORK)/signoff
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(call block_view,$(mode),$(corner),$(call view_name,$(mode),$(corner)))))
	python3 scripts/views_manifest.py --folder $(VIEWS_DIR) --rev $(REV) --out $(VIEWS_DIR)/manifest.csv $(VIEW_ENTRIES)
