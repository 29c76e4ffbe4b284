FLOW_RESULTS ?= $(BUILD)/pnr
FLOW_NETLIST ?= $(BUILD)/synth/ifmux.v
FLOW_SDC ?= constraints/ifmux_flow.sdc
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_THREADS

flow_settings := flow/settings.tcl tools/layout_hooks.tcl
flow_constraints := $(FLOW_SDC) constraints/ifmux_func.sdc
flow_views := $(SRAM_LEF) $(SRAM_FLOW_LIB) $(CELL_LEF)
flow_run = taskset -c $(FLOW_CPUS) $(PNR)

# run a stage script, keep its log, show the end of it on failure
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	$(flow_run) $(1) > $(FLOW_RESULTS)/$(2).log 2>&1 || { tail -25 $(FLOW_RESULTS)/$(2).log; exit 1; }
endef

.PHONY: floorplan scan_replace pdn place_global spares scan_stitch place_detail place
.PHONY: check_floorplan check_spares check_layout

# A stage is redone when the content of its script, the settings or the constraints changes (content stamps,
# see the Makefile), or when the stage before it was redone.
flow_stamp = $(BUILD)/stamps/$(notdir $(FLOW_RESULTS))-$(1)
$(foreach stage,floorplan scan_replace pdn spares scan_stitch place_detail,\
  $(eval $(call stamp,$(notdir $(FLOW_RESULTS))-$(stage),flow/$(stage).tcl $(flow_settings),)))
$(foreach stage,place_global cts route,\
  $(eval $(call stamp,$(notdir $(FLOW_RESULTS))-$(stage),flow/$(stage).tcl $(flow_settings) $(flow_constraints),)))

$(FLOW_RESULTS)/1_floorplan.odb: $(call flow_stamp,floorplan) $(FLOW_NETLIST) $(flow_views)
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_RESULTS)/2_scan_replace.odb: $(call flow_stamp,scan_replace) $(FLOW_RESULTS)/1_floorplan.odb
	$(call flow_stage,flow/scan_replace.tcl,2_scan_replace)

$(FLOW_RESULTS)/3_pdn.odb: $(call flow_stamp,pdn) $(FLOW_RESULTS)/2_scan_replace.odb
	$(call flow_stage,flow/pdn.tcl,3_pdn)

$(FLOW_RESULTS)/4_place_global.odb: $(call flow_stamp,place_global) $(FLOW_RESULTS)/3_pdn.odb
	$(call flow_stage,flow/place_global.tcl,4_place_global)

$(FLOW_RESULTS)/5_spares.odb: $(call flow_stamp,spares) $(FLOW_RESULTS)/4_place_global.odb
	$(call flow_stage,flow/spares.tcl,5_spares)

$(FLOW_RESULTS)/6_scan_stitch.odb: $(call flow_stamp,scan_stitch) $(FLOW_RESULTS)/5_spares.odb
	$(call flow_stage,flow/scan_stitch.tcl,6_scan_stitch)

$(FLOW_RESULTS)/7_place_detail.odb: $(call flow_stamp,place_detail) $(FLOW_RESULTS)/6_scan_stitch.odb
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

# layout picture of the placed design, drawn by the open tools
PICTURE := $(BUILD)/picture/placed.png

$(PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl $(SRAM_LEF)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ SRAM_LEF=$(SRAM_LEF) \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

picture: $(PICTURE)
.PHONY: picture

# clock tree and routing
.PHONY: cts route gds

$(FLOW_RESULTS)/8_cts.odb: $(call flow_stamp,cts) $(FLOW_RESULTS)/7_place_detail.odb
	$(call flow_stage,flow/cts.tcl,8_cts)

$(FLOW_RESULTS)/final.odb: $(call flow_stamp,route) $(FLOW_RESULTS)/8_cts.odb
	$(call flow_stage,flow/route.tcl,9_route)

cts: $(FLOW_RESULTS)/8_cts.odb
route: $(FLOW_RESULTS)/final.odb

# merged layout and a picture of the routed design, by the open tools
PYTHON_EXE ?= python3
FINAL_GDS := $(FLOW_RESULTS)/final.gds
ROUTED_PICTURE := $(FLOW_RESULTS)/ifmux_routed.png

$(FINAL_GDS): $(FLOW_RESULTS)/final.def scripts/stream_gds.py $(SRAM_LEF)
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --top $(TOP) --out $@ \
	  --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --lef $(abspath $(SRAM_LEF)) \
	  --gds $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  --gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds \
	  > $(FLOW_RESULTS)/gds.log 2>&1 || { tail -5 $(FLOW_RESULTS)/gds.log; exit 1; }
	@tail -1 $(FLOW_RESULTS)/gds.log

$(ROUTED_PICTURE): $(FLOW_RESULTS)/final.def scripts/layout_picture.tcl $(SRAM_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SRAM_LEF=$(SRAM_LEF) \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_RESULTS)/picture.log 2>&1 \
	  || { tail -5 $(FLOW_RESULTS)/picture.log; exit 1; }

# The picture of the clock tree needs the viewer's session, whose exit status is always 0, so the script
# raises an error on a fault and the picture must exist afterwards.
CLOCK_PICTURE := $(FLOW_RESULTS)/clock_tree.png
.PHONY: clock-picture

$(CLOCK_PICTURE): $(FLOW_RESULTS)/final.def scripts/clock_tree_picture.tcl $(SRAM_LEF)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ SRAM_LEF=$(SRAM_LEF) \
	  openroad -gui -no_splash -exit scripts/clock_tree_picture.tcl > $(FLOW_RESULTS)/clock_picture.log 2>&1 \
	  || { tail -5 $(FLOW_RESULTS)/clock_picture.log; exit 1; }
	@test -s $@ || { tail -5 $(FLOW_RESULTS)/clock_picture.log; echo "clock picture: $@ was not written"; exit 1; }

clock-picture: $(CLOCK_PICTURE)

gds: $(FINAL_GDS) $(ROUTED_PICTURE)
