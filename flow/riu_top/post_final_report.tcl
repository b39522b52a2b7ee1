# Final top on extracted parasitics, each corner read on its own

source $::env(RIU_FLOW_DIR)/reports.tcl
foreach scene [riu_top_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
riu_top_timing_summary final
riu_top_clock_summary final
