# Layout flow: make pnr-<stage>-<level>, e.g. make pnr-place-bf_slice

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?= openroad
PNR_FLAGS ?= -no_init -no_splash -exit
# Threads are pinned per level, since a run repeats exactly only at a fixed
# count: the slice and the stitch are built side by side on 12 cores.
PNR_THREADS_bf_slice ?= 8
PNR_THREADS_bf_stitch ?= 4
PNR_THREADS_bf_top ?= 8
PNR_THREADS_bf_top_rev2 ?= 4
PICTURE ?= openroad
KLAYOUT ?= klayout
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_DIR := build/pnr
PYTHON ?= python3

PNR_LEVELS := bf_slice bf_stitch bf_top bf_top_rev2
PNR_PARTITIONS := bf_slice bf_stitch
PNR_STAGES := floorplan place cts grt route

# Stage whose database gives the partitions' views to the top; place lets
# the top start early, route gives the views it is signed off with.
ABSTRACT_STAGE ?= route

NETLIST_bf_slice ?= build/synth/bf_slice/synth.v
NETLIST_bf_stitch ?= build/synth/bf_stitch/synth.v
NETLIST_bf_top ?= build/synth/bf_top/synth.v
NETLIST_bf_top_rev2 ?= $(PNR_DIR)/bf_top/placed.v
SDC_bf_slice ?= constraints/bf_slice.func.sdc
SDC_bf_stitch ?= constraints/bf_stitch.func.sdc
SDC_bf_top ?= constraints/bf_top.func.sdc
SDC_bf_top_rev2 ?= $(SDC_bf_top)
# the core period, which every SDC reads from beside itself
CORE_CLOCK := constraints/core_clock.tcl

# The second revision gives the east 5% of the width away. It starts from
# the netlist that the first revision's placement wrote, with its scan
# chains and port buffers, and lays it out again in the new outline.
LEVEL_DIR_bf_top_rev2 := flow/bf_top
DESIGN_bf_top_rev2 := bf_top
VARS_bf_top_rev2 := TOP_REVISION=2 SCAN_STITCHED=1

pnr_design = $(or $(DESIGN_$(1)),$(1))
pnr_level_dir = $(or $(LEVEL_DIR_$(1)),flow/$(1))

