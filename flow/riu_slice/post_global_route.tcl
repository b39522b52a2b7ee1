source [file join [file dirname [info script]] reports.tcl]

riu_timing_summary 5_1
riu_clock_summary 5_1
write_def $::env(RESULTS_DIR)/5_1_grt.def
