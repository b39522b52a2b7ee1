# The lower layers keep the platform's reserve for detailed routing, which pin access needs. M4 to M7 carry the
# slice buses and the trunks through the spine channel and over the slices, on long straight runs, and keep less.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# The flit buses run from their drivers beside the slice pins to the merge FIFO's bands without repeaters
# (bus_drivers.tcl). On M2 and M4 the longest reached 414 ps of slew against the limit of 320, and ran along
# the channel; M6 and M7 have a quarter of M2's resistance and are mostly free over the slices.
source $::env(RIU_TOOL_HOOKS)
set bus_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match bus_driver_* [$inst getName]]} {
    lappend bus_nets [[[$inst findITerm Y] getNet] getName]
  }
}
riu_route_on_layers [get_nets $bus_nets] M6-M7
puts "flit buses: [llength $bus_nets] nets kept to M6 and M7"
