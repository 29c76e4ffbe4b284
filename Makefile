SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP := ifmux
BUILD := build
KIT := $(PDK_ROOT)/sky130A/libs.ref

# build is a link into a cache on the work machines; elsewhere it is made as a plain folder
$(shell test -d $(BUILD) || { rm -f $(BUILD); mkdir -p $(BUILD); })

# design description
DESIGN := design.json
design = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN)")); print(" ".join(map(str, eval(sys.argv[1], {}, {"d": d}))))' '$(1)')
SOURCES := $(call design,d["files"])
INCLUDES := $(call design,d["inc"])
DEFINES := $(call design,d.get("defines") or [])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_INCLUDES := $(call design,d["bench"]["inc"])
BENCH_DEFINES := $(call design,d["bench"].get("defines") or [])
BENCH_TIMESCALE := $(call design,[d["bench"].get("timescale") or "1ns/1ps"])
PERIOD := $(call design,[d["clocks"][0]["period_ns"]])
SRAM_MODEL := tb/sram_model.sv

include tools/tools.mk

.PHONY: all lint bench synth units equiv equiv-synth early ci signoff signoff-ci release versions clean FORCE

all: synth $(or $(FLOW_ALL),$(CI_FLOW_TARGETS)) equiv

# content stamps
# A stamp's date moves only when the content of its inputs or the words of its command change, so a stage that
# depends on it is redone for an edit and not for a fresh checkout date.
define stamp
$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# kit copies read at run time
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(BUILD)/kit/$(SRAM).lef
SRAM_FLOW_LIB := $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
CELL_LEF := $(BUILD)/kit/sky130_fd_sc_hd.lef
export SRAM_LEF SRAM_FLOW_LIB CELL_LEF

# The SRAM's LEF states no antenna gate area, so the flow would not protect its inputs. Each input pin gets
# the area of one small gate.
$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The SRAM's address and mask pins ask for a 0.04 ns slew, which no cell of the kit reaches at ss and which stops
# repair. A buf_12 in the first row beside each pin of port 0 reaches 0.07 ns there (see the specification), so the
# copy that the flow and sign-off read asks for that. Port 1's address is tied low and never switches, so it takes
# the macro's default of 0.5 ns. Constraints can't name a pin's slew limit, so the timing view carries it.
SRAM_PIN_SLEW := 0.07
SRAM_TIED_SLEW := 0.5
$(eval $(call stamp,sram-flow-lib,$(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib,$(SRAM_PIN_SLEW) $(SRAM_TIED_SLEW)))

$(SRAM_FLOW_LIB): $(BUILD)/stamps/sram-flow-lib
	@mkdir -p $(@D)
	awk '/bus\(/ { bus = $$0 } /max_transition *: *0\.04 *;/ { sub(/0\.04/, bus ~ /addr1/ ? "$(SRAM_TIED_SLEW)" : "$(SRAM_PIN_SLEW)") } { print }' \
	  $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib > $@
	@test $$(grep -c 'max_transition *: *$(SRAM_PIN_SLEW);' $@) -eq 2
	@test $$(grep -c 'max_transition *: *$(SRAM_TIED_SLEW);' $@) -eq 1

# The kit's LEF gives the diode a gate area equal to its diffusion. Counted as gate, it lowers every ratio on
# its net, so the flow passed nets whose ratio sign-off fails. The copy keeps only the diffusion.
$(CELL_LEF): $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO / { name = $$2 } !(name == "sky130_fd_sc_hd__diode_2" && $$1 == "ANTENNAGATEAREA") { print }' $< > $@
	@test $$(grep -c ANTENNAGATEAREA $<) -eq $$(( $$(grep -c ANTENNAGATEAREA $@) + 1 ))

kit: $(SRAM_LEF) $(SRAM_FLOW_LIB) $(CELL_LEF)
.PHONY: kit

# lint
LINT := $(BUILD)/lint
KIT_CELLS_USED = $(sort $(shell grep -ho 'sky130_fd_sc_hd__[a-z0-9_]*' $(SOURCES)))

# The kit's cell stubs carry a timescale, so only the cells that the rtl places are copied out, without it.
$(LINT)/cells.v: $(SOURCES)
	@mkdir -p $(@D)
	for cell in $(KIT_CELLS_USED); do \
	  awk -v name="$$cell" '$$1 == "module" && $$2 == name { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
	    $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v; \
	done > $@

$(LINT)/models.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/cells.v"\nlint_off -file "*/%s"\n' '$(notdir $(SRAM_MODEL))' > $@

lint: $(LINT)/cells.v $(LINT)/models.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) $(addprefix -I,$(INCLUDES)) $(addprefix -D,$(DEFINES)) \
	  $(LINT)/models.vlt -v $(LINT)/cells.v -v $(SRAM_MODEL) $(SOURCES)

# bench, every run of the design description as sign-off runs it
BENCH := $(BUILD)/sim
BENCH_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAM_MODEL)

