# Views of the routed top for one corner (RIU_VIEW_CORNER), run through the flow's make

set corner $::env(RIU_VIEW_CORNER)
set views $::env(RIU_VIEWS)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# one corner only, with the slice's view of the same corner
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(RIU_VIEW_SLICE_LIB) $::env(RIU_VIEW_SRAM_LIB)] {
  read_liberty $library
}
read_db $::env(RIU_VIEW_ODB)

# The ASAP7 extraction rules hold one corner, so the final SPEF serves every corner.
read_spef $::env(RIU_VIEW_SPEF)

# constraints against the built tree, no driving cell on the inputs
set ::clock_tree_built 1
read_sdc $::env(RIU_VIEW_SDC)
set_propagated_clock [all_clocks]

# each arc on its own, as the flat netlist is timed
source $::env(RIU_VIEW_HOOKS)
riu_views_per_arc

# timing model
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name riu_top_$corner -cell_name riu_top $views/riu_top_$corner.lib

# abstract, once
# Every occupied layer is blocked over the whole bounding box here, the notch included. The notch is cut out
# again from the written file by scripts/lef_outline.py.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/riu_top.bbox.lef
}
