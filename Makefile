# reefing-bf: synthesis, layout, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
LEVELS := bf_slice bf_stitch bf_top

include tools/tools.mk
-include flow/flow.mk

.PHONY: all layout synth $(LEVELS:%=synth-%) equiv-bf_slice equiv-bf_slice-placed \
	check-vt $(LEVELS:%=early-%) bench signoff lock ci FORCE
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
	@$(PYTHON) scripts/stamp.py $@ $(RTL_$*) constraints/$*.func.sdc $(SYNTH_SCRIPT) tools/tools.mk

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

# own checks
# The SLVT share is judged on the routed netlists once they exist, since
# repair adds fast cells, and overall with the slice counted four times.
vt_netlist = $(or $(wildcard build/pnr/$(1)/routed.v),$(SYNTH_DIR)/$(1)/synth.v)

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

# Every level to GDS, the second revision's trial floorplan, then one whole
# sign-off at a time (partitions first, since the top's levels check reads
# their runs) and the own checks.
layout: synth pnr-gds-bf_slice pnr-gds-bf_stitch pnr-gds-bf_top pnr-floorplan-bf_top_rev2

signoff: layout
	@status=0; \
	for level in $(LEVELS); do \
		signoff run -j $(TOOL_THREADS) signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# scan shift through every chain, clock arrival across the levels, flat
# timing across the hierarchy, utilization of partitions and top regions
.PHONY: $(LEVELS:%=check-scan-%) check-clock check-flat check-utilization own-checks check-negatives

$(filter-out check-scan-bf_top,$(LEVELS:%=check-scan-%)): check-scan-%:
	tools/scan_shift.sh $* build/checks/scan/$* $(or $(wildcard build/pnr/$*/routed.v),build/pnr/$*/placed.v)

check-scan-bf_top:
	tools/scan_shift.sh bf_top build/checks/scan/bf_top $(or $(wildcard build/pnr/bf_top/routed.v),build/pnr/bf_top/placed.v) \
		$(or $(wildcard build/pnr/bf_slice/routed.v),build/pnr/bf_slice/placed.v) \
		$(or $(wildcard build/pnr/bf_stitch/routed.v),build/pnr/bf_stitch/placed.v)

check-clock:
	tools/clock_tree.sh build/checks/clock

check-flat:
	tools/flat_timing.sh build/checks/flat

check-utilization:
	$(PYTHON) scripts/utilization.py --pnr build/pnr

own-checks:
	@$(PYTHON) scripts/run_steps.py --log build/checks/steps \
		"vt=$(MAKE) --no-print-directory check-vt" \
		"scan-bf_slice=$(MAKE) --no-print-directory check-scan-bf_slice" \
		"scan-bf_stitch=$(MAKE) --no-print-directory check-scan-bf_stitch" \
		"scan-bf_top=$(MAKE) --no-print-directory check-scan-bf_top" \
		"clock=$(MAKE) --no-print-directory check-clock" \
		"flat=$(MAKE) --no-print-directory check-flat" \
		"utilization=$(MAKE) --no-print-directory check-utilization" \
		"xcheck=tools/xcheck.sh" \
		"floorplan=$(PYTHON) scripts/check_floorplan.py --flow flow --pnr build/pnr" \
		"negatives=$(MAKE) --no-print-directory check-negatives"

# Each own check on bad inputs made from build/ into build/negatives. Every
# case must end in FAIL and exit 1 for its own reason.
check-negatives:
	@$(PYTHON) tests/negatives/negatives.py --build build --out build/negatives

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
		"floorplan=$(PYTHON) scripts/check_floorplan.py bf_slice build/pnr/bf_slice/place.def"

FORCE:
