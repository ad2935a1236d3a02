# reefing-bf: synthesis, layout, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
LEVELS := bf_slice bf_stitch bf_top

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk

.PHONY: all layout synth $(LEVELS:%=synth-%) equiv-bf_slice equiv-bf_slice-placed \
	check-vt $(LEVELS:%=early-%) bench signoff signoff-eco lock ci memory-paths FORCE
.DELETE_ON_ERROR:

all: synth

# RTL of each level; the macros' models stand in for simulation only
RTL_bf_slice = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
RTL_bf_stitch = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/stitch/*.sv))
RTL_bf_top = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/stitch/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# the top is synthesized with its partitions as black boxes
BOXES_bf_slice = -
BOXES_bf_stitch = -
BOXES_bf_top = bf_slice,bf_stitch

# synthesis
SYNTH_DIR := build/synth
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha

synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%: $(SYNTH_DIR)/%/synth.v

# The stamp holds a hash of the inputs, so only a change of content redoes
# the synthesis.
$(SYNTH_DIR)/%/inputs.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_$*) constraints/$*.func.sdc constraints/core_clock.tcl $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha
	@echo "synthesis of $*"
	@$(SYNTH_RUN) $* $(SYNTH_DIR)/$* constraints/$*.func.sdc $(BOXES_$*) $(RTL_$*) \
		> $(SYNTH_DIR)/$*/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$*/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/$*/synth.log || true

# equivalence of the slice's netlists with its RTL
PLACED_NETLIST_bf_slice ?= build/pnr/bf_slice/placed.v

equiv-bf_slice: $(SYNTH_DIR)/bf_slice/synth.v
	$(EQUIV_RUN) bf_slice $< $(SYNTH_DIR)/bf_slice/stages build/equiv/bf_slice-synth $(RTL_bf_slice)

equiv-bf_slice-placed: $(SYNTH_DIR)/bf_slice/synth.v
	$(EQUIV_RUN) bf_slice $(PLACED_NETLIST_bf_slice) $(SYNTH_DIR)/bf_slice/stages build/equiv/bf_slice-placed $(RTL_bf_slice)

# Paths into and out of the SRAM macros on sign-off's netlists and
# parasitics, for the estimates in the run record: each partition alone, and
# both tops from their flat timing. The macros' views are typical only.
SIGNOFF_OUT ?= build/signoff
MEMORY_DIR ?= build/checks/memory
MEMORY_TIMER ?= sta

memory-paths:
	@for level in bf_slice bf_stitch; do \
		for mode in func shift capture; do \
			for corner in SS FF; do \
				run=$(MEMORY_DIR)/$$level/$$mode/$$corner; rm -rf $$run; mkdir -p $$run; \
				CORNER=$$corner MODE=$$mode OUT_DIR=$$run PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
					MEMORY_LEVEL=$$level NETLIST=$(SIGNOFF_OUT)/$$level/layout/final.v \
					SPEF=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef \
					$(MEMORY_TIMER) -no_init -no_splash -exit -threads 2 scripts/memory_paths.tcl > $$run/timing.log 2>&1 & \
			done; \
		done; \
		wait; \
	done
	$(PYTHON) scripts/memory_table.py bf_slice=$(MEMORY_DIR)/bf_slice=4 bf_stitch=$(MEMORY_DIR)/bf_stitch=18 \
		bf_top=$(CHECKS_DIR)/flat=34 bf_top-rev2=$(REV2_CHECKS)/flat=34

# own checks
# The SLVT share is judged on the routed netlists once they exist, since
# repair adds fast cells, and overall with the slice counted four times.
vt_netlist = $(or $(wildcard $(PNR_DIR)/$(1)/routed.v),$(SYNTH_DIR)/$(1)/synth.v)

check-vt: synth
	$(PYTHON) scripts/check_vt.py "$(call vt_netlist,bf_slice)*4" $(call vt_netlist,bf_stitch) $(call vt_netlist,bf_top)

# Constraints and taps before routing: on the placed DEF where the flow
# has one, else on the synthesized netlist.
EARLY_bf_slice ?= $(or $(wildcard build/pnr/bf_slice/place.def),$(SYNTH_DIR)/bf_slice/synth.v)
EARLY_bf_stitch ?= $(or $(wildcard build/pnr/bf_stitch/place.def),$(SYNTH_DIR)/bf_stitch/synth.v)
EARLY_bf_top ?= $(SYNTH_DIR)/bf_top/synth.v

