# Views of the routed slice for one corner (RIU_VIEW_CORNER), run through the flow's make

set corner $::env(RIU_VIEW_CORNER)
set views $::env(RIU_VIEWS)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# one corner only
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints against the built tree, no driving cell on the inputs
set ::clock_tree_built 1
read_sdc $::env(RIU_VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/riu_slice_$corner.spef
read_spef $views/riu_slice_$corner.spef

# timing model
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name riu_slice_$corner -cell_name riu_slice $views/riu_slice_$corner.lib

# abstract, once
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/riu_slice.lef
}
