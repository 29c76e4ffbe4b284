A1_START ?= $(BUILD)/pnr/final.odb
A1_LAYOUT := $(BUILD)/a1/pnr
A1_EQUIV := $(BUILD)/a1/equiv-layout
A1_CPUS ?= 6-9
A1_THREADS ?= 4
a1_run = taskset -c $(A1_CPUS) $(PNR)
a1_python = taskset -c $(A1_CPUS) $(or $(PYTHON_EXE),python3)

.PHONY: a1-eco a1-xor a1-spares a1-equiv

# The start database is stamped by content and never made here, because it is A0's final layout. A pass that
# leaves a changed net over the slew limit ends with status 3 and shorter hops for the next one, and a pass
# whose router reaches no pin of a spare, or leaves a violation beside one, ends so too, with those spares left
# out of the next one.
A1_PASSES := 1 2 3 4 5 6 7 8
$(eval $(call stamp,a1-eco,eco/a1_eco.tcl flow/settings.tcl tools/layout_hooks.tcl scripts/check_spares.tcl $(A1_START),$(A1_THREADS)))

# The start is copied, never linked, since A0's flow may rewrite its results while the change is made.
$(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.def $(A1_LAYOUT)/start.def &: $(BUILD)/stamps/a1-eco $(CELL_LEF) $(SRAM_LEF)
	rm -rf $(A1_LAYOUT)
	@mkdir -p $(A1_LAYOUT)/reports
	cp $(A1_START) $(A1_LAYOUT)/start.odb
	CHECK_LAYOUT=$(A1_LAYOUT)/start.odb CHECK_SPARE_MAP=$(A1_LAYOUT)/reports/start_spare_map.csv \
	  $(a1_run) scripts/check_spares.tcl > $(A1_LAYOUT)/start_spares.log 2>&1 || { tail -5 $(A1_LAYOUT)/start_spares.log; exit 1; }
	for pass in $(A1_PASSES); do \
	  status=0; \
	  ECO_START=$(A1_LAYOUT)/start.odb ECO_START_SPARE_MAP=$(A1_LAYOUT)/reports/start_spare_map.csv \
	    ECO_RESULTS=$(A1_LAYOUT) ECO_THREADS=$(A1_THREADS) ECO_REACH_CAPS=$(A1_LAYOUT)/reports/eco_reach_caps.txt \
	    ECO_UNREACHED_SPARES=$(A1_LAYOUT)/reports/eco_unreached_spares.txt \
	    $(a1_run) eco/a1_eco.tcl > $(A1_LAYOUT)/eco_$$pass.log 2>&1 || status=$$?; \
	  grep '^eco: ' $(A1_LAYOUT)/eco_$$pass.log | sed "s/^/pass $$pass /"; \
	  test $$status = 3 || break; \
	done; \
	cp $(A1_LAYOUT)/eco_$$pass.log $(A1_LAYOUT)/eco.log; \
	test $$status = 0 || { tail -25 $(A1_LAYOUT)/eco.log; exit 1; }

# layouts of the start and of the change, streamed alike
define a1_stream
	$(a1_python) scripts/stream_gds.py --def $(1) --top $(TOP) --out $(2) \
	  --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --lef $(abspath $(SRAM_LEF)) \
	  --gds $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  --gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds \
	  > $(2:.gds=_gds.log) 2>&1 || { tail -5 $(2:.gds=_gds.log); exit 1; }
endef

$(A1_LAYOUT)/final.gds: $(A1_LAYOUT)/final.def scripts/stream_gds.py $(SRAM_LEF)
	$(call a1_stream,$<,$@)

$(A1_LAYOUT)/start.gds: $(A1_LAYOUT)/start.def scripts/stream_gds.py $(SRAM_LEF)
	$(call a1_stream,$<,$@)

$(A1_LAYOUT)/ifmux_a1_routed.png: $(A1_LAYOUT)/final.def scripts/layout_picture.tcl $(SRAM_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SRAM_LEF=$(SRAM_LEF) \
	  taskset -c $(A1_CPUS) openroad -no_splash -exit scripts/layout_picture.tcl > $(A1_LAYOUT)/picture.log 2>&1 \
	  || { tail -5 $(A1_LAYOUT)/picture.log; exit 1; }

# the wires that the change adds, over the outline and the macros
$(A1_LAYOUT)/ifmux_a1_eco.png: $(A1_LAYOUT)/start.gds $(A1_LAYOUT)/final.gds scripts/eco_picture.py
	$(a1_python) scripts/eco_picture.py --start $(A1_LAYOUT)/start.gds --layout $(A1_LAYOUT)/final.gds --top $(TOP) --out $@

a1-eco: $(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.gds $(A1_LAYOUT)/start.gds $(A1_LAYOUT)/ifmux_a1_routed.png \
  $(A1_LAYOUT)/ifmux_a1_eco.png
	@sed -n '/^converter reset/,$$p' $(A1_LAYOUT)/reports/eco_spares.rpt

# The checks read what a1-eco left and rebuild nothing, so that they run alike on a damaged copy.
define a1_inputs
	@for file in $(1); do test -s $$file || { echo "$@: no $$file, run make a1-eco first"; exit 1; }; done
endef

a1-xor:
	$(call a1_inputs,$(A1_LAYOUT)/start.gds $(A1_LAYOUT)/final.gds)
	$(a1_python) scripts/check_layer_xor.py --start $(A1_LAYOUT)/start.gds --layout $(A1_LAYOUT)/final.gds --top $(TOP)

a1-spares:
	$(call a1_inputs,$(A1_LAYOUT)/start.def $(A1_LAYOUT)/final.def $(A1_LAYOUT)/reports/spare_map.csv)
	taskset -c $(A1_CPUS) python3 scripts/check_spare_use.py --start $(A1_LAYOUT)/start.def --layout $(A1_LAYOUT)/final.def \
	  --map $(A1_LAYOUT)/reports/spare_map.csv \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(KIT)/sky130_sram_macros/lef/$(SRAM).lef

# equivalence of the A1 layout with the patched rtl
# The netlist is written from the DEF with the flow's views, and the cells without logic are left out. The spare
# flop of the clip flag keeps its name in the layout, since a renamed cell counts as removed there, and takes the
# name of the A1 register only in this netlist, so that the equivalence tool pairs the two by the synthesis record.
# The copies of clock gates that the clock tree stage makes are joined back into their gates in this netlist
# (scripts/merge_gate_copies.tcl, which first shows each copy to be the same cell on the same inputs): with 99
# copies in it, the proof of the A1 layout left 111 points undecided in its 900 s (run signoff_10).
$(A1_EQUIV)/layout.v: $(A1_LAYOUT)/final.def $(A1_LAYOUT)/reports/spare_map.csv $(BUILD)/a1/synth/registers.tsv \
    $(SRAM_LEF) $(CELL_LEF) scripts/merge_gate_copies.tcl
	@mkdir -p $(@D)
	flop=$$(awk -F, '$$7 == "used" && $$8 == "clip" && $$3 == "flop" { print $$1 }' $(A1_LAYOUT)/reports/spare_map.csv); \
	register=$$(awk -F'\t' '$$1 == "u_reg_file.tx_clip" { print $$3 }' $(BUILD)/a1/synth/registers.tsv); \
	test -n "$$flop" -a -n "$$register" || { echo "a1-equiv: no spare flop or register of the clip flag"; exit 1; }; \
	printf '%s\n' 'source flow/settings.tcl' 'read_design_views' 'read_def $(A1_LAYOUT)/final.def' \
	  "[[ord::get_db_block] findInst $$flop] rename {$$register}" 'source scripts/merge_gate_copies.tcl' \
	  'write_verilog $(@D)/layout_full.v' > $(@D)/netlist.tcl
	$(a1_run) $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(drop_empty_cells) $(@D)/layout_full.v > $@

a1-equiv: a1-synth $(A1_EQUIV)/layout.v
	taskset -c $(A1_CPUS) $(EQUIV) $(A1_EQUIV)/run $(A1_EQUIV)/layout.v $(BUILD)/a1/synth/stages $(TOP) $(A1_SOURCES) \
	  > $(A1_EQUIV)/equiv.log 2>&1 || { tail -20 $(A1_EQUIV)/equiv.log; exit 1; }
	@tail -1 $(A1_EQUIV)/equiv.log | cut -c1-200

# hand-off views of A1, made by the rules of A0's from the changed layout and its spare map
A1_HANDOFF := $(BUILD)/a1/handoff
.PHONY: a1-handoff a1-own-checks a1-layout-checks a1-signoff-inputs

a1-handoff: $(A1_LAYOUT)/final.odb $(A1_LAYOUT)/final.gds
	+$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(A1_LAYOUT) HANDOFF_DIR=$(A1_HANDOFF) \
	  HANDOFF_SPARE_MAP=$(A1_LAYOUT)/reports/spare_map.csv

a1-signoff-inputs: a1-tb a1-synth a1-eco a1-handoff

# A0's own checks of the layout on A1's, in a folder of their own. The scan chains are A0's, since the change
# keeps every scan connection. The bench figures are left to the A1 bench of sign-off.
a1-layout-checks: $(A1_LAYOUT)/final.def
	+$(MAKE) --no-print-directory -k check-scan check-xprop check-port-clocks check-final-floorplan check-final-spares \
	  CHECKS=$(BUILD)/a1/checks CHECK_DEF=$(A1_LAYOUT)/final.def

a1-own-checks: a1-xor a1-spares a1-equiv a1-layout-checks
