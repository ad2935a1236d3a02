# Tool commands and their options, shared by the Makefile and flow/flow.mk

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# place and route
PNR ?= laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_FLAGS ?= -no_init -no_splash -exit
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

# simulation
SIM ?= poppy
SIM_FLAGS ?= --threads $(TOOL_THREADS)

# equivalence of a netlist with the RTL
# tools/equiv.sh TOP NETLIST STAGES WORK RTL..
EQUIV ?= eqcheck
EQUIV_WALL_S ?= 1500
EQUIV_RUN = EQUIV=$(EQUIV) SYNTH=$(SYNTH) TOOL_THREADS=$(TOOL_THREADS) SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(TOOLS_DIR)/equiv.sh
