# sheepshead-riu: synthesis, slice layout to GDS and views, checks

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD := build
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/equivalence.mk
include tools/sim.mk
include flow/common/asap7.mk
include flow/riu_slice/floorplan.mk

.PHONY: all synth synth-slice synth-top floorplan-slice place-slice picture-slice equivalence-slice floorplan-check floorplan-check-selftest FORCE
.PHONY: cts-slice grt-slice route-slice views-slice picture-route-slice
all: handoff

# RTL file lists come from designs/*.json
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,riu_slice)
TOP_RTL := $(call design_files,riu_top)

# FILTER_DEPTH is left to the RTL's default unless it is given here
FILTER_DEPTH ?=
SLICE_PARAMETERS := $(if $(FILTER_DEPTH),FILTER_DEPTH=$(FILTER_DEPTH))

# Functional timing with scan_en left free, so that repair sees the shift paths
SLICE_SDC ?= constraints/riu_slice.flow.sdc
TOP_SDC ?= constraints/riu_top.flow.sdc
SLICE_CONSTRAINTS = $(SLICE_SDC) $(wildcard constraints/riu.*.sdc constraints/riu_slice.*.sdc)
TOP_CONSTRAINTS = $(TOP_SDC) $(wildcard constraints/riu.*.sdc constraints/riu_top.*.sdc)

# Content stamps. A stamp is rewritten only when the sha256 of its input
# files or its settings change, so a stage reruns on content, not on dates.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs of $(@D) changed"; fi
endef

# Synthesis
SLICE_SYNTH ?= $(BUILD)/riu_slice/synth
TOP_SYNTH ?= $(BUILD)/riu_top/synth
SLICE_NETLIST := $(SLICE_SYNTH)/riu_slice.v
TOP_NETLIST := $(TOP_SYNTH)/riu_top.v
SYNTH_SETTINGS = $(RIU_SLOW_LIBS) $(SIGNOFF_SDC_DIR)

synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_CONSTRAINTS) tools/synth.tcl,$(SLICE_PARAMETERS) $(SYNTH_SETTINGS) $(RIU_SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha256
	@echo "synthesis: riu_slice $(SLICE_PARAMETERS)"
	@$(call synthesize,riu_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_PARAMETERS),,$(RIU_SLOW_LIBS),$(RIU_SYNTH_DONT_USE),$(SLICE_SYNTH))

# The top is built with the slice as a black box, which is laid out on its own.
$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl,riu_slice $(SYNTH_SETTINGS) $(RIU_TOP_SYNTH_DONT_USE))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	@echo "synthesis: riu_top"
	@$(call synthesize,riu_top,$(TOP_RTL),$(TOP_SDC),,riu_slice,$(RIU_SLOW_LIBS),$(RIU_TOP_SYNTH_DONT_USE),$(TOP_SYNTH))

# Slice layout through placement
SLICE_BUILD := $(abspath $(BUILD))/riu_slice
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan
SLICE_PLACE := $(SLICE_BUILD)/place
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/riu_slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) RESULTS_DIR=$(SLICE_RESULTS) LOG_DIR=$(SLICE_BUILD)/logs \
  REPORTS_DIR=$(SLICE_BUILD)/reports OBJECTS_DIR=$(SLICE_BUILD)/objects \
  RIU_SDC=$(abspath $(SLICE_SDC)) RIU_FLOORPLAN_DIR=$(SLICE_FLOORPLAN) \
  NUM_CORES=$(RIU_THREADS) DONT_USE_CELLS='$(strip $(RIU_FLOW_DONT_USE))' $(FLOW_TOOL_VARS)
