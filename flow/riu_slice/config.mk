# riu_slice, the hardened slice partition

RIU_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RIU_ROOT := $(abspath $(RIU_FLOW_DIR)/../..)
include $(RIU_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = riu_slice
export DESIGN_NICKNAME = riu_slice
export PLATFORM = asap7

# synthesis runs before the flow, which starts from a copy of its netlist
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RIU_SDC)

# libraries and corners
export ASAP7_USE_VT = $(RIU_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RIU_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RIU_SRAM_LIB)
export ADDITIONAL_LEFS = $(RIU_SRAM_LEF)
export ADDITIONAL_LIBS = $(RIU_SRAM_LIB)

# floorplan, from scripts/floorplan.py
include $(RIU_FLOW_DIR)/floorplan.mk
include $(RIU_FLOORPLAN_DIR)/area.mk
export FOOTPRINT_TCL = $(RIU_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RIU_FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = $(RIU_HALO_X)
export MACRO_ROWS_HALO_Y = $(RIU_HALO_Y)
export MACRO_PLACE_HALO = $(RIU_HALO_X) $(RIU_HALO_Y)
export PDN_TCL = $(RIU_FLOW_DIR)/pdn.tcl

# routing: M1 to M5 only, clock on M4 and M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# reports
export SKIP_REPORT_METRICS = 1

# hooks
export POST_SYNTH_TCL = $(RIU_FLOW_DIR)/post_synth.tcl
export POST_FLOORPLAN_TCL = $(RIU_FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(RIU_FLOW_DIR)/post_macro_place.tcl
export POST_PDN_TCL = $(RIU_FLOW_DIR)/post_pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RIU_FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(RIU_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RIU_FLOW_DIR)/post_detail_place.tcl

# spare groups after global placement: a grid pitch that leaves every cell
# within 30 um of a group, and groups beside the packer, the drain queue and
# the write-set control
export RIU_SPARE_PITCH = 25
export RIU_SPARE_EXTRA = u_drain.g_flit* u_drain.queue_* u_writeset.*

# values the hooks read
export RIU_SCRIPTS = $(RIU_ROOT)/scripts
export RIU_COMMON = $(RIU_ROOT)/flow/common
export RIU_SDC
export RIU_FLOORPLAN_DIR

# clock tree, routing and finishing
include $(RIU_FLOW_DIR)/route.mk
