source $::env(RIU_FLOW_DIR)/top_guards.tcl
riu_top_check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt
