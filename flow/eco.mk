# Metal-only ECO of release 1.2 on the routed base: make eco
#
# rtl/, tb/, model/ and tests/ hold the base's sources. The change stands
# in eco/ as patches, which make applies to a copy in build/eco/src. The
# copy is synthesized, each changed level's patch is found against its
# routed base and mapped onto the base's spare cells, and the ECO stage
# wires those spares in and routes the changed nets. build/eco/pnr holds
# the result in the layout of build/pnr, with the unchanged slice linked
# in, so that views and own checks run on it as on the base.

include tools/eco.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model tests -type f 2>/dev/null | sort)
ECO_LEVELS := bf_stitch bf_top bf_top_rev2

# patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/ holds no patch"; exit 1; }
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@cp -a rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch \
		  || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied
.PHONY: eco-src

# synthesis of the patched RTL, as for the base
ECO_RTL_bf_stitch = $(addprefix $(ECO_SRC)/,$(RTL_bf_stitch))
ECO_RTL_bf_top = $(addprefix $(ECO_SRC)/,$(RTL_bf_top))

$(ECO_DIR)/synth/%/synth.v: $(ECO_SRC)/applied
	@mkdir -p $(dir $@)
	@echo "eco: synthesis of $*"
	@$(SYNTH_RUN) $* $(ECO_DIR)/synth/$* constraints/$*.func.sdc $(BOXES_$*) $(ECO_RTL_$*) \
		> $(ECO_DIR)/synth/$*/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/$*/synth.log; exit 1; }

ECO_NETLIST_bf_stitch := $(ECO_DIR)/synth/bf_stitch/synth.v
ECO_NETLIST_bf_top := $(ECO_DIR)/synth/bf_top/synth.v
ECO_THREADS := 4

# $(call eco_patch_run,LEVEL,DESIGN,NETLIST,EXTRA): the patch step on a
# level's routed base, in a scratch session
define eco_patch_run
	@mkdir -p $(ECO_DIR)/patch/$(1)
	@echo "eco: patch of $(1)"
	@env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(2) RUN_DIR=$(ECO_DIR)/patch/$(1) PARTITION_DIR=$(PNR_DIR) \
	  ECO_BASE=$(PNR_DIR)/$(1)/route.odb ECO_NETLIST=$(3) ECO_OUT=$(ECO_DIR)/patch/$(1) $(4) \
	  $(PNR) $(PNR_FLAGS) -threads $(ECO_THREADS) $(ECO_PATCH_SCRIPT) > $(ECO_DIR)/patch/$(1)/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/patch/$(1)/patch.log; exit 1; }
endef

# $(call eco_map_run,PATCH,PLACES,OUT): the patch mapped onto the spares
define eco_map_run
	@SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) $(PYTHON) scripts/eco_patch.py --patch $(1) --places $(2) \
	  --lib-dir $(SYNTH_LIB_DIR) --map "$(ECO_MAP_RUN)" --out $(3) | tee $(3)/map.summary
	@grep -q "eco_patch: PASS" $(3)/map.summary
endef

$(ECO_DIR)/patch/bf_stitch/patch.tsv $(ECO_DIR)/patch/bf_top/patch.tsv: $(ECO_DIR)/patch/%/patch.tsv: \
  $(PNR_DIR)/%/route.odb $(ECO_DIR)/synth/%/synth.v $(ECO_PATCH_SCRIPT)
	$(call eco_patch_run,$*,$*,$(ECO_NETLIST_$*))

$(ECO_DIR)/patch/bf_stitch/edits.tcl $(ECO_DIR)/patch/bf_top/edits.tcl: $(ECO_DIR)/patch/%/edits.tcl: \
  $(ECO_DIR)/patch/%/patch.tsv scripts/eco_patch.py $(ECO_MAP_SCRIPT)
	$(call eco_map_run,$<,$(ECO_DIR)/patch/$*/places.tsv,$(ECO_DIR)/patch/$*)

# The second revision takes the first's patch, so that both carry the same
# logic, and binds it to its own spares, which its placement moved.
$(ECO_DIR)/patch/bf_top_rev2/places.tsv: $(PNR_DIR)/bf_top_rev2/route.odb $(ECO_PATCH_SCRIPT)
	$(call eco_patch_run,bf_top_rev2,bf_top,-,ECO_PLACES_ONLY=1)

$(ECO_DIR)/patch/bf_top_rev2/edits.tcl: $(ECO_DIR)/patch/bf_top/patch.tsv $(ECO_DIR)/patch/bf_top_rev2/places.tsv \
  scripts/eco_patch.py $(ECO_MAP_SCRIPT)
	$(call eco_map_run,$<,$(ECO_DIR)/patch/bf_top_rev2/places.tsv,$(ECO_DIR)/patch/bf_top_rev2)

