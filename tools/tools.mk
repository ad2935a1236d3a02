# Tool commands and their options, shared by the Makefile and flow/flow.mk

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4

# place and route
PNR ?= laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_FLAGS ?= -no_init -no_splash -exit -threads $(TOOL_THREADS)
OPENROAD_EXE ?= $(PNR_EXE)

# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef

# gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES FILES..; BLACKBOXES is a
# comma-separated list or '-'
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_LEF_DIR=$(SYNTH_LEF_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT)

# reference for the equivalence check, from the RTL
# $(call synth_reference,TOP,OUT,FILES,EXTRA)
synth_reference = $(SYNTH) ref --top $(1) --lib $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,$(SYNTH_MACROS),--blackbox $(macro)) --threads $(TOOL_THREADS) $(4) -o $(2) $(3)
SYNTH_MACROS := fakeram7_256x32 fakeregfile_128x64

# simulation
SIM ?= poppy
SIM_FLAGS ?= --threads $(TOOL_THREADS)

# equivalence
EQUIV ?= eqcheck
EQUIV_WALL_S ?= 1500
EQUIV_RUN = $(EQUIV) --config