# Before the partitions have views the top is judged on their RTL ports.
EARLY_VARS_bf_top ?= $(if $(wildcard build/pnr/bf_slice/views/bf_slice.tt.lib),,-D views=none)

$(LEVELS:%=early-%): early-%: $(SYNTH_DIR)/%/synth.v
	signoff run -j $(TOOL_THREADS) $(EARLY_VARS_$*) signoff/$*.toml --early $(EARLY_$*)

# The bench with its coverage and mutants. Mutants repeat the twelve runs for
# each of 50 drawn mutants, so this step gets twice the usual threads.
bench:
	signoff run -j $$(( 2 * $(TOOL_THREADS) )) signoff/bf_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

lock:
	signoff lock

# Every level to GDS, both revisions of the top, then one whole sign-off at
# a time (partitions first, since each top's levels check reads their
# runs), the own checks of both revisions and the hand-off views. The
# release bars fail any open item; RECORD=1 renews runs/signoff.csv.
# make signoff-eco signs off a metal-only ECO of the patches in eco/ on
# these layouts the same way, with its runs named LEVEL-eco.
SIGNOFF_CONFIGS := bf_slice bf_stitch bf_top bf_top_rev2
SIGNOFF_ECO_CONFIGS := bf_slice_eco bf_stitch_eco bf_top_eco bf_top_rev2_eco
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?= $(if $(RECORD),--record,--release)

layout: synth pnr-gds-bf_slice pnr-gds-bf_stitch pnr-gds-bf_top pnr-gds-bf_top_rev2

# $(call signoff_all,CONFIGS,PNR_DIR,CHECKS_DIR,CHECK_VARIABLES)
define signoff_all
	@status=0; \
	for config in $(1); do \
		signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$$config.toml || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks PNR_DIR=$(2) CHECKS_DIR=$(3) $(4) || status=1; \
	$(MAKE) --no-print-directory own-checks-rev2 PNR_DIR=$(2) REV2_CHECKS=$(3)-rev2 $(4) || status=1; \
	exit $$status
endef

signoff: layout
	@$(MAKE) --no-print-directory views
	$(call signoff_all,$(SIGNOFF_CONFIGS),$(PNR_DIR),build/checks)
	@$(MAKE) --no-print-directory memory-paths

signoff-eco: layout eco
	@$(MAKE) --no-print-directory views PNR_DIR=$(ECO_PNR)
	$(call signoff_all,$(SIGNOFF_ECO_CONFIGS),$(ECO_PNR),build/checks-eco,SIGNOFF_SUFFIX=-eco XCHECK_RTL=$(ECO_SRC)/rtl SPARES_FLAGS='--used $(ECO_DIR)/patch')

CHECKS_DIR ?= build/checks
# sign-off runs of an ECO are named LEVEL-eco
SIGNOFF_SUFFIX ?=
XCHECK_RTL ?= rtl
# a metal-only change's spares, for the spare check on its layouts
SPARES_FLAGS ?=

# scan shift through every chain, clock arrival across the levels, flat
# timing across the hierarchy, utilization of partitions and top regions,
# spare cells,
# clock gating
.PHONY: $(LEVELS:%=check-scan-%) check-clock check-flat check-utilization check-spares check-gating check-power \
	check-pin-definition own-checks check-negatives check-docs

$(filter-out check-scan-bf_top,$(LEVELS:%=check-scan-%)): check-scan-%:
	tools/scan_shift.sh $* $(CHECKS_DIR)/scan/$* $(or $(wildcard $(PNR_DIR)/$*/routed.v),$(PNR_DIR)/$*/placed.v)

check-scan-bf_top:
	tools/scan_shift.sh bf_top $(CHECKS_DIR)/scan/bf_top $(or $(wildcard $(PNR_DIR)/bf_top/routed.v),$(PNR_DIR)/bf_top/placed.v) \
		$(or $(wildcard $(PNR_DIR)/bf_slice/routed.v),$(PNR_DIR)/bf_slice/placed.v) \
		$(or $(wildcard $(PNR_DIR)/bf_stitch/routed.v),$(PNR_DIR)/bf_stitch/placed.v)

check-clock:
	PNR_DIR=$(PNR_DIR) tools/clock_tree.sh $(CHECKS_DIR)/clock

