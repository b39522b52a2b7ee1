source $::env(RIU_COMMON)/guards.tcl

# spare groups, on a grid over the logic and beside the drain and the write-set control
source $::env(RIU_SCRIPTS)/spares.tcl
riu_spare_insert [riu_spare_sites column $::env(RIU_SPARE_PITCH) $::env(RIU_SPARE_EXTRA)] $::env(RESULTS_DIR)/3_3_spares.tsv

riu_check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
