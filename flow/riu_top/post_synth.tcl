source $::env(RIU_COMMON)/guards.tcl
riu_read_sdc_strict $::env(RESULTS_DIR)/1_2_yosys.sdc
