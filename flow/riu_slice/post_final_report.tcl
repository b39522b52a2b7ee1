source [file join [file dirname [info script]] reports.tcl]

# The final report reads the SPEF once, for every corner together. Read it
# again for each corner, which matches sign-off at the fast corner.
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

riu_timing_summary 6
riu_clock_summary 6