$(eval $(call stamp,bench,$(DESIGN) $(SOURCES) $(BENCH_FILES) $(SRAM_MODEL),$(BENCH_TOP) $(PERIOD)))

$(BENCH)/obj/bench: $(BUILD)/stamps/bench
	@mkdir -p $(BENCH)
	verilator --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -j 4 --Mdir $(BENCH)/obj -o bench --output-split-cfuncs 1000 \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
	  $(addprefix -D,$(DEFINES) $(BENCH_DEFINES)) $(addprefix -I,$(INCLUDES) $(BENCH_INCLUDES) rtl .) \
	  $(BENCH_MODELS) $(SOURCES) $(BENCH_FILES) > $(BENCH)/build.log 2>&1 || { tail -20 $(BENCH)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
bench: $(BENCH)/obj/bench
	@failed=0; runs=0; \
	while read -r name args; do \
	  runs=$$((runs + 1)); \
	  log=$(BENCH)/$$name.log; \
	  timeout 600 $(BENCH)/obj/bench +verilator+seed+1 $$args +period_ns=$(PERIOD) > $$log 2>&1 || true; \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -1); \
	  if [[ "$$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed\|%Fatal' $$log; then \
	    echo "bench $$name: pass"; \
	  else \
	    echo "bench $$name: FAIL ($$last), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < <(python3 -c 'import json; [print(p.lstrip("+").replace(" +", ",").replace(" ", ","), p) for p in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]'); \
	echo "$$((runs - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/ifmux_func.sdc

$(eval $(call stamp,synth,$(SOURCES) $(SYNTH_SCRIPT) $(SYNTH_SDC),$(SYNTH) $(TOP)))

$(SYNTH_DIR)/$(TOP).v: $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) flat $(SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).sdc
	@$(SYNTH_LOG_NOTICES) $(SYNTH_DIR)/synth.log || true
	@if grep -q 'missing: .' $(SYNTH_DIR)/kept.rpt; then cat $(SYNTH_DIR)/kept.rpt; fi

# cells by unit, from a second build that groups the cells by instance
$(SYNTH_DIR)/units/units.rpt: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	TAPS= $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(@D) $(SYNTH_SDC) units $(SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# a trial of another size, such as make units-taps3
units-taps%: $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)/$@
	TAPS=$* $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(SYNTH_DIR)/$@ $(SYNTH_SDC) units $(SOURCES) > $(SYNTH_DIR)/$@/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/$@/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/$@/units.rpt

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units/units.rpt
	@cat $(SYNTH_DIR)/units/units.rpt

units: $(SYNTH_DIR)/units/units.rpt

# layout stages
-include flow/flow.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include tests/proofs.mk
-include eco/eco.mk
-include tests/a1_mutants/a1_mutants.mk
-include tests/mutants.mk
-include eco/eco_layout.mk
-include scripts/register_loads.mk

# equivalence of the last netlist of the flow with the rtl
# The netlist is written from the placed DEF with the flow's own views, in a session of the router.
EQUIV_DIR := $(BUILD)/equiv
PLACED_NETLIST := $(EQUIV_DIR)/placed.v

$(PLACED_NETLIST): $(PLACED_DEF)
	@mkdir -p $(@D)
	printf 'source flow/settings.tcl\nread_design_views\nread_def %s\nwrite_verilog %s\n' $< $@ > $(EQUIV_DIR)/placed.tcl
	$(PNR) $(EQUIV_DIR)/placed.tcl > $(EQUIV_DIR)/placed.log 2>&1 || { tail -20 $(EQUIV_DIR)/placed.log; exit 1; }

EQUIV_NETLIST ?= $(if $(PLACED_DEF),$(PLACED_NETLIST),$(SYNTH_DIR)/$(TOP).v)

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(EQUIV_DIR)/run $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(TOP) $(SOURCES) > $(EQUIV_DIR)/equiv.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/equiv.log

# the synthesized netlist alone
equiv-synth: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV) $(EQUIV_DIR)/synth $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(TOP) $(SOURCES) > $(EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/synth.log

# sign-off
EARLY_DEF ?= $(PLACED_DEF)

early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF) --out $(BUILD)/signoff-early

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# The command's verdict and the project's own checks are both reported before make fails. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: all lint bench gds handoff a1-signoff-inputs
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/$(TOP)_a1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-a1 || status=1; \
	$(MAKE) -k a1-own-checks || status=1; \
	exit $$status

# The release bars on both revisions, on what make signoff built; nothing may be open.
release:
	status=0; \
	signoff run signoff/$(TOP).toml --release --out $(BUILD)/release || status=1; \
	signoff run signoff/$(TOP)_a1.toml --release --out $(BUILD)/release-a1 || status=1; \
	exit $$status

ci: signoff-ci synth $(CI_FLOW_TARGETS) equiv early a1-lint

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(BENCH) $(LINT) $(EQUIV_DIR) $(BUILD)/stamps $(BUILD)/kit $(BUILD)/signoff-ci $(BUILD)/signoff-early $(FLOW_RESULTS)

FORCE:
