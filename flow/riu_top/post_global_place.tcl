source $::env(RIU_FLOW_DIR)/top_guards.tcl

# The merge FIFO's entries and the flit bus drivers were held for global placement. Legalization may move
# them now.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && ([string match u_flit_merge.g_fifo* $name] || [string match bus_driver_* $name])} {
    $inst setPlacementStatus PLACED
  }
}

# Spare groups over the spine's cells, and beside the fence's counters, the fence logic and the flit merge. They go
# in before the tree, so the flops hang on the clock net, and the tree builder reaches them as it does the spine's
# other registers (doc/specification.rst, Spare cells).
set ::riu_spare_clock $::env(RIU_SPARE_CLOCK)
source $::env(RIU_SCRIPTS)/spares.tcl
riu_spare_insert [riu_spare_sites cells $::env(RIU_SPARE_PITCH) $::env(RIU_SPARE_EXTRA)] $::env(RESULTS_DIR)/3_3_spares.tsv

# every register clocked, the spare flops too
riu_top_check_constraints $::env(REPORTS_DIR)/3_3_check_setup.rpt
