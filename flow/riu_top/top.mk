# riu_top layout from the floorplan to the GDS, included by the root Makefile

.PHONY: floorplan-top place-top cts-top grt-top route-top gds-top picture-top picture-route-top

TOP_BUILD := $(abspath $(BUILD))/riu_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_PLACE := $(TOP_BUILD)/placed
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_FLOW_SDC ?= constraints/riu_top.flow.sdc

# The layout starts from the top's own synthesis of the RTL (make synth-top), with the slice as a black box,
# and reads the slice through the views that the slice's own layout writes (make views-slice).
TOP_PLACE_NETLIST ?= $(TOP_NETLIST)
TOP_SLICE_VIEWS := $(SLICE_VIEWS)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/riu_top/config.mk \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/flow_reports OBJECTS_DIR=$(TOP_BUILD)/objects \
  RIU_SDC=$(abspath $(TOP_FLOW_SDC)) RIU_FLOORPLAN_DIR=$(TOP_FLOORPLAN) RIU_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  RIU_TOP_REPORTS=$(TOP_REPORTS) RIU_TOP_PLACED_DEF=$(TOP_PLACE)/riu_top.def RIU_TOP_CTS_DEF=$(TOP_CTS)/riu_top.def \
  RIU_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
  NUM_CORES=$(RIU_THREADS) DONT_USE_CELLS='$(strip $(RIU_FLOW_DONT_USE))' $(FLOW_TOOL_VARS)
TOP_CELL_LEFS := $(foreach vt,$(RIU_VT),$(RIU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

TOP_FLOORPLAN_INPUTS := $(TOP_PLACE_NETLIST) $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)/riu_slice.lef \
  $(TOP_SLICE_VIEWS)/riu_slice_SS.lib $(TOP_SLICE_VIEWS)/riu_slice_FF.lib scripts/floorplan_top.py \
  flow/riu_top/config.mk flow/riu_top/pdn.tcl flow/riu_top/post_synth.tcl flow/riu_top/post_floorplan.tcl \
  flow/riu_top/post_macro_place.tcl flow/riu_top/post_pdn.tcl flow/common/asap7.mk flow/common/guards.tcl \
  scripts/scan_swap.tcl tools/tools.mk
TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan.sha256 flow/riu_top/top_guards.tcl \
  flow/riu_top/post_global_place_skip_io.tcl flow/riu_top/fifo_bands.tcl flow/riu_top/bus_drivers.tcl scripts/scan_stitch.tcl flow/riu_top/post_global_place.tcl \
  flow/riu_top/post_detail_place.tcl scripts/spares.tcl

$(TOP_BUILD)/floorplan.sha256: $(TOP_PLACE_NETLIST) $(TOP_SLICE_VIEWS)/riu_slice.lef FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(RIU_FLOW_DONT_USE) $(TOP_SLICE_VIEWS))

# The SDC is sourced from where it stands, because it finds the files it reads beside itself.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha256
	rm -rf $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/flow_reports $(TOP_BUILD)/objects $(TOP_FLOORPLAN)
	$(PYTHON) scripts/floorplan_top.py --netlist $(TOP_PLACE_NETLIST) --top riu_top \
	  --slice-lef $(TOP_SLICE_VIEWS)/riu_slice.lef --cell-lef $(TOP_CELL_LEFS) --out $(TOP_FLOORPLAN)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_PLACE_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(TOP_FLOW_SDC))' > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_BUILD)/place.sha256: $(TOP_BUILD)/floorplan.sha256 FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),)

$(TOP_PLACE)/riu_top.def: $(TOP_BUILD)/place.sha256 $(TOP_RESULTS)/2_floorplan.odb
	rm -rf $(TOP_PLACE) $(TOP_RESULTS)/3_* $(TOP_REPORTS)/place_*
	$(TOP_FLOW) do-place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE)/riu_top.odb
	cat $(TOP_REPORTS)/place_timing.txt

# Clock tree: the scripted H, the spine's branches, balance and repair
TOP_CTS := $(TOP_BUILD)/cts

$(TOP_BUILD)/cts.sha256: $(TOP_BUILD)/place.sha256 FORCE
	$(call stamp,$(TOP_BUILD)/place.sha256 scripts/htree.tcl scripts/scan_reorder.tcl flow/riu_top/post_cts.tcl flow/riu_top/reports.tcl \
	  tools/layout_hooks.tcl,)

$(TOP_CTS)/riu_top.def: $(TOP_BUILD)/cts.sha256 $(TOP_PLACE)/riu_top.def
	rm -rf $(TOP_CTS) $(TOP_RESULTS)/4_* $(TOP_REPORTS)/cts_*
	$(TOP_FLOW) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_CTS)/riu_top.odb
	cat $(TOP_REPORTS)/cts_timing.txt $(TOP_REPORTS)/cts_clock.txt

