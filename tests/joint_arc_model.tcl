# Timing model of the tied-pin case (tests/cases/joint_arc.v), written as scripts/top_views.tcl writes the top's

foreach lef $::env(RIU_CASE_LEFS) {
  read_lef $lef
}
foreach library $::env(RIU_CASE_LIBS) {
  read_liberty $library
}
read_verilog $::env(RIU_CASE_NETLIST)
link_design joint_arc
read_spef $::env(RIU_CASE_SPEF)

# each arc on its own unless the case asks for the router's default
if {$::env(RIU_CASE_PER_ARC)} {
  source $::env(RIU_VIEW_HOOKS)
  riu_views_per_arc
}

set clock_period 1250
source $::env(RIU_CASE_CLOCK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name joint_arc_SS -cell_name joint_arc $::env(RIU_CASE_MODEL)
