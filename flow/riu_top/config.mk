# riu_top: the spine's logic and the four riu_slice macros

RIU_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RIU_ROOT := $(abspath $(RIU_FLOW_DIR)/../..)
include $(RIU_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = riu_top
export DESIGN_NICKNAME = riu_top
export PLATFORM = asap7

# synthesis is done before the flow starts; the netlist is copied in
RIU_SDC ?= $(RIU_ROOT)/constraints/riu_top.flow.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RIU_SDC)

# Slice views: the slice's own once its flow has written them, else the early estimate
RIU_SLICE_OWN_VIEWS = $(RIU_ROOT)/build/riu_slice/views
RIU_SLICE_EARLY_VIEWS = $(RIU_ROOT)/build/riu_top/early
RIU_SLICE_VIEWS ?= $(if $(wildcard $(RIU_SLICE_OWN_VIEWS)/riu_slice.lef $(RIU_SLICE_OWN_VIEWS)/riu_slice_SS.lib),$(RIU_SLICE_OWN_VIEWS),$(RIU_SLICE_EARLY_VIEWS))
RIU_SLICE_LEF = $(RIU_SLICE_VIEWS)/riu_slice.lef
RIU_SLICE_SLOW_LIB = $(RIU_SLICE_VIEWS)/riu_slice_SS.lib
RIU_SLICE_FAST_LIB = $(RIU_SLICE_VIEWS)/riu_slice_FF.lib

# libraries and corners
# The SRAM's view is read too, though no SRAM stands at this level, because the clock
# constraints of both levels derate it by name.
export ASAP7_USE_VT = $(RIU_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RIU_SLICE_SLOW_LIB) $(RIU_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RIU_SLICE_FAST_LIB) $(RIU_SRAM_LIB)
export ADDITIONAL_LEFS = $(RIU_SLICE_LEF)
export ADDITIONAL_LIBS = $(RIU_SLICE_SLOW_LIB)

# floorplan, from scripts/floorplan_top.py
RIU_FLOORPLAN_DIR ?= $(RIU_ROOT)/build/riu_top/floorplan
include $(RIU_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(RIU_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RIU_FLOORPLAN_DIR)/macros.tcl
export PDN_TCL = $(RIU_FLOW_DIR)/pdn.tcl

# routing: M1 to M7 for signals, M6 and M7 only over the slices, M8 and M9 for supply
# The clock layers bind the trunk nets, which reach only buffers: the H and the upper levels of the spine's
# branches stay on M6 and M7, and the leaf nets route like signals.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# spare groups after global placement (post_global_place.tcl): a grid of 25 um squares over the spine's cells,
# and one group more at each register pattern's centroid. Their flops take the clock net before the tree.
export RIU_SPARE_PITCH = 25
export RIU_SPARE_EXTRA = u_fence.outstanding* u_fence.* u_flit_merge.*
export RIU_SPARE_CLOCK ?= core_clk

# scan: the spine's flops are swapped after the floorplan and stitched into chains 56 to 81 after a first
# placement. Chains 0 to 55 pass straight through to the slices.
export RIU_SCAN_FIRST_CHAIN = 56

# clock tree: the H from scripts/htree.tcl, the spine's branches by the tree builder, then balance and repair
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired with some slack in hand, because sign-off reads it one corner at a time from extracted wires.
# Setup keeps 80 ps in hand after the tree and at global route: the extracted wires of the routed top read the
# write-stream inputs up to 50 ps slower than the global route's estimate, and the release aims at a setup slack
# in sign-off of at least the +82.7 ps of ccac4e4 (runs/top_closure.rst).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 80
# The slices' insertion in ps, used where their slow view states no clock tree path (the plan's figure)
export RIU_SLICE_CLOCK_INSERTION = 220

# The merge FIFO's entries capture the slices' flit_data, whose hold budget lets them be clocked at most 35 ps
# after the slice's register mean. Balanced to the slice's latest register, they asked for the data up to 65 ps
# after that mean at SS (runs/flat_timing.rst), so their gates aim this much earlier. They hold 6,072 of the
# spine's 7,365 registers, so the lead also moves the top's own mean, from which its ports are timed: at 50 ps
# the path from u_slice0's scan_out to the leg missed by 90 ps after the tree.
export RIU_MERGE_FIFO_LEAD = 35

# The other spine registers that capture slice outputs (the register unit's directory and counter reads, the
# ingress's sweep flags) stand beside the east slices' pins, with little wire between. Balanced to the target,
# u_slice3's dir_entry held only 3.8 ps inside its budget at SS in flat timing, so the spine's own groups aim
# this much earlier too.
export RIU_SPINE_LEAD = 15

# global route, detailed route and fill
# The flow's own repair after global routing is skipped, and post_global_route.tcl repairs timing alone.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RIU_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RIU_FLOW_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(RIU_FLOW_DIR)/post_detail_route.tcl
export POST_FILLCELL_TCL = $(RIU_FLOW_DIR)/post_fillcell.tcl

# final report and GDS, with the slice's own layout merged in
export PRE_FINAL_REPORT_TCL = $(RIU_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(RIU_FLOW_DIR)/post_final_report.tcl
RIU_SLICE_GDS ?= $(RIU_ROOT)/build/riu_slice/final/riu_slice.gds
export ADDITIONAL_GDS = $(RIU_SLICE_GDS)

# hooks
export POST_SYNTH_TCL = $(RIU_FLOW_DIR)/post_synth.tcl
export POST_FLOORPLAN_TCL = $(RIU_FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(RIU_FLOW_DIR)/post_macro_place.tcl
export POST_PDN_TCL = $(RIU_FLOW_DIR)/post_pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RIU_FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(RIU_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RIU_FLOW_DIR)/post_detail_place.tcl
export PRE_CTS_TCL = $(RIU_ROOT)/scripts/htree.tcl
export POST_CTS_TCL = $(RIU_FLOW_DIR)/post_cts.tcl

# values the hooks read
export RIU_SCRIPTS = $(RIU_ROOT)/scripts
export RIU_COMMON = $(RIU_ROOT)/flow/common
export RIU_FLOW_DIR
export RIU_SDC
export RIU_SLICE_SLOW_LIB
export RIU_SLICE_FAST_LIB
export RIU_FLOORPLAN_DIR
export RIU_TOP_REPORTS ?= $(RIU_ROOT)/build/riu_top/reports
export RIU_TOP_PLACED_DEF ?= $(RIU_ROOT)/build/riu_top/placed/riu_top.def
export RIU_TOP_CTS_DEF ?= $(RIU_ROOT)/build/riu_top/cts/riu_top.def
