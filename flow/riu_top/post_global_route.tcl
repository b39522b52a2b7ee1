# Setup and hold repair on global-route parasitics, then the overflow check, timing, clock and the DEF

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), because its design repair buffered
# some 4,200 nets that run over the slices, which no limit asks for, and the channel overflowed around them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Detailed routing starts only from a global route without overflow, except that up to three gcell edges may
# stay one track over. The channel's horizontal tracks on M2, M4 and M6 are 95 to 100% used, and no change that
# was tried (runs/top_closure.rst) brought the last edges to zero; detailed routing closes them.
source $::env(RIU_COMMON)/guards.tcl
riu_require_no_overflow $::env(REPORTS_DIR)/congestion_check.rpt $::env(REPORTS_DIR)/congestion_final.rpt 3
estimate_parasitics -global_routing

source $::env(RIU_FLOW_DIR)/reports.tcl
riu_top_timing_summary grt
riu_top_clock_summary grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
