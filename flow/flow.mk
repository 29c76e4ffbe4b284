FLOW_RESULTS ?= $(BUILD)/pnr
FLOW_NETLIST ?= $(BUILD)/synth/ifmux.v
FLOW_SDC ?= constraints/ifmux_flow.sdc
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_THREADS

flow_settings := flow/settings.tcl
flow_views := $(SRAM_LEF) $(SRAM_FLOW_LIB)
flow_run = taskset -c $(FLOW_CPUS) $(PNR)

# run a stage script, keep its log, show the end of it on failure
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	$(flow_run) $(1) > $(FLOW_RESULTS)/$(2).log 2>&1 || { tail -25 $(FLOW_RESULTS)/$(2).log; exit 1; }
endef

.PHONY: floorplan scan_replace pdn place_global spares scan_stitch place_detail place
.PHONY: check_floorplan check_spares check_layout

$(FLOW_RESULTS)/1_floorplan.odb: flow/floorplan.tcl $(flow_settings) $(FLOW_NETLIST) $(flow_views)
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_RESULTS)/2_scan_replace.odb: flow/scan_replace.tcl $(flow_settings) $(FLOW_RESULTS)/1_floorplan.odb
	$(call flow_stage,flow/scan_replace.tcl,2_scan_replace)

$(FLOW_RESULTS)/3_pdn.odb: flow/pdn.tcl $(flow_settings) $(FLOW_RESULTS)/2_scan_replace.odb
	$(call flow_stage,flow/pdn.tcl,3_pdn)

$(FLOW_RESULTS)/4_place_global.odb: flow/place_global.tcl $(flow_settings) $(FLOW_SDC) $(FLOW_RESULTS)/3_pdn.odb
	$(call flow_stage,flow/place_global.tcl,4_place_global)

$(FLOW_RESULTS)/5_spares.odb: flow/spares.tcl $(flow_settings) $(FLOW_RESULTS)/4_place_global.odb
	$(call flow_stage,flow/spares.tcl,5_spares)

$(FLOW_RESULTS)/6_scan_stitch.odb: flow/scan_stitch.tcl $(flow_settings) $(FLOW_RESULTS)/5_spares.odb
	$(call flow_stage,flow/scan_stitch.tcl,6_scan_stitch)

$(FLOW_RESULTS)/7_place_detail.odb: flow/place_detail.tcl $(flow_settings) $(FLOW_RESULTS)/6_scan_stitch.odb
	$(call flow_stage,flow/place_detail.tcl,7_place_detail)

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb ;

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
scan_replace: $(FLOW_RESULTS)/2_scan_replace.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place_global: $(FLOW_RESULTS)/4_place_global.odb
spares: $(FLOW_RESULTS)/5_spares.odb
scan_stitch: $(FLOW_RESULTS)/6_scan_stitch.odb
place_detail: $(FLOW_RESULTS)/7_place_detail.odb
place: place_detail check_layout

# floorplan, scan and spare targets on the placed design
check_floorplan: $(FLOW_RESULTS)/7_place_detail.def
	CHECK_LAYOUT=$< $(flow_run) scripts/check_floorplan.tcl

check_spares: $(FLOW_RESULTS)/7_place_detail.def
	CHECK_LAYOUT=$< CHECK_SPARE_MAP=$(FLOW_RESULTS)/reports/spare_map.csv $(flow_run) scripts/check_spares.tcl

check_layout: check_floorplan check_spares

# the placed design for sign-off's early run, and the flow that CI runs
PLACED_DEF := $(FLOW_RESULTS)/7_place_detail.def
CI_FLOW_TARGETS := place
