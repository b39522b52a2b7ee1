write_def $::env(RESULTS_DIR)/5_2_route.def
