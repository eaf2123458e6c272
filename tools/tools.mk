# synthesis, place and route, simulation and equivalence, as the flow's make file calls them
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_CMD = gatesyn $(TOOLS_DIR)/synth.tcl
PNR_CMD = laypnr -exit
FLOW_HOOKS = $(TOOLS_DIR)/hooks
SYNTH_SCRIPTS = $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/synth.tcl
hooks_of = $(TOOLS_DIR)/tools.mk $(wildcard $(TOOLS_DIR)/hooks/$(1)*.tcl)
