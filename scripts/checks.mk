CHECKS := $(BUILD)/checks
CHECK_DEF ?= $(FLOW_RESULTS)/final.def
CHECK_SCAN_REPORT ?= $(FLOW_RESULTS)/reports/scan_chains.rpt
CHECK_LAYOUT := $(CHECKS)/layout.def
CHECK_CHAINS := $(CHECKS)/scan_chains.rpt
CHECK_NETLIST := $(CHECKS)/netlist.v
CHECK_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAM_MODEL)

.PHONY: own-checks check-scan check-xprop check-port-clocks check-figures check-final-floorplan check-final-spares
.PHONY: check-equiv-layout

own-checks: check-scan check-xprop check-port-clocks check-figures check-final-floorplan check-final-spares \
  check-equiv-layout

# layout copies
# The flow may rewrite its results while a check runs, so the DEF and the chain report are copied together, and
# only when their content changed. Neither is a prerequisite, because make would then run the flow's stages.
$(CHECK_LAYOUT): FORCE
	@mkdir -p $(@D)
	@for file in $(CHECK_DEF) $(CHECK_SCAN_REPORT); do \
	  test -s $$file || { echo "check: no $$file, the layout must be built first"; exit 1; }; \
	done
	@cmp -s $(CHECK_SCAN_REPORT) $(CHECK_CHAINS) || cp $(CHECK_SCAN_REPORT) $(CHECK_CHAINS)
	@cmp -s $(CHECK_DEF) $@ || { cp $(CHECK_DEF) $@.part && mv $@.part $@ && echo "check: copied $(CHECK_DEF)"; }

$(CHECK_CHAINS): $(CHECK_LAYOUT) ;

# netlist without fill, tap and decap cells
# These cells have no timing view, so write_verilog can't leave them out, and their one-line instances are
# dropped from its output instead.
drop_empty_cells = grep -v -E '^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_[0-9]+ [^ ]+ \(\);$$'

$(CHECK_NETLIST): $(CHECK_LAYOUT) $(SRAM_LEF)
	printf '%s\n' 'source flow/settings.tcl' 'read_design_views' 'read_def $<' 'write_verilog $(CHECKS)/layout.v' \
	  > $(CHECKS)/netlist.tcl
	$(PNR) $(CHECKS)/netlist.tcl > $(CHECKS)/netlist.log 2>&1 || { tail -20 $(CHECKS)/netlist.log; exit 1; }
	$(drop_empty_cells) $(CHECKS)/layout.v > $@
	@grep -q '^module $(TOP) ' $@ || { echo "check: $@ holds no module $(TOP)"; rm -f $@; exit 1; }

# scan shift through every chain, on each clock alone and on both
check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS)
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --bench tests/scan_shift_tb.sv $(addprefix --model ,$(CHECK_MODELS)) --work $(CHECKS)/scan

# no unknown output after both resets, from an unknown start
check-xprop: $(CHECK_NETLIST)
	python3 scripts/check_xprop.py --sim '$(SIM)' --netlist $(CHECK_NETLIST) --bench tests/xprop_tb.sv \
	  $(addprefix --model ,$(CHECK_MODELS)) --work $(CHECKS)/xprop

# clock insertion delay and skew at the registers of each port group, slow and fast corners
check-port-clocks: $(CHECK_LAYOUT) $(SRAM_LEF)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_REPORT=$(CHECKS)/port_clocks.rpt CHECK_WORK=$(CHECKS)/port_clocks \
	  timeout 3600 openroad -threads 4 -no_splash -exit scripts/check_port_clocks.tcl > $(CHECKS)/port_clocks.log 2>&1 \
	  || { tail -20 $(CHECKS)/port_clocks.log; echo "check: port clocks failed, see $(CHECKS)/port_clocks.log"; exit 1; }
	@grep -q '^PORT CLOCKS PASS' $(CHECKS)/port_clocks.log \
	  || { tail -20 $(CHECKS)/port_clocks.log; echo "check: port clocks ended early, see $(CHECKS)/port_clocks.log"; exit 1; }
	@sed -n '/^group /,$$p' $(CHECKS)/port_clocks.log

