# Hand-off views of each revision of the top: make views, views-<revision>

VIEWS_DIR := build/views
VIEWS_REVISIONS := bf_top bf_top_rev2
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift capture

# The views take the routed layout as it stands and never rerun the flow,
# so no file of build/pnr is a prerequisite. A content stamp of everything
# they read stands in for those files.
views_levels = $(call pnr_design,$(1)) $(PNR_PARTITIONS)
views_run_dir = $(PNR_DIR)/$(if $(filter $(PNR_PARTITIONS),$(2)),$(2),$(1))
views_threads = $(PNR_THREADS_$(if $(filter $(PNR_PARTITIONS),$(2)),$(2),$(1)))
views_note = Written by make views-$(1) from the routed layout
views_inputs = $(PNR_DIR)/$(1)/route.odb $(PNR_DIR)/$(1)/route.def $(PNR_DIR)/$(1)/final.gds \
  $(foreach cell,$(PNR_PARTITIONS),$(PNR_DIR)/$(cell)/route.odb $(PNR_DIR)/$(cell)/views/$(cell).lef \
    $(foreach corner,$(VIEWS_CORNERS),$(PNR_DIR)/$(cell)/views/$(cell).$(corner).lib)) \
  $(foreach mode,$(VIEWS_MODES),constraints/$(call pnr_design,$(1)).$(mode).sdc) $(CORE_CLOCK) \
  flow/lib/common.tcl flow/lib/plan.tcl $(wildcard flow/stages/views_*.tcl) $(wildcard scripts/views_*.py) flow/views.mk

# $(call views_session,REVISION,LEVEL,SCRIPT,LOG[,ENV]): one layout tool
# session with the level's pinned thread count
define views_session
	@echo "views: $(1) $(4)"
	@mkdir -p $(VIEWS_DIR)/$(1)/logs $(VIEWS_DIR)/$(1)/work
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL=$(2) RUN_DIR=$(call views_run_dir,$(1),$(2)) PARTITION_DIR=$(PNR_DIR) \
	  OUT_DIR=$(VIEWS_DIR)/$(1) $(5) \
	  $(PNR) $(PNR_FLAGS) -threads $(call views_threads,$(1),$(2)) flow/stages/$(3).tcl \
	  > $(VIEWS_DIR)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/$(1)/logs/$(4).log; exit 1; }
endef

define views_level_rules
$(VIEWS_DIR)/$(1)/work/$(2).v: $(VIEWS_DIR)/$(1)/inputs.stamp
	$$(call views_session,$(1),$(2),views_netlist,$(2).netlist)

$(VIEWS_DIR)/$(1)/$(2).v: $(VIEWS_DIR)/$(1)/work/$(2).v
	@$(PYTHON) scripts/views_copy.py $$< $$@ --note "$(call views_note,$(1))"

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(2).$(corner).spef): $(VIEWS_DIR)/$(1)/$(2).%.spef: $(VIEWS_DIR)/$(1)/inputs.stamp
	$$(call views_session,$(1),$(2),views_spef,$(2).$$*.spef,CORNER=$$*)
endef

# Netlists over this size go into the manifest instead of the repository.
VIEWS_NETLIST_LIMIT ?= 6000000

define views_rules
$(VIEWS_DIR)/$(1)/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(call views_inputs,$(1))

$(foreach level,$(call views_levels,$(1)),$(eval $(call views_level_rules,$(1),$(level))))

# merged GDS, as the flow streamed it
$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).gds: $(VIEWS_DIR)/$(1)/inputs.stamp
	@cp $(PNR_DIR)/$(1)/final.gds $$@

# the top's abstract and Liberty, from an SDC without driving cells
$(VIEWS_DIR)/$(1)/work/abstract.sdc: $(VIEWS_DIR)/$(1)/inputs.stamp
	@mkdir -p $$(dir $$@)
	@grep -v set_driving_cell $(SDC_$(1)) > $$@
	@cp $(CORE_CLOCK) $$(dir $$@)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).$(corner).lib): \
  $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).%.lib: $(VIEWS_DIR)/$(1)/work/abstract.sdc $(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).%.spef
	$$(call views_session,$(1),$(call pnr_design,$(1)),views_model,$(call pnr_design,$(1)).$$*.model,CORNER=$$*)

