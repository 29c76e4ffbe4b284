# SYNTH      runs a synthesis script: $(SYNTH) SCRIPT WORDS...
# SYNTH_REF  writes the rtl as a reference for the equivalence check: $(SYNTH_REF) OPTIONS -o FILE SOURCES...
# PNR        runs a Tcl stage script in the place-and-route tool: $(PNR) SCRIPT
# SIM        runs a four-state simulation: $(SIM) -f LIST --top TOP
# EQUIV      proves a netlist against the rtl: $(EQUIV) WORK NETLIST STAGES TOP SOURCES...
# SYNTH_LOG_NOTICES prints the notable lines of a synthesis log: $(SYNTH_LOG_NOTICES) LOG
# TOOL_VERSIONS prints the version of each tool

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTH = gatesyn
SYNTH_REF = gatesyn ref
PNR = laypnr -threads 4 -no_splash -exit
SIM = poppy sim
EQUIV = $(TOOLS_DIR)eqcheck.sh

SYNTH_SCRIPT = $(TOOLS_DIR)synth.tcl
# the lines of a synthesis log worth showing: timing relaxed or unmet, unwritten outputs, constraints not taken
SYNTH_LOG_NOTICES = grep 'FLOW-040\|FLOW-042\|OUT-014\|SDC-002'

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