SLICE_LEFS := $(RIU_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(foreach vt,$(filter-out RVT,$(RIU_VT)),$(RIU_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(RIU_SRAM_LEF)
SLICE_FLOORPLAN_INPUTS := $(SLICE_NETLIST) $(SLICE_CONSTRAINTS) scripts/floorplan.py scripts/scan_swap.tcl \
  flow/riu_slice/config.mk flow/riu_slice/floorplan.mk flow/riu_slice/pdn.tcl \
  flow/riu_slice/post_synth.tcl flow/riu_slice/post_floorplan.tcl flow/riu_slice/post_macro_place.tcl \
  flow/riu_slice/post_pdn.tcl flow/common/asap7.mk flow/common/guards.tcl tools/tools.mk
SLICE_PLACE_INPUTS := $(SLICE_BUILD)/floorplan.sha256 scripts/scan_stitch.tcl scripts/spares.tcl \
  flow/riu_slice/post_global_place_skip_io.tcl flow/riu_slice/post_global_place.tcl \
  flow/riu_slice/post_detail_place.tcl

$(SLICE_BUILD)/floorplan.sha256: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_FLOORPLAN_INPUTS),$(RIU_FLOW_DONT_USE))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.sha256
	rm -rf $(SLICE_RESULTS) $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports $(SLICE_BUILD)/objects $(SLICE_FLOORPLAN)
	$(PYTHON) scripts/floorplan.py --netlist $(SLICE_NETLIST) --top riu_slice --lef $(SLICE_LEFS) \
	  --sram $(RIU_SRAM) --utilization $(RIU_UTILIZATION) --halo-x $(RIU_HALO_X) --halo-y $(RIU_HALO_Y) \
	  --sram-gap $(RIU_SRAM_GAP) --margin $(RIU_CORE_MARGIN) --near-ports $(RIU_SRAM_NEAR_PORTS) \
	  --core-width $(RIU_CORE_WIDTH) --out $(SLICE_FLOORPLAN)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SLICE_SDC))' > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan

$(SLICE_BUILD)/place.sha256: $(SLICE_BUILD)/floorplan.sha256 FORCE
	$(call stamp,$(SLICE_PLACE_INPUTS),)

$(SLICE_PLACE)/riu_slice.def: $(SLICE_BUILD)/place.sha256 $(SLICE_RESULTS)/2_floorplan.odb
	rm -rf $(SLICE_PLACE) $(SLICE_RESULTS)/3_*
	$(SLICE_FLOW) do-place
	mkdir -p $(SLICE_PLACE)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_PLACE)/riu_slice.odb
	cp $(SLICE_RESULTS)/3_5_place_dp.v $(SLICE_PLACE)/riu_slice.v
	cp $(SLICE_RESULTS)/3_5_place_dp.def $(SLICE_PLACE)/riu_slice.def
	cat $(SLICE_BUILD)/reports/3_5_timing_summary.rpt

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_PLACE)/riu_slice.def

# Picture of the placed slice
PICTURE_LEFS = $(RIU_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)
$(SLICE_PLACE)/riu_slice.png: $(SLICE_PLACE)/riu_slice.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ LEFS='$(PICTURE_LEFS)' openroad -exit -no_splash scripts/layout_image.tcl > $(SLICE_PLACE)/picture.log 2>&1
picture-slice: $(SLICE_PLACE)/riu_slice.png

# Slice layout from the clock tree to GDS
# Each stage starts from the database of the one before and reruns when its
# own hooks change or an earlier stage reruns. These stages run on 8 threads.
SLICE_LATE_THREADS := 8
SLICE_LATE_FLOW = $(SLICE_FLOW) NUM_CORES=$(SLICE_LATE_THREADS)
SLICE_CTS := $(SLICE_BUILD)/cts
SLICE_GRT := $(SLICE_BUILD)/grt
SLICE_ROUTE := $(SLICE_BUILD)/route
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LATE_SETTINGS := flow/riu_slice/route.mk flow/riu_slice/reports.tcl

$(SLICE_BUILD)/cts.sha256: $(SLICE_BUILD)/place.sha256 FORCE
	$(call stamp,$(SLICE_BUILD)/place.sha256 $(SLICE_LATE_SETTINGS) flow/riu_slice/pre_cts.tcl flow/riu_slice/post_cts.tcl,$(SLICE_LATE_THREADS))