$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).%.lib: $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).%.lib
	@$(PYTHON) scripts/views_copy.py $$< $$@ --note "$(call views_note,$(1))"

# The abstract is written in the slow corner's session.
$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).lef: $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).ss.lib
	@$(PYTHON) scripts/views_copy.py $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).lef $$@ --note "$(call views_note,$(1))"

# partitions' abstracts, as the flow wrote them for the top
$(foreach cell,$(PNR_PARTITIONS),$(VIEWS_DIR)/$(1)/$(cell).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(cell).$(corner).lib)): \
  $(VIEWS_DIR)/$(1)/inputs.stamp
	@$(PYTHON) scripts/views_copy.py $(PNR_DIR)/$$(firstword $$(subst ., ,$$(notdir $$@)))/views/$$(notdir $$@) $$@ \
	  --note "$(call views_note,$(1))"

# One SDC a mode, read back at every corner in a fresh session on the
# hand-off netlist and Liberty
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).$(mode).sdc): \
  $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).%.sdc: \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).$(corner).spef)
	$$(call views_session,$(1),$(call pnr_design,$(1)),views_sdc,$(call pnr_design,$(1)).$$*.sdc,\
	  MODE=$$* SDC_FILE=constraints/$(call pnr_design,$(1)).$$*.sdc)

$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).$(mode).sdc): \
  $(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).%.sdc: $(VIEWS_DIR)/$(1)/work/$(call pnr_design,$(1)).%.sdc \
  $(foreach level,$(call views_levels,$(1)),$(VIEWS_DIR)/$(1)/$(level).v) \
  $(foreach cell,$(PNR_PARTITIONS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(cell).$(corner).lib))
	@$(PYTHON) scripts/views_copy.py $$< $$@ --note "$(call views_note,$(1))"
	$(foreach corner,$(VIEWS_CORNERS),$$(call views_session,$(1),$(call pnr_design,$(1)),views_readback,readback.$$*.$(corner),\
	  CORNER=$(corner) SDC_FILE=$$@)
	)
	@$(PYTHON) scripts/views_check_sdc.py $$@ $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/logs/readback.$$*.$(corner).log)

$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).pins.tsv: $(VIEWS_DIR)/$(1)/inputs.stamp
	@$(PYTHON) scripts/views_pins.py $(PNR_DIR)/$(1)/route.def $$@ --note "$(call views_note,$(1))"

VIEWS_FILES_$(1) := $(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).gds \
  $(foreach level,$(call views_levels,$(1)),$(VIEWS_DIR)/$(1)/$(level).v $(VIEWS_DIR)/$(1)/$(level).lef \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(level).$(corner).lib $(VIEWS_DIR)/$(1)/$(level).$(corner).spef)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).$(mode).sdc) \
  $(VIEWS_DIR)/$(1)/$(call pnr_design,$(1)).pins.tsv

# GDS, SPEF and large netlists by size and sha256
$(VIEWS_DIR)/$(1)/MANIFEST.tsv: $$(VIEWS_FILES_$(1))
	@$(PYTHON) scripts/views_manifest.py $$@ --note "$(call views_note,$(1))" --netlist-limit $(VIEWS_NETLIST_LIMIT) \
	  $$(filter %.gds %.spef %.v,$$^)

views-manifest-$(1): $(VIEWS_DIR)/$(1)/MANIFEST.tsv
views-$(1): views-manifest-$(1)
	@echo "views: $(1) in $(VIEWS_DIR)/$(1)"

# the small views into the repository, for a commit
views-publish-$(1): views-$(1)
	@$(PYTHON) scripts/views_publish.py $(VIEWS_DIR)/$(1) views/$(1)

.PHONY: views-$(1) views-manifest-$(1) views-publish-$(1)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_rules,$(revision))))

views: $(VIEWS_REVISIONS:%=views-%)
views-manifest: $(VIEWS_REVISIONS:%=views-manifest-%)

.PHONY: views views-manifest