check-flat:
	PNR_DIR=$(PNR_DIR) SIGNOFF_SUFFIX=$(SIGNOFF_SUFFIX) tools/flat_timing.sh $(CHECKS_DIR)/flat

check-utilization:
	$(PYTHON) scripts/utilization.py --pnr $(PNR_DIR)

# Spare cells of every level, the second revision's too: on their pattern,
# fixed, dont_touch and tied to their own cluster's tie cell alone
check-spares:
	$(PYTHON) scripts/check_spares.py --pnr $(PNR_DIR) --flow flow $(SPARES_FLAGS)

# Gated flops in the routed netlists, with each gate's enable in the workload
# of the level's last whole sign-off run
check-gating:
	$(PYTHON) scripts/clock_gating.py --pnr $(PNR_DIR) --signoff build/signoff --suffix='$(SIGNOFF_SUFFIX)' --out $(CHECKS_DIR)/gating

# Each level's sign-off power split by memory clock pins, fixed memory
# power, flops on free and gated clocks, clock tree and other logic
check-power: check-gating
	$(PYTHON) scripts/power_breakdown.py --signoff build/signoff --suffix='$(SIGNOFF_SUFFIX)' --top bf_top$(SIGNOFF_SUFFIX) --gating $(CHECKS_DIR)/gating --out $(CHECKS_DIR)/power/breakdown.tsv

# Every pin of the routed top where the block's pin definition puts it
check-pin-definition:
	$(PYTHON) scripts/compare_pins.py --definition $(PIN_DEFINITION) $(PNR_DIR)/bf_top/route.def

own-checks:
	@$(PYTHON) scripts/run_steps.py --log $(CHECKS_DIR)/steps \
		"vt=$(MAKE) --no-print-directory check-vt" \
		"scan-bf_slice=$(MAKE) --no-print-directory check-scan-bf_slice" \
		"scan-bf_stitch=$(MAKE) --no-print-directory check-scan-bf_stitch" \
		"scan-bf_top=$(MAKE) --no-print-directory check-scan-bf_top" \
		"clock=$(MAKE) --no-print-directory check-clock" \
		"flat=$(MAKE) --no-print-directory check-flat" \
		"utilization=$(MAKE) --no-print-directory check-utilization" \
		"spares=$(MAKE) --no-print-directory check-spares" \
		"gating=$(MAKE) --no-print-directory check-gating" \
		"power=$(MAKE) --no-print-directory check-power" \
		"xcheck=tools/xcheck.sh $(XCHECK_RTL) $(CHECKS_DIR)/xcheck" \
		"floorplan=$(PYTHON) scripts/check_floorplan.py --flow flow --pnr $(PNR_DIR)" \
		"pin-definition=$(MAKE) --no-print-directory check-pin-definition" \
		"negatives=$(MAKE) --no-print-directory check-negatives"

# The same checks on the second revision's top, with the partitions of the
# first. The four-state check runs on the RTL, which both revisions share.
REV2_CHECKS ?= build/checks-rev2
rev2_netlist = $(or $(wildcard $(PNR_DIR)/$(1)/routed.v),$(PNR_DIR)/$(1)/placed.v)
rev2_def = $(or $(firstword $(foreach stage,route cts place floorplan,$(wildcard $(PNR_DIR)/$(1)/$(stage).def))),$(PNR_DIR)/$(1)/route.def)

.PHONY: own-checks-rev2 check-vt-rev2 check-scan-bf_top_rev2 check-clock-rev2 check-flat-rev2 \
	check-utilization-rev2 check-floorplan-rev2 check-pins-rev2 check-pin-definition-rev2 check-tree-depth-rev2

check-vt-rev2:
	$(PYTHON) scripts/check_vt.py "$(call rev2_netlist,bf_slice)*4" $(call rev2_netlist,bf_stitch) $(call rev2_netlist,bf_top_rev2)

check-scan-bf_top_rev2:
	tools/scan_shift.sh bf_top $(REV2_CHECKS)/scan/bf_top_rev2 $(call rev2_netlist,bf_top_rev2) \
		$(call rev2_netlist,bf_slice) $(call rev2_netlist,bf_stitch)

check-clock-rev2:
	PNR_DIR=$(PNR_DIR) TOP=bf_top_rev2 tools/clock_tree.sh $(REV2_CHECKS)/clock