$(SLICE_CTS)/riu_slice.def: $(SLICE_BUILD)/cts.sha256 $(SLICE_PLACE)/riu_slice.def
	rm -rf $(SLICE_CTS) $(SLICE_RESULTS)/4_* $(SLICE_REPORTS)/4_*
	$(SLICE_LATE_FLOW) do-cts
	mkdir -p $(SLICE_CTS)
	cp $(SLICE_RESULTS)/4_cts.def $@
	cat $(SLICE_REPORTS)/4_timing_summary.rpt $(SLICE_REPORTS)/4_clock.rpt

$(SLICE_BUILD)/grt.sha256: $(SLICE_BUILD)/cts.sha256 FORCE
	$(call stamp,$(SLICE_BUILD)/cts.sha256 flow/riu_slice/post_global_route.tcl,)

$(SLICE_GRT)/riu_slice.def: $(SLICE_BUILD)/grt.sha256 $(SLICE_CTS)/riu_slice.def
	rm -rf $(SLICE_GRT) $(SLICE_RESULTS)/5_* $(SLICE_REPORTS)/5_1_*
	$(SLICE_LATE_FLOW) do-grt
	mkdir -p $(SLICE_GRT)
	cp $(SLICE_RESULTS)/5_1_grt.def $@
	cat $(SLICE_REPORTS)/5_1_timing_summary.rpt

$(SLICE_BUILD)/route.sha256: $(SLICE_BUILD)/grt.sha256 FORCE
	$(call stamp,$(SLICE_BUILD)/grt.sha256 flow/riu_slice/post_detail_route.tcl flow/riu_slice/post_fillcell.tcl,)

