source $::env(RIU_COMMON)/guards.tcl
riu_check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