check-flat-rev2:
	PNR_DIR=$(PNR_DIR) TOP=bf_top_rev2 SIGNOFF_TOP=bf_top-rev2$(SIGNOFF_SUFFIX) SIGNOFF_SUFFIX=$(SIGNOFF_SUFFIX) tools/flat_timing.sh $(REV2_CHECKS)/flat

check-utilization-rev2:
	$(PYTHON) scripts/utilization.py --pnr $(PNR_DIR) --top bf_top_rev2 --plan flow/lib/plan.tcl

check-floorplan-rev2:
	$(PYTHON) scripts/check_floorplan.py bf_top_rev2 $(call rev2_def,bf_top_rev2) --reference $(call rev2_def,bf_top) \
		--flow flow --pnr $(PNR_DIR)

check-pins-rev2:
	$(PYTHON) scripts/compare_pins.py $(PNR_DIR)/bf_top/route.def $(PNR_DIR)/bf_top_rev2/route.def --table runs/pins-rev2.rst

check-pin-definition-rev2:
	$(PYTHON) scripts/compare_pins.py --definition $(PIN_DEFINITION) $(PNR_DIR)/bf_top_rev2/route.def

# The top's clk tree has the same depth in both revisions (floorplan
# document, Clock tree)
check-tree-depth-rev2:
	$(PYTHON) scripts/tree_depth.py bf_top=$(call rev2_netlist,bf_top) bf_top_rev2=$(call rev2_netlist,bf_top_rev2)

own-checks-rev2:
	@$(PYTHON) scripts/run_steps.py --log $(REV2_CHECKS)/steps \
		"vt=$(MAKE) --no-print-directory check-vt-rev2" \
		"scan-bf_top_rev2=$(MAKE) --no-print-directory check-scan-bf_top_rev2" \
		"clock=$(MAKE) --no-print-directory check-clock-rev2" \
		"flat=$(MAKE) --no-print-directory check-flat-rev2" \
		"utilization=$(MAKE) --no-print-directory check-utilization-rev2" \
		"spares=$(PYTHON) scripts/check_spares.py --pnr $(PNR_DIR) --flow flow --level bf_top_rev2 $(SPARES_FLAGS)" \
		"xcheck=tools/xcheck.sh $(XCHECK_RTL) $(REV2_CHECKS)/xcheck" \
		"floorplan=$(MAKE) --no-print-directory check-floorplan-rev2" \
		"pins=$(MAKE) --no-print-directory check-pins-rev2" \
		"pin-definition=$(MAKE) --no-print-directory check-pin-definition-rev2" \
		"tree-depth=$(MAKE) --no-print-directory check-tree-depth-rev2" \
		"negatives=$(PYTHON) tests/negatives/negatives.py --build build --out $(REV2_CHECKS)/negatives --only pins --only pin-definition --only tree-depth"

# Each own check on bad inputs made from build/ into build/negatives. Every
# case must end in FAIL and exit 1 for its own reason.
check-negatives:
	@$(PYTHON) tests/negatives/negatives.py --build build --out build/negatives

# Every warning docutils gives on the README, the documents and the run records
check-docs:
	$(PYTHON) scripts/check_docs.py

# The landing checks. Each step runs even if an earlier one failed, and the
# last line counts them.
CI_LOG := build/ci

ci:
	@mkdir -p $(CI_LOG)
	@$(PYTHON) scripts/run_steps.py --log $(CI_LOG) \
		"bench=$(MAKE) --no-print-directory bench" \
		"synth=$(MAKE) --no-print-directory synth" \
		"vt=$(MAKE) --no-print-directory check-vt" \
		"place-bf_slice=$(MAKE) --no-print-directory pnr-place-bf_slice" \
		"equiv-bf_slice=$(MAKE) --no-print-directory equiv-bf_slice-placed" \
		"early-bf_slice=$(MAKE) --no-print-directory early-bf_slice" \
		"early-bf_stitch=$(MAKE) --no-print-directory early-bf_stitch" \
		"early-bf_top=$(MAKE) --no-print-directory early-bf_top" \
		"floorplan=$(PYTHON) scripts/check_floorplan.py bf_slice build/pnr/bf_slice/place.def" \
		"docs=$(PYTHON) scripts/check_docs.py" \
		"docs-negative=PYTHON=$(PYTHON) tests/negatives/docs_negative.sh"

FORCE:
