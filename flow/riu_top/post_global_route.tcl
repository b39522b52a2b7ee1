# Setup and hold repair on global-route parasitics, then the overflow check, timing, clock and the DEF

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR), because its design repair buffered
# some 4,200 nets that run over the slices, which no limit asks for, and the channel overflowed around them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Detailed routing starts only from a global route without overflow. Incremental updates leave more than a full
# route does, so the nets are routed again from scratch before judging. A few gcell edges one M2 track over,
# where the spine's M5 straps cross the flit buses near x = 177 um, stay even with no reserve on M2; detailed
# routing closes them, so up to ten such edges are let through and anything more stops the flow.
proc riu_top_overflow {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set worst 0
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} $text] {
    set worst [expr {max($worst, $amount)}]
  }
  return [list [regexp -all {violation type} $text] $worst]
}
lassign [riu_top_overflow $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt] edges worst
if {$edges > 0} {
  puts "global route: $edges gcell edges over capacity after repair, routing again"
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
  lassign [riu_top_overflow $::env(REPORTS_DIR)/congestion_final.rpt] edges worst
}
puts "global route: $edges gcell edges over capacity, by $worst tracks at most"
if {$edges > 10 || $worst > 1} {
  error "global route: overflow left, see $::env(REPORTS_DIR)/congestion_final.rpt"
}
estimate_parasitics -global_routing

source $::env(RIU_FLOW_DIR)/reports.tcl
riu_top_timing_summary grt
riu_top_clock_summary grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