# outline, utilization, pins, macros, layers, chains and spares on the final layout
check-final-floorplan: $(CHECK_LAYOUT) $(SRAM_LEF) $(CELL_LEF)
	CHECK_LAYOUT=$(CHECK_LAYOUT) $(flow_run) scripts/check_floorplan.tcl

check-final-spares: $(CHECK_LAYOUT) $(SRAM_LEF) $(CELL_LEF)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPARE_MAP=$(CHECKS)/spare_map.csv $(flow_run) scripts/check_spares.tcl

# equivalence of the routed layout with the rtl
# The copies of clock gates that the clock tree stage makes are joined back into their gates in this netlist, as
# for A1. With the copies in it, the proof of the A0 layout left 217 points undecided (run signoff_10).
CHECK_EQUIV := $(CHECKS)/equiv-layout

$(CHECK_EQUIV)/layout.v: $(CHECK_LAYOUT) $(SRAM_LEF) $(CELL_LEF) scripts/merge_gate_copies.tcl
	@mkdir -p $(@D)
	printf '%s\n' 'source flow/settings.tcl' 'read_design_views' 'read_def $<' 'source scripts/merge_gate_copies.tcl' \
	  'write_verilog $(@D)/layout_full.v' > $(@D)/netlist.tcl
	$(flow_run) $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	@grep '^merge_gate_copies: ' $(@D)/netlist.log
	$(drop_empty_cells) $(@D)/layout_full.v > $@

check-equiv-layout: $(SYNTH_DIR)/$(TOP).v $(CHECK_EQUIV)/layout.v
	taskset -c $(FLOW_CPUS) $(EQUIV) $(CHECK_EQUIV)/run $(CHECK_EQUIV)/layout.v $(SYNTH_DIR)/stages $(TOP) $(SOURCES) \
	  > $(CHECK_EQUIV)/equiv.log 2>&1 || { tail -20 $(CHECK_EQUIV)/equiv.log; exit 1; }
	@tail -1 $(CHECK_EQUIV)/equiv.log | cut -c1-200

# bench figures against the specification's throughput and latency constants
CHECK_FIGURES_LOG ?= $(BENCH)/test=workload.log

check-figures:
	python3 scripts/check_figures.py '$(CHECK_FIGURES_LOG)'

# reports, not judged
# Power by group and setup repair by the connection that it serves, from sign-off's power table of the same
# layout (the table names every cell, so a table of another layout fails), and the clock tree level by level on
# sign-off's parasitics.
POWER_TABLE ?= $(BUILD)/signoff/power/instances.tsv
REPORT_SPEF_DIR ?= $(BUILD)/signoff/parasitics
.PHONY: report-power report-clock-tree

report-power: $(CHECK_LAYOUT) $(SRAM_LEF) $(CELL_LEF)
	CHECK_LAYOUT=$(CHECK_LAYOUT) POWER_TABLE=$(POWER_TABLE) CHECK_REPORT=$(CHECKS)/power_groups.rpt \
	  $(flow_run) scripts/report_power_groups.tcl > $(CHECKS)/power_groups.log 2>&1 \
	  || { tail -5 $(CHECKS)/power_groups.log; exit 1; }
	@sed -n '1,/^total/p' $(CHECKS)/power_groups.rpt

report-clock-tree: $(CHECK_LAYOUT) $(SRAM_LEF) $(CELL_LEF)
	CHECK_LAYOUT=$(CHECK_LAYOUT) CLOCK_SPEF_DIR=$(REPORT_SPEF_DIR) $(flow_run) scripts/report_clock_tree.tcl \
	  > $(CHECKS)/clock_tree.rpt 2>&1 || { tail -5 $(CHECKS)/clock_tree.rpt; exit 1; }
	@sed -n '/by level/,$$p' $(CHECKS)/clock_tree.rpt
