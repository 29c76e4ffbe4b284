HANDOFF_SOURCE ?= $(FLOW_RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
# fastest first, as the corner check reads them
HANDOFF_CORNERS := ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60
HANDOFF_TYPICAL := tt_025C_1v80

# content stamps of the scripts
handoff_settings := flow/handoff_setup.tcl flow/settings.tcl tools/layout_hooks.tcl
$(eval $(call stamp,handoff-layout,flow/handoff_layout.tcl $(handoff_settings),))
$(eval $(call stamp,handoff-timing,flow/handoff_timing.tcl $(handoff_settings),))
handoff_env := HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

# a session at low priority, its log checked for errors
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	$(handoff_env) $(2) nice $(PNR) $(1) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
	@if grep -n -E '^\[ERROR|^Error' $(HANDOFF_WORK)/$(3).log; then \
	  echo "handoff: errors in $(HANDOFF_WORK)/$(3).log"; exit 1; fi
endef

# every file written and holding a line that its format must have
define handoff_expect
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file missing or empty"; exit 1; }; \
	  grep -q '$(2)' $$file || { echo "handoff: no '$(2)' in $$file"; exit 1; }; \
	done
endef

HANDOFF_GDS := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v
HANDOFF_FUNC_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_func_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib)
HANDOFF_LIBS := $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SPARES := $(HANDOFF_DIR)/$(TOP)_spares.csv
HANDOFF_SDCS := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_DIR)/$(TOP)_func_plain.sdc
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_SPARES)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.sha256

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-timing handoff-sdc handoff-check

# layout
$(HANDOFF_GDS): $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_expect,$@,$(TOP))

# The timer has no view of the fill and tap cells, so their one-line instances
# are taken out of the plain netlist. The netlist with supplies keeps every
# cell for LVS.
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(BUILD)/stamps/handoff-layout $(HANDOFF_SOURCE)/final.odb
	$(call handoff_session,flow/handoff_layout.tcl,,layout)
	sed -i -E '/^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd)_[0-9]+ [^ ]+ \(\);$$/d' $(HANDOFF_DIR)/$(TOP).v
	$(call handoff_expect,$(HANDOFF_LEF),^MACRO $(TOP)$$)
	$(call handoff_expect,$(HANDOFF_NETLISTS),^module $(TOP) )
	@if grep -q -E 'sky130_fd_sc_hd__(fill|tapvpwrvgnd)_' $(HANDOFF_DIR)/$(TOP).v; then \
	  echo "handoff: fill or tap cells left in $(HANDOFF_DIR)/$(TOP).v"; exit 1; fi

# timing
# write_timing_model counts the clock port's driving cell into every arc, and
# the top adds its own, so the model is written without one on the clocks.
$(HANDOFF_WORK)/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@ \
	  || { echo "handoff: no set_driving_cell on all inputs in $<"; rm -f $@; exit 1; }

# each corner and mode in a session of its own; the functional session extracts
# the corner's parasitics, and the shift session reads them
$(HANDOFF_DIR)/$(TOP)_func_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/$(TOP)_func_%.sdc: $(BUILD)/stamps/handoff-timing \
    $(HANDOFF_SOURCE)/final.odb $(HANDOFF_WORK)/$(TOP)_func_model.sdc $(SRAM_FLOW_LIB)
	$(call handoff_session,flow/handoff_timing.tcl,HANDOFF_CORNER=$* HANDOFF_MODE=func,timing_func_$*)
	$(call handoff_expect,$(HANDOFF_DIR)/$(TOP)_func_$*.lib,^library ($(TOP)_func_$*))
	$(call handoff_expect,$(HANDOFF_DIR)/$(TOP)_$*.spef,^\*D_NET )
	$(call handoff_expect,$(HANDOFF_WORK)/$(TOP)_func_$*.sdc,^create_clock )

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(BUILD)/stamps/handoff-timing $(HANDOFF_SOURCE)/final.odb \
    $(HANDOFF_WORK)/$(TOP)_shift_model.sdc $(HANDOFF_DIR)/$(TOP)_%.spef $(SRAM_FLOW_LIB)
	$(call handoff_session,flow/handoff_timing.tcl,HANDOFF_CORNER=$* HANDOFF_MODE=shift,timing_shift_$*)
	$(call handoff_expect,$@,^library ($(TOP)_shift_$*))

# spare cells: every spare, its kind, place and state
HANDOFF_SPARE_MAP ?=
$(HANDOFF_SPARES): $(HANDOFF_SOURCE)/final.def $(HANDOFF_SPARE_MAP) scripts/check_spares.tcl $(SRAM_LEF) $(CELL_LEF)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	if [ -n "$(HANDOFF_SPARE_MAP)" ]; then cp $(HANDOFF_SPARE_MAP) $@; else \
	  CHECK_LAYOUT=$(HANDOFF_SOURCE)/final.def CHECK_SPARE_MAP=$@ nice $(PNR) scripts/check_spares.tcl \
	    > $(HANDOFF_WORK)/spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spares.log; exit 1; }; fi
	$(call handoff_expect,$@,^instance)

# constraints
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The plain copy has every port budget resolved to its register, so it needs
# no helper script, and it has no driving cell on the clocks.
$(HANDOFF_DIR)/$(TOP)_func_plain.sdc: $(HANDOFF_WORK)/$(TOP)_func_$(HANDOFF_TYPICAL).sdc
	cp $< $@

# checks
# The netlist, the typical SPEF and the plain SDC are read together in the open
# timer, as a top reads them, and every output's clock-to-output delay must
# grow from the fast model to the slow one.
HANDOFF_CHECK := $(HANDOFF_WORK)/check.log

$(HANDOFF_CHECK): $(HANDOFF_VIEWS) scripts/check_handoff_views.tcl scripts/check_handoff_corners.py
	CHECK_HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CORNER=$(HANDOFF_TYPICAL) \
	  nice sta -threads 4 -no_splash -exit scripts/check_handoff_views.tcl > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	@grep -q '^HANDOFF VIEWS PASS' $@.part || { tail -20 $@.part; echo "handoff: view check ended early"; exit 1; }
	@if grep -E '^Warning.*\.spef line' $@.part; then echo "handoff: the SPEF does not fit the netlist"; exit 1; fi
	python3 scripts/check_handoff_corners.py $(HANDOFF_FUNC_LIBS) >> $@.part || { tail -5 $@.part; exit 1; }
	python3 scripts/check_handoff_corners.py $(HANDOFF_SHIFT_LIBS) >> $@.part || { tail -5 $@.part; exit 1; }
	@tail -2 $@.part
	mv $@.part $@

# manifest
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) $(HANDOFF_CHECK)
	{ echo "# generated by make handoff from $(HANDOFF_SOURCE), sha256 of every view"; \
	  echo "# layout $$(sha256sum < $(HANDOFF_SOURCE)/final.odb | cut -d ' ' -f 1)  final.odb"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.part
	mv $@.part $@

handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-timing: $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
handoff-spares: $(HANDOFF_SPARES)
handoff-sdc: $(HANDOFF_SDCS)
handoff-check: $(HANDOFF_CHECK)
handoff: $(HANDOFF_MANIFEST)
