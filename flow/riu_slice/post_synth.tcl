source $::env(RIU_COMMON)/guards.tcl
riu_read_sdc_strict $::env(RESULTS_DIR)/1_2_yosys.sdc
riu_check_constraints $::env(REPORTS_DIR)/1_check_setup.rpt