ECO_EDITS_bf_stitch := $(ECO_DIR)/patch/bf_stitch/edits.tcl
ECO_EDITS_bf_top := $(ECO_DIR)/patch/bf_top/edits.tcl
ECO_EDITS_bf_top_rev2 := $(ECO_DIR)/patch/bf_top_rev2/edits.tcl

# The ECO stage on a level's routed base. It places nothing, so the base's
# floorplan and placement stand for its own (utilization check).
define eco_level_rules
$(ECO_PNR)/$(1)/route.odb: $(PNR_DIR)/$(1)/route.odb $(ECO_EDITS_$(1)) flow/stages/eco.tcl flow/lib/eco.tcl \
  $(if $(filter bf_top,$(call pnr_design,$(1))),$(ECO_PNR)/bf_stitch/views/bf_stitch.lef $(ECO_PNR)/bf_slice)
	@mkdir -p $(ECO_PNR)/$(1)
	@echo "eco: $(1)"
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL=$(call pnr_design,$(1)) LEVEL_DIR=$(call pnr_level_dir,$(1)) \
	  RUN_DIR=$(ECO_PNR)/$(1) PARTITION_DIR=$(ECO_PNR) SDC_FILE=$(SDC_$(1)) $(VARS_$(1)) \
	  ECO_BASE=$(PNR_DIR)/$(1)/route.odb ECO_EDITS=$(ECO_EDITS_$(1)) \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS_$(1)) flow/stages/eco.tcl \
	  > $(ECO_PNR)/$(1)/eco.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(ECO_PNR)/$(1)/eco.log; exit 1; }
	@ln -sfn $(CURDIR)/$(PNR_DIR)/$(1)/floorplan.def $(ECO_PNR)/$(1)/floorplan.def
	@ln -sfn $(CURDIR)/$(PNR_DIR)/$(1)/place.def $(ECO_PNR)/$(1)/place.def
	$$(call pnr_picture_in,$(ECO_PNR),$(1),route)

$(ECO_PNR)/$(1)/final.gds: $(ECO_PNR)/$(1)/route.odb flow/stages/gds.py \
  $(if $(filter bf_top,$(call pnr_design,$(1))),$(foreach cell,$(PNR_PARTITIONS),$(ECO_PNR)/$(cell)/final.gds))
	$$(call pnr_gds,$(ECO_PNR),$(1))

# Masks whose shapes changed, against the base's GDS; base layers, M8 and
# M9 must not
$(ECO_PNR)/$(1)/masks.tsv: $(ECO_PNR)/$(1)/final.gds $(PNR_DIR)/$(1)/final.gds scripts/compare_gds.py
	@cd $(CURDIR) && $(PICTURE_PYTHON) scripts/compare_gds.py $(PNR_DIR)/$(1)/final.gds $(ECO_PNR)/$(1)/final.gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --out $$@.new --unchanged M8 M9 > $(ECO_PNR)/$(1)/masks.log 2>&1 \
	  || { rm -f $$@.new; tail -n 20 $(ECO_PNR)/$(1)/masks.log; exit 1; }
	@mv $$@.new $$@
	@tail -n 1 $(ECO_PNR)/$(1)/masks.log

eco-$(1): $(ECO_PNR)/$(1)/final.gds $(ECO_PNR)/$(1)/masks.tsv
.PHONY: eco-$(1)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# The slice keeps its base.
$(ECO_PNR)/bf_slice: $(PNR_DIR)/bf_slice/final.gds $(PNR_DIR)/bf_slice/views/bf_slice.lef
	@mkdir -p $(ECO_PNR)
	@ln -sfn ../../pnr/bf_slice $@

$(ECO_PNR)/bf_slice/final.gds: $(ECO_PNR)/bf_slice

# The stitch's views for the top, one corner a session
$(ECO_PNR)/bf_stitch/views/bf_stitch.lef: $(ECO_PNR)/bf_stitch/route.odb
	@mkdir -p $(dir $@)
	@grep -v set_driving_cell $(SDC_bf_stitch) > $(ECO_PNR)/bf_stitch/views/abstract.sdc
	@cp $(CORE_CLOCK) $(ECO_PNR)/bf_stitch/views/
	$(call eco_views_run,SS)
	$(call eco_views_run,TT)
	$(call eco_views_run,FF)

define eco_views_run
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=bf_stitch LEVEL_DIR=flow/bf_stitch \
	  RUN_DIR=$(ECO_PNR)/bf_stitch PARTITION_DIR=$(ECO_PNR) STAGE=route CORNER=$(1) \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS_bf_stitch) flow/stages/views.tcl \
	  > $(ECO_PNR)/bf_stitch/views.$(1).log 2>&1 || { tail -n 20 $(ECO_PNR)/bf_stitch/views.$(1).log; exit 1; }
endef

eco: $(ECO_LEVELS:%=eco-%) $(ECO_PNR)/bf_slice
.PHONY: eco
