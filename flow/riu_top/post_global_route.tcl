# Setup and hold repair on global-route parasitics, then the overflow check, timing, clock and the DEF

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), because its design repair buffered
# some 4,200 nets that run over the slices, which no limit asks for, and the channel overflowed around them.
# The repair here moves no placed cell for shorter wires: the first route has just converged with the channel's
# horizontal tracks 94 to 99% used, and with such moves the route after repair ended two gcell edges over
# (runs/top_closure.rst).
source $::env(RIU_TOOL_HOOKS)
estimate_parasitics -global_routing
global_route -start_incremental
riu_repair_timing_in_place
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Detailed routing starts only from a global route without overflow.
source $::env(RIU_COMMON)/guards.tcl
riu_require_no_overflow $::env(REPORTS_DIR)/congestion_check.rpt $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source $::env(RIU_FLOW_DIR)/reports.tcl
riu_top_timing_summary grt
riu_top_clock_summary grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
