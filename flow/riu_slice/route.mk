# riu_slice settings from the clock tree on, included by config.mk

# clock tree
# LVT buffers keep the insertion delay near 200 ps at the slow corner, where
# RVT ones took 260 ps of the 595 ps that both levels share. The repair after
# the tree runs in POST_CTS_TCL, once the port budgets have been read again
# against the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export RIU_SRAM_CLOCK_LEAD = 70
# An ICGx2 drove the SRAM's clock pin with 160 ps of slew at the slow corner and
# took 96 ps; ICGx4 brings the SRAM edge about 20 ps earlier, and the SRAM
# inputs then need fewer hold buffers.
export RIU_SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RIU_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(RIU_FLOW_DIR)/post_cts.tcl

# timing repair, after the tree and at global route
# Every fakeram input wants about 50 ps of hold at each corner, and sign-off
# times the corners one at a time, so hold is repaired with slack in hand.
export HOLD_SLACK_MARGIN = 15

# global route
export POST_GLOBAL_ROUTE_TCL = $(RIU_FLOW_DIR)/post_global_route.tcl

# detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(RIU_FLOW_DIR)/post_detail_route.tcl
export POST_FILLCELL_TCL = $(RIU_FLOW_DIR)/post_fillcell.tcl

# final report
export POST_FINAL_REPORT_TCL = $(RIU_FLOW_DIR)/post_final_report.tcl