$(SLICE_ROUTE)/riu_slice.def: $(SLICE_BUILD)/route.sha256 $(SLICE_GRT)/riu_slice.def
	rm -rf $(SLICE_ROUTE) $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.* $(SLICE_REPORTS)/5_2_*
	$(SLICE_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(SLICE_ROUTE)
	cp $(SLICE_RESULTS)/5_3_fillcell.def $@

# The GDS is written again without time stamps, so that a rebuild gives the
# same file and the top still finds the one that the slice signed off with.
$(SLICE_BUILD)/final.sha256: $(SLICE_BUILD)/route.sha256 FORCE
	$(call stamp,$(SLICE_BUILD)/route.sha256 flow/riu_slice/post_final_report.tcl,)

$(SLICE_FINAL)/riu_slice.gds: $(SLICE_BUILD)/final.sha256 $(SLICE_ROUTE)/riu_slice.def
	rm -rf $(SLICE_FINAL) $(SLICE_RESULTS)/6_* $(SLICE_REPORTS)/6_*
	$(SLICE_LATE_FLOW) do-finish do-gds
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/riu_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/riu_slice.v
	strm2gds --no-timestamps $(SLICE_RESULTS)/6_final.gds $@
	cat $(SLICE_REPORTS)/6_timing_summary.rpt

$(SLICE_FINAL)/riu_slice.def: $(SLICE_FINAL)/riu_slice.gds

cts-slice: $(SLICE_CTS)/riu_slice.def
grt-slice: $(SLICE_GRT)/riu_slice.def
route-slice: $(SLICE_FINAL)/riu_slice.gds

# Slice views for the top: LEF, a Liberty view and SPEF for each corner, netlist
# The timing views come from an SDC without the input driving cell, since the
# model would count that cell into every arc. Each corner has a session of its
# own, because with several loaded every view takes the slow clock-to-output.
SLICE_VIEW_SDC := $(SLICE_VIEWS)/sdc/$(notdir $(SLICE_SDC))
SLICE_VIEW_CORNERS := SS TT FF

$(SLICE_VIEW_SDC): $(SLICE_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(SLICE_SDC) constraints/riu.clock.sdc $(@D)/
	sed '/^set_driving_cell/d' constraints/riu_slice.ports.sdc > $(@D)/riu_slice.ports.sdc
	! grep -n set_driving_cell $(@D)/*.sdc

$(SLICE_VIEWS)/riu_slice.lef: $(SLICE_FINAL)/riu_slice.gds $(SLICE_VIEW_SDC) scripts/slice_views.tcl
	rm -f $(SLICE_VIEWS)/riu_slice*
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_LATE_FLOW) run RUN_SCRIPT=$(abspath scripts/slice_views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    RIU_VIEW_CORNER=$$corner RIU_VIEW_SDC=$(SLICE_VIEW_SDC) RIU_VIEWS=$(SLICE_VIEWS) > /dev/null; \
	done
	cp $(SLICE_FINAL)/riu_slice.v $(SLICE_VIEWS)/riu_slice.v
	ls -l $(SLICE_VIEWS)

$(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/riu_slice_$(corner).lib): $(SLICE_VIEWS)/riu_slice.lef

views-slice: $(SLICE_VIEWS)/riu_slice.lef

# Picture of the routed slice, scaled down for the run records
$(SLICE_FINAL)/riu_slice.png: $(SLICE_FINAL)/riu_slice.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(SLICE_FINAL)/riu_slice_full.png LEFS='$(PICTURE_LEFS)' \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(SLICE_FINAL)/picture.log 2>&1
	convert $(SLICE_FINAL)/riu_slice_full.png -resize 480x -colors 64 $@
picture-route-slice: $(SLICE_FINAL)/riu_slice.png

# Equivalence of the placed netlist against the RTL, scan_en held 0
equivalence-slice: $(SLICE_PLACE)/riu_slice.def
	$(call equivalence,riu_slice,$(SLICE_RTL),$(SLICE_PARAMETERS),$(SLICE_PLACE)/riu_slice.v,$(SLICE_SYNTH)/stages,$(RIU_SLOW_LIBS),$(SLICE_BUILD)/equivalence)

# Floorplan and scan targets on the placed slice
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py
floorplan-check: $(SLICE_PLACE)/riu_slice.def
	$(CHECK_FLOORPLAN) riu_slice --def $< --floorplan $(SLICE_FLOORPLAN)/floorplan.json \
	  --config flow/riu_slice/config.mk --settings flow/riu_slice/floorplan.mk --lef $(SLICE_LEFS)

# The check must reject a slice whose SRAM is turned away from the logic.
floorplan-check-selftest:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) riu_slice --def tests/cases/slice_bad_orientation.def \
	    --floorplan tests/cases/slice_floorplan.json --config flow/riu_slice/config.mk \
	    --settings flow/riu_slice/floorplan.mk --lef $(SLICE_LEFS) > $(BUILD)/floorplan-check-selftest.log 2>&1; then \
	  echo "floorplan-check-selftest: a bad slice passed"; exit 1; \
	fi
	@grep -q '^FAIL .*SRAM orientation u_directory/u_way0' $(BUILD)/floorplan-check-selftest.log \
	  || { echo "floorplan-check-selftest: failed for another reason"; cat $(BUILD)/floorplan-check-selftest.log; exit 1; }
	@echo "floorplan-check-selftest: bad orientation rejected"

FORCE:

-include model/model.mk
-include flow/riu_top/top.mk
include ci.mk
include tests/checks.mk
include tests/targets.mk
include tests/spares.mk
include flow/common/eco_metal.mk
include signoff.mk
include power.mk

# Equivalence of the routed top against the RTL, with the slices as black boxes and scan_en held 0,
# once from a reset and once register by register
.PHONY: equivalence-top
equivalence-top: $(TOP_FINAL)/riu_top.gds
	$(call equivalence_boxes,riu_top,$(TOP_RTL),$(TOP_FINAL)/riu_top.v,$(TOP_SYNTH)/stages,$(RIU_SLOW_LIBS),riu_slice,free,$(TOP_BUILD)/equivalence)
	$(call equivalence_boxes,riu_top,$(TOP_RTL),$(TOP_FINAL)/riu_top.v,$(TOP_SYNTH)/stages,$(RIU_SLOW_LIBS),riu_slice,paired,$(TOP_BUILD)/equivalence_registers)
