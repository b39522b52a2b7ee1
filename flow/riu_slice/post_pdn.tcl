source $::env(RIU_COMMON)/guards.tcl
riu_check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
