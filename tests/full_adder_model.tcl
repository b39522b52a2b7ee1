# Timing model of the full adder case (tests/cases/fa_arc.v), written as the hand-off writes the levels' models

foreach lef $::env(RIU_CASE_LEFS) {
  read_lef $lef
}
foreach library $::env(RIU_CASE_LIBS) {
  read_liberty $library
}
read_verilog $::env(RIU_CASE_NETLIST)
link_design fa_arc

# constraints as for the levels' models: clock and derates, no driving cell, an ideal source
set clock_period 1250
source $::env(RIU_CASE_CLOCK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fa_arc_SS -cell_name fa_arc $::env(RIU_CASE_MODEL)