# Libraries of the floorplan and placement; the clock library counts from
# the tree on, the pin library only where the pin definition is read and
# the ECO library only in the ECO stage.
PNR_LIB := $(filter-out flow/lib/clock.tcl flow/lib/pins.tcl flow/lib/eco.tcl,$(wildcard flow/lib/*.tcl))

# The block's pin definition: the top places every pin from it, and the
# stitch its vox_* pins under the top's.
PIN_DEFINITION := constraints/bf_top.pins.tsv
PIN_INPUTS := flow/lib/pins.tcl $(PIN_DEFINITION)
PIN_INPUTS_bf_stitch := $(PIN_INPUTS)
PIN_INPUTS_bf_top := $(PIN_INPUTS)
PIN_INPUTS_bf_top_rev2 := $(PIN_INPUTS)

# Content stamps: a stamp is rewritten only when the sum of its inputs
# changes, so a stage reruns on new content and never on a new date.
define pnr_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

define pnr_run
	@echo "pnr: $(1) $(2)"
	@cd $(CURDIR) && env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL=$(call pnr_design,$(1)) LEVEL_DIR=$(call pnr_level_dir,$(1)) \
	  RUN_DIR=$(PNR_DIR)/$(1) PARTITION_DIR=$(PNR_DIR) \
	  NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) PIN_DEFINITION=$(PIN_DEFINITION) $(VARS_$(1)) $(3) \
	  $(PNR) $(PNR_FLAGS) -threads $(PNR_THREADS_$(1)) flow/stages/$(2).tcl \
	  > $(PNR_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/$(1)/$(2).log; exit 1; }
endef

# $(call pnr_picture_in,DIR,LEVEL,STAGE)
define pnr_picture_in
	@cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL=$(call pnr_design,$(2)) RUN_DIR=$(1)/$(2) PARTITION_DIR=$(1) STAGE=$(3) \
	  $(PICTURE) -no_init -no_splash -exit flow/stages/picture.tcl > $(1)/$(2)/picture.log 2>&1
	@$(PICTURE_PYTHON) flow/stages/shrink_picture.py $(1)/$(2)/$(3).full.png $(1)/$(2)/$(3).png \
	  && rm -f $(1)/$(2)/$(3).full.png
endef

pnr_picture = $(call pnr_picture_in,$(PNR_DIR),$(1),$(2))

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call pnr_gds,DIR,LEVEL): the routed DEF streamed with the cells' and,
# at a top, the partitions' GDS
define pnr_gds
	@echo "pnr: $(2) gds"
	@cd $(CURDIR) && $(KLAYOUT) -zz -r flow/stages/gds.py \
	  -rd def_file=$(1)/$(2)/route.def -rd out=$(1)/$(2)/final.gds -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(GDS_LEFS) $(if $(filter bf_top,$(call pnr_design,$(2))),$(foreach cell,$(PNR_PARTITIONS),$(1)/$(cell)/views/$(cell).lef))" \
	  -rd cells="$(GDS_CELLS) $(if $(filter bf_top,$(call pnr_design,$(2))),$(foreach cell,$(PNR_PARTITIONS),$(1)/$(cell)/final.gds))" \
	  -rd allow_empty='fake.*' > $(1)/$(2)/gds.log 2>&1 \
	  || { rm -f $(1)/$(2)/final.gds; tail -n 20 $(1)/$(2)/gds.log; exit 1; }
endef

define pnr_level_rules
$(PNR_DIR)/$(1)/floorplan.stamp: FORCE $(NETLIST_$(1)) $(if $(filter bf_top,$(call pnr_design,$(1))),$(PNR_PARTITIONS:%=$(PNR_DIR)/%/views.stamp))
	$$(call pnr_stamp,$(NETLIST_$(1)) $(SDC_$(1)) $(CORE_CLOCK) $(PNR_LIB) $(PIN_INPUTS_$(1)) flow/stages/floorplan.tcl \
	  $(call pnr_level_dir,$(1))/setup.tcl $(call pnr_level_dir,$(1))/floorplan.tcl \
	  $(if $(filter bf_top,$(call pnr_design,$(1))),$(PNR_PARTITIONS:%=$(PNR_DIR)/%/views.stamp)),$(VARS_$(1)))

$(PNR_DIR)/$(1)/floorplan.odb: $(PNR_DIR)/$(1)/floorplan.stamp
	$$(call pnr_run,$(1),floorplan)

$(PNR_DIR)/$(1)/place.stamp: FORCE $(PNR_DIR)/$(1)/floorplan.stamp
	$$(call pnr_stamp,$(PNR_DIR)/$(1)/floorplan.stamp flow/stages/place.tcl)

$(PNR_DIR)/$(1)/place.odb: $(PNR_DIR)/$(1)/place.stamp $(PNR_DIR)/$(1)/floorplan.odb
	$$(call pnr_run,$(1),place)
	$$(call pnr_picture,$(1),place)

$(PNR_DIR)/$(1)/cts.stamp: FORCE $(PNR_DIR)/$(1)/place.stamp
	$$(call pnr_stamp,$(PNR_DIR)/$(1)/place.stamp flow/lib/clock.tcl flow/stages/cts.tcl $(call pnr_level_dir,$(1))/clock.tcl $(wildcard $(call pnr_level_dir,$(1))/trunk.tcl))

$(PNR_DIR)/$(1)/cts.odb: $(PNR_DIR)/$(1)/cts.stamp $(PNR_DIR)/$(1)/place.odb
	$$(call pnr_run,$(1),cts)

$(PNR_DIR)/$(1)/grt.stamp: FORCE $(PNR_DIR)/$(1)/cts.stamp
	$$(call pnr_stamp,$(PNR_DIR)/$(1)/cts.stamp flow/lib/clock.tcl flow/stages/grt.tcl $(call pnr_level_dir,$(1))/eco.tcl)

$(PNR_DIR)/$(1)/grt.odb: $(PNR_DIR)/$(1)/grt.stamp $(PNR_DIR)/$(1)/cts.odb
	$$(call pnr_run,$(1),grt)

$(PNR_DIR)/$(1)/route.stamp: FORCE $(PNR_DIR)/$(1)/grt.stamp
	$$(call pnr_stamp,$(PNR_DIR)/$(1)/grt.stamp flow/stages/route.tcl $(call pnr_level_dir,$(1))/eco.tcl)

$(PNR_DIR)/$(1)/route.odb: $(PNR_DIR)/$(1)/route.stamp $(PNR_DIR)/$(1)/grt.odb
	$$(call pnr_run,$(1),route)
	$$(call pnr_picture,$(1),route)

# The GDS streams the routed DEF, which is written after fill, so it comes
# after the route stage and is redone with it. The top's takes in the
# partitions' own.
$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/route.stamp $(PNR_DIR)/$(1)/route.odb flow/stages/gds.py \
  $(if $(filter bf_top,$(call pnr_design,$(1))),$(foreach cell,$(PNR_PARTITIONS),$(PNR_DIR)/$(cell)/final.gds))
	$$(call pnr_gds,$(PNR_DIR),$(1))

$(PNR_DIR)/$(1)/views.stamp: FORCE $(PNR_DIR)/$(1)/$(ABSTRACT_STAGE).stamp
	$$(call pnr_stamp,$(PNR_DIR)/$(1)/$(ABSTRACT_STAGE).stamp flow/stages/views.tcl,$(ABSTRACT_STAGE))

$(PNR_DIR)/$(1)/views/$(1).lef: $(PNR_DIR)/$(1)/views.stamp $(PNR_DIR)/$(1)/$(ABSTRACT_STAGE).odb
	@mkdir -p $$(dir $$@)
	@grep -v set_driving_cell $(SDC_$(1)) > $(PNR_DIR)/$(1)/views/abstract.sdc
	@cp $(CORE_CLOCK) $(PNR_DIR)/$(1)/views/
	$$(call pnr_run,$(1),views,STAGE=$(ABSTRACT_STAGE) CORNER=SS)
	@mv $(PNR_DIR)/$(1)/views.log $(PNR_DIR)/$(1)/views.ss.log
	$$(call pnr_run,$(1),views,STAGE=$(ABSTRACT_STAGE) CORNER=TT)
	@mv $(PNR_DIR)/$(1)/views.log $(PNR_DIR)/$(1)/views.tt.log
	$$(call pnr_run,$(1),views,STAGE=$(ABSTRACT_STAGE) CORNER=FF)
	@mv $(PNR_DIR)/$(1)/views.log $(PNR_DIR)/$(1)/views.ff.log

$(foreach stage,$(PNR_STAGES),pnr-$(stage)-$(1)): pnr-%-$(1): $(PNR_DIR)/$(1)/%.odb
pnr-views-$(1): $(PNR_DIR)/$(1)/views/$(1).lef
pnr-gds-$(1): $(PNR_DIR)/$(1)/final.gds
.PHONY: $(foreach stage,$(PNR_STAGES) views gds,pnr-$(stage)-$(1))
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

# The second revision's start is written by the first's placement.
$(PNR_DIR)/bf_top/placed.v: $(PNR_DIR)/bf_top/place.odb
$(PNR_DIR)/bf_top_rev2/floorplan.stamp: $(PNR_DIR)/bf_top/placed.v

# The top reads the partitions' views.
$(PNR_DIR)/bf_top/floorplan.odb $(PNR_DIR)/bf_top_rev2/floorplan.odb: \
  $(foreach cell,$(PNR_PARTITIONS),$(PNR_DIR)/$(cell)/views/$(cell).lef)

pnr-check: pnr-place-bf_slice pnr-place-bf_stitch pnr-place-bf_top pnr-floorplan-bf_top_rev2
	$(PYTHON) scripts/check_floorplan.py --flow flow --pnr $(PNR_DIR)

.PHONY: pnr-check FORCE
FORCE:

# Pictures of the tops' merged GDS, with the partitions' wires, for the
# README and the run records
$(PNR_DIR)/%/final.png: $(PNR_DIR)/%/final.gds flow/stages/gds_picture.py
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/stages/gds_picture.py -rd gds=$< \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ -rd width=1000 > $(PNR_DIR)/$*/final.png.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/$*/final.png.log; exit 1; }

pictures: $(PNR_DIR)/bf_top/final.png $(PNR_DIR)/bf_top_rev2/final.png $(PNR_DIR)/bf_top/floorplan.png
.PHONY: pictures

# The README's picture: partitions, memories, the top's cells and the
# spares, drawn from the routed DEFs so that it stays legible at 800 pixels
FLOORPLAN_LEFS = $(foreach cell,$(PNR_PARTITIONS),$(PNR_DIR)/$(cell)/views/$(cell).lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(PNR_DIR)/bf_top/floorplan.png: $(PNR_DIR)/bf_top/route.def flow/stages/floorplan_picture.py
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/stages/floorplan_picture.py \
	  -rd top_def=$< -rd partition_dir=$(PNR_DIR) -rd lefs="$(FLOORPLAN_LEFS)" -rd out=$@ -rd width=800 \
	  > $(PNR_DIR)/bf_top/floorplan.png.log 2>&1 || { rm -f $@; tail -n 20 $(PNR_DIR)/bf_top/floorplan.png.log; exit 1; }

# Worst port paths and the stream control cone of each top on sign-off's own
# extraction, one corner a session as sign-off times them, for comparison
# with the flow's two-corner figures (route.ports.rpt, route.stream.rpt).
# Run after the tops' sign-off.
SIGNOFF_NAME_bf_top := bf_top
SIGNOFF_NAME_bf_top_rev2 := bf_top-rev2

port-paths: $(foreach top,bf_top bf_top_rev2,$(foreach corner,SS FF,port-paths-$(top)-$(corner)))
	$(PYTHON) scripts/port_table.py --pnr $(PNR_DIR) bf_top bf_top_rev2

port-paths-%:
	@mkdir -p $(PNR_DIR)/$(word 1,$(subst -, ,$*))/signoff-ports
	$(call pnr_run,$(word 1,$(subst -, ,$*)),port_paths,CORNER=$(word 2,$(subst -, ,$*)) \
	  SPEF=build/signoff/$(SIGNOFF_NAME_$(word 1,$(subst -, ,$*)))/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  OUT_DIR=$(PNR_DIR)/$(word 1,$(subst -, ,$*))/signoff-ports)

.PHONY: port-paths
