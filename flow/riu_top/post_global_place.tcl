source $::env(RIU_FLOW_DIR)/top_guards.tcl
riu_top_check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt

# The merge FIFO's entries and the flit bus drivers were held for global placement. Legalization may move
# them now.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && ([string match u_flit_merge.g_fifo* $name] || [string match bus_driver_* $name])} {
    $inst setPlacementStatus PLACED
  }
}
