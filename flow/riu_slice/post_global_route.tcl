# Detailed routing starts only from a global route without overflow.
source $::env(RIU_COMMON)/guards.tcl
riu_require_no_overflow $::env(REPORTS_DIR)/congestion_check.rpt $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] reports.tcl]

riu_timing_summary 5_1
riu_clock_summary 5_1
write_def $::env(RESULTS_DIR)/5_1_grt.def
