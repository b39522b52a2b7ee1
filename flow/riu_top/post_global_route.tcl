# Setup and hold repair on global-route parasitics, then the overflow check, timing, clock and the DEF

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), because its design repair buffered
# some 4,200 nets that run over the slices, which no limit asks for, and the channel overflowed around them.
# The channel's horizontal tracks are used to 90% at most in the first route (make channel-tracks), so this
# repair may move cells again.
source $::env(RIU_TOOL_HOOKS)
source $::env(RIU_FLOW_DIR)/channel_tracks.tcl
file delete $::env(RIU_TOP_REPORTS)/grt_channel_tracks.tsv
riu_top_channel_tracks first $::env(RIU_TOP_REPORTS)/grt_channel_tracks.tsv
estimate_parasitics -global_routing
global_route -start_incremental
riu_repair_for_slack
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
riu_top_channel_tracks repaired $::env(RIU_TOP_REPORTS)/grt_channel_tracks.tsv

# Detailed routing starts only from a global route without overflow.
source $::env(RIU_COMMON)/guards.tcl
riu_require_no_overflow $::env(REPORTS_DIR)/congestion_check.rpt $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source $::env(RIU_FLOW_DIR)/reports.tcl
riu_top_timing_summary grt
riu_top_clock_summary grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
