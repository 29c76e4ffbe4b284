# SYNTH      runs a synthesis script: $(SYNTH) SCRIPT WORDS...
# SYNTH_REF  writes the rtl as a reference for the equivalence check: $(SYNTH_REF) OPTIONS -o FILE SOURCES...
# PNR        runs a Tcl stage script in the place-and-route tool: $(PNR) SCRIPT
# SIM        runs a four-state simulation: $(SIM) -f LIST --top TOP
# EQUIV      proves a netlist against the rtl: $(EQUIV) WORK NETLIST STAGES TOP SOURCES...
# TOOL_VERSIONS prints the version of each tool

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTH = gatesyn
SYNTH_REF = gatesyn ref
PNR = laypnr -threads 4 -no_splash -exit
SIM = poppy sim
EQUIV = $(TOOLS_DIR)eqcheck.sh

SYNTH_SCRIPT = $(TOOLS_DIR)synth.tcl

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
