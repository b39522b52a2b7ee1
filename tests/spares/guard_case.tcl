# One constraint guard case: RIU_GUARD_TOP names the module
foreach lef $::env(RIU_GUARD_LEFS) {
  read_lef $lef
}
foreach library $::env(RIU_GUARD_LIBS) {
  read_liberty $library
}
read_verilog $::env(RIU_GUARD_NETLIST)
link_design $::env(RIU_GUARD_TOP)
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
source $::env(RIU_GUARD_COMMON)/guards.tcl
riu_check_constraints $::env(RIU_GUARD_REPORT)