# Global route, with repair on its parasitics
TOP_GRT := $(TOP_BUILD)/grt

$(TOP_BUILD)/grt.sha256: $(TOP_BUILD)/cts.sha256 FORCE
	$(call stamp,$(TOP_BUILD)/cts.sha256 flow/riu_top/pre_global_route.tcl flow/riu_top/post_global_route.tcl \
	  flow/riu_top/channel_tracks.tcl tools/layout_hooks.tcl,)

$(TOP_GRT)/riu_top.def: $(TOP_BUILD)/grt.sha256 $(TOP_CTS)/riu_top.def
	rm -rf $(TOP_GRT) $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_REPORTS)/grt_*
	$(TOP_FLOW) do-grt
	mkdir -p $(TOP_GRT)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_GRT)/riu_top.odb
	cp $(TOP_RESULTS)/5_1_grt.def $@
	cat $(TOP_REPORTS)/grt_timing.txt $(TOP_REPORTS)/grt_clock.txt

# Detailed route with antenna repair, then fill
TOP_ROUTE := $(TOP_BUILD)/route
TOP_FILL := $(TOP_BUILD)/fill

$(TOP_BUILD)/route.sha256: $(TOP_BUILD)/grt.sha256 FORCE
	$(call stamp,$(TOP_BUILD)/grt.sha256 flow/riu_top/post_detail_route.tcl flow/riu_top/post_fillcell.tcl,)

$(TOP_FILL)/riu_top.def: $(TOP_BUILD)/route.sha256 $(TOP_GRT)/riu_top.def
	rm -rf $(TOP_ROUTE) $(TOP_FILL) $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(TOP_ROUTE) $(TOP_FILL)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_ROUTE)/riu_top.odb
	cp $(TOP_RESULTS)/5_2_route.def $(TOP_ROUTE)/riu_top.def
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_FILL)/riu_top.odb
	cp $(TOP_RESULTS)/5_3_fillcell.def $@
	grep -E 'violations|Total wire length' $(TOP_BUILD)/logs/5_2_route.log | tail -n 3

# Final database, extraction and the GDS with the slices' own layout merged in
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_BUILD)/final.sha256: $(TOP_BUILD)/route.sha256 FORCE
	$(call stamp,$(TOP_BUILD)/route.sha256 $(wildcard $(SLICE_FINAL)/riu_slice.gds) \
	  flow/riu_top/pre_final_report.tcl flow/riu_top/post_final_report.tcl,)

$(TOP_FINAL)/riu_top.gds: $(TOP_BUILD)/final.sha256 $(TOP_FILL)/riu_top.def
	@test -f $(SLICE_FINAL)/riu_slice.gds || { echo 'gds-top: no routed slice; run make views-slice first'; exit 1; }
	rm -rf $(TOP_FINAL) $(TOP_RESULTS)/6_*
	$(TOP_FLOW) RIU_SLICE_GDS=$(SLICE_FINAL)/riu_slice.gds do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/riu_top.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/riu_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/riu_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/riu_top.spef
	cp $(TOP_RESULTS)/6_final.gds $@
	cat $(TOP_REPORTS)/final_timing.txt $(TOP_REPORTS)/final_clock.txt

$(TOP_FINAL)/riu_top.def: $(TOP_FINAL)/riu_top.gds

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_PLACE)/riu_top.def
cts-top: $(TOP_CTS)/riu_top.def
grt-top: $(TOP_GRT)/riu_top.def
route-top: $(TOP_FILL)/riu_top.def

# The slice's views are made first, so that the top reads them when make is started again.
gds-top: views-slice
	$(MAKE) --no-print-directory $(TOP_FINAL)/riu_top.gds

# Pictures of the placed and the routed top for runs/
TOP_PICTURE ?= runs/top_placed.png
TOP_ROUTED_PICTURE ?= runs/top_routed.png
TOP_PICTURE_LEFS = $(RIU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_SLICE_VIEWS)/riu_slice.lef
picture-top: $(TOP_PLACE)/riu_top.def
	RIU_PICTURE_LEFS='$(TOP_PICTURE_LEFS)' RIU_PICTURE_DEF=$< RIU_PICTURE_PNG=$(abspath $(TOP_PICTURE)) \
	RIU_PICTURE_SUPPLY=0 QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(RIU_THREADS) -exit flow/riu_top/picture.tcl

picture-route-top: $(TOP_FINAL)/riu_top.def
	RIU_PICTURE_LEFS='$(TOP_PICTURE_LEFS)' RIU_PICTURE_DEF=$< RIU_PICTURE_PNG=$(abspath $(TOP_ROUTED_PICTURE)) \
	RIU_PICTURE_SUPPLY=0 QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(RIU_THREADS) -exit flow/riu_top/picture.tcl
